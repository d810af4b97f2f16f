# Global-route congestion of each layer, dumped from the GUI's heat map, which the GUI fills only after a global
# route in the same session: the routed database is routed again with the stage's settings, and like the grt
# stage without the constraints, so that only the trunk and the H-tree are clock nets
set ::stage_input grt
set ::constraints_after_route 1
source flow/session_top.tcl

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PERCENT)

file mkdir $::env(LEVEL_DIR)/congestion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $::env(LEVEL_DIR)/congestion/boxes.txt w]
set die [$block getDieArea]
puts $boxes "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $boxes
foreach layer [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getRoutingLevel] > 0 ? [$layer getName] : [continue]}}] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing GridX $::env(ECO_GCELL)
  gui::set_heatmap Routing GridY $::env(ECO_GCELL)
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(LEVEL_DIR)/congestion/$layer.csv
}
exit
