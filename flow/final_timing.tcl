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
  # A partition's clock pin at the top is a tap, whose sinks lie inside: taps.rpt adds their latency
  if {[info exists ::env(PARTITION)] && [$master getName] eq $::env(PARTITION)} {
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

# Worst slack of the paths that find_timing_paths gives, or none
proc worst_slack_of {args} {
  set worst none
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc format_ns {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.3f $value]
}

# Latches: slack at their data inputs and the time that they borrow, which only the full report gives
set latch_pins {}
set borrowing {}
set borrow_max 0.0
foreach pin [all_registers -level_sensitive -data_pins] {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path eq "" || [$path check_role] ne "latch setup"} {
    continue
  }
  lappend latch_pins $pin
  with_output_to_variable text [list report_checks -path_delay max -to $pin -format full -digits 3]
  if {[regexp {(\S+)\s+\S+\s+time borrowed from endpoint} $text -> borrow] && $borrow > 0} {
    lappend borrowing [get_full_name [get_cells -of_objects $pin]]
    set borrow_max [expr {max($borrow_max, $borrow)}]
  }
}
set latch_setup none
set latch_hold none
if {$latch_pins ne ""} {
  set latch_setup [worst_slack_of -path_delay max -to $latch_pins -group_path_count 1]
  set latch_hold [worst_slack_of -path_delay min -to $latch_pins -group_path_count 1]
}

# Flops and macro inputs, the partitions' pins at the top. Paths that start at a latch that borrows carry the
# borrowed time, so they are left out: the others start at an input or at a register's or macro's clock pin.
set ends [all_registers -edge_triggered -data_pins]
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set starts {}
if {$borrowing ne ""} {
  set starts [all_inputs]
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {[lsearch -exact $borrowing [get_full_name [get_cells -of_objects $pin]]] < 0} {
      lappend starts $pin
    }
  }
  set starts [list -from $starts]
}
set setup_ends [worst_slack_of -path_delay max {*}$starts -to $ends -group_path_count 1]
set hold_ends [worst_slack_of -path_delay min -to $ends -group_path_count 1]

# Clock gate enables, apart from the flops
set gates [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1"] -filter "direction == input"]
set setup_gates [worst_slack_of -path_delay max {*}$starts -to $gates -group_path_count 1]
set hold_gates [worst_slack_of -path_delay min -to $gates -group_path_count 1]

set summary [open $::env(LEVEL_DIR)/final_summary_${mode}_$corner.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_wns_without_lockup_ns [format %.3f $flop_wns]"
puts $summary "setup_wns_flops_srams_ns [format_ns $setup_ends]"
puts $summary "setup_wns_clock_gates_ns [format_ns $setup_gates]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_wns_flops_srams_ns [format_ns $hold_ends]"
puts $summary "hold_wns_clock_gates_ns [format_ns $hold_gates]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
puts $summary "latch_setup_slack_ns [format_ns $latch_setup]"
puts $summary "latch_borrow_max_ns [format %.3f $borrow_max]"
puts $summary "latch_borrow_count [llength $borrowing]"
puts $summary "latch_hold_slack_ns [format_ns $latch_hold]"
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
