set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/place.odb
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source flow/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
estimate_parasitics -placement

# Slow corner, functional mode, placement parasitics
set report $::env(LEVEL_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
with_output_to_variable setup_issues { check_setup -verbose }
set file [open $report a]
puts $file "check_setup: [expr {$setup_issues eq "" ? "clean" : $setup_issues}]"
close $file

# Worst register pairs, one line each
set pairs [open $::env(LEVEL_DIR)/place_worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set register [get_full_name $start]
  if {[get_property $start direction] eq "output"} {
    append register " ([get_full_name [get_nets -of_objects $start]])"
  }
  puts $pairs [format "%8.3f  %s -> %s" [get_property $path slack] $register \
    [get_full_name [get_property $path endpoint]]]
}
close $pairs

# Figures
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set violating 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violating
}
set summary [open $::env(LEVEL_DIR)/place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "violating_endpoints $violating"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $summary

# DEF for the layout picture
write_def $::env(LEVEL_DIR)/place.def

# Unconstrained endpoints, unclocked registers, loops and the like fail the stage
if {$setup_issues ne ""} {
  puts $setup_issues
  exit 1
}
