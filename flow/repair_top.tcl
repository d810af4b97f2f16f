set ::stage_input cts
source flow/session_top.tcl

# Port budgets now count from the built tree
clock_tree_built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match $pattern [$inst getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

# Electrical repair, then setup and hold at both corners. Hold delay lands on the top's nets in the cross,
# which is where the links and scan hops between partitions get theirs.
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100
set area_before [cell_area *]
# The buffer cap stops repair with an error, which is reported below and leaves the misses to the timing report
set hold_stop ""
if {[catch {repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
  -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)} message]} {
  set hold_stop $message
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(LEVEL_DIR)/repair.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set area [cell_area *]
set hold_area [expr {$area - $area_before}]
puts $report [format "top cell area %.0f um2, hold repair %.0f um2 (%.1f%%, limit 10%%)" $area $hold_area \
  [expr {100 * $hold_area / $area}]]
if {$hold_stop ne ""} {
  puts $report "hold repair stopped: $hold_stop"
}
close $report
write_db $::env(LEVEL_DIR)/repair.odb
