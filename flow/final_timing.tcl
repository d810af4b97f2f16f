# Timing of the routed level with its extracted parasitics, one mode and one corner per session
set mode $::env(MODE)
set corner $::env(CORNER)
set suffix [string toupper $corner]
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/final.odb
read_liberty $::env(LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
read_spef $::env(LEVEL_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc

set report $::env(LEVEL_DIR)/final_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock arrival at every register and macro clock pin
set registers {}
set macros {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  # Lock-up latches open on the other phase
  if {[$master getName] eq $::env(SCAN_LOCKUP_CELL)} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $arrival
  } else {
    lappend registers $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
# A lock-up latch borrows time and always reads zero slack: the flops' own worst path is given apart
set flop_wns ""
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  if {![string match "$::env(SCAN_LOCKUP_PREFIX)*" [get_full_name [get_property $path endpoint]]]} {
    set flop_wns [get_property $path slack]
    break
  }
}
set summary [open $::env(LEVEL_DIR)/final_summary_${mode}_$corner.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_wns_without_lockup_ns [format %.3f $flop_wns]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
puts $summary "register_clock_min_ns [format %.3f [tcl::mathfunc::min {*}$registers]]"
puts $summary "register_clock_mean_ns [format %.3f $mean]"
puts $summary "register_clock_max_ns [format %.3f [tcl::mathfunc::max {*}$registers]]"
if {[llength $macros]} {
  puts $summary "macro_clock_min_ns [format %.3f [tcl::mathfunc::min {*}$macros]]"
  puts $summary "macro_clock_max_ns [format %.3f [tcl::mathfunc::max {*}$macros]]"
}
set all [concat $registers $macros]
puts $summary "clock_skew_all_sinks_ns [format %.3f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]"
close $summary
