# Top database at both corners: slow for setup, fast for hold
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::stage_input.odb
define_corners slow fast
foreach corner {slow fast} {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(LIB_$suffix)
  foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty -corner $corner $lib
  }
}
# A stage that routes globally first reads the constraints only after that route (clock_tree_built): the global
# router takes every net of the timer's clock network for a clock and holds it to the clock layers, so with the
# constraints read the local trees' 358 nets were held to Metal5 to TopMetal2 too. Their runs up the vertical arm,
# whose only vertical layer there is TopMetal1, gave 343 of route 17's 569 overflow.
if {![info exists ::constraints_after_route]} {
  read_sdc $::env(FLOW_SDC)
}
source flow/rc.tcl

# The trunk and the H-tree are the only nets typed CLOCK, which keeps them on the top metals
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(HTREE_MIN_LAYER)-$::env(HTREE_MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# One figure of the partition's register clock latency at a corner (ns), as its abstract stage wrote it: registers,
# late_min, late_mean, late_max, early_min, early_mean or early_max
proc partition_clock {corner name} {
  set file [open $::env(MACRO_CLOCK_[string toupper $corner])]
  set text [read $file]
  close $file
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "partition_clock: no $name in $::env(MACRO_CLOCK_[string toupper $corner])"
  }
  return $value
}

proc clock_tree_built {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}

# The outputs' hold budget of the whole block. The SDC counts port budgets from the register nearest the mean clock
# arrival of the session's registers; a partition's registers are hidden in its view, so here that is the mean of the
# top's own registers, while flat timing counts every register, the partitions' among them. The whole block's mean
# at each corner is estimated from each partition's tap and its registers' latency inside (the clock summary of its
# abstract stage), and where it lies after the top's reference, the outputs' minimum delay is raised by the largest
# such gap at any corner, so that hold repair pads the outputs for flat timing as well. The top's balancing aims its
# registers at the partitions' mean, which keeps the gap small. Maximum delays and inputs keep the SDC's budgets.
# Called once the parasitics are in place, before hold repair; returns a line for the stage's report.
proc whole_block_budgets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set reference [at_mean_arrival clk]
  set reference_pin [lindex $reference end]
  set reference_times [dict get [::clock_arrival::at_vertex [lindex [$reference_pin vertices] 0] rise 1] clk]
  set top_count [dict size $pins]
  set site_count [partition_clock slow registers]
  set sites [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION)" *] -filter "name == clk"]
  set gap 0.0
  set text {}
  dict for {corner top_mean} $means {
    set inside [expr {([partition_clock $corner late_mean] + [partition_clock $corner early_mean]) / 2 * 1e-9}]
    set sum [expr {$top_mean * $top_count}]
    foreach pin $sites {
      set tap [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      set sum [expr {$sum + ($tap + $inside) * $site_count}]
    }
    set whole [expr {$sum / ($top_count + [llength $sites] * $site_count)}]
    set corner_gap [expr {$whole - [dict get $reference_times $corner]}]
    set gap [expr {max($gap, $corner_gap)}]
    lappend text [format "%s: top's mean %.3f ns, reference %.3f ns, whole block's mean %.3f ns" $corner \
      [sta::time_sta_ui $top_mean] [sta::time_sta_ui [dict get $reference_times $corner]] [sta::time_sta_ui $whole]]
  }
  set gap [sta::time_sta_ui $gap]
  if {$gap > 0} {
    set_output_delay {*}$reference -min [format %.4f $gap] [all_outputs]
  }
  return [format "outputs' hold budget raised by %.3f ns (%s)" $gap [join $text "; "]]
}

# repair_timing can string dozens of rebuffer cells in a row on a side path and then fail on it: a chain of 32
# buf_1 on result_ready's path cost 1 ns. Chains of two or more are removed and setup repaired again without new
# buffers. remove_buffers with no names would strip every buffer, the clock tree too, so it runs only on a list.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  set names [rebuffer_chains]
  puts "[llength $names] chained rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
  }
  return [llength $names]
}

# Hold repair leaves alone the paths whose setup slack is under the setup margin, so that a delay cell on a shared
# segment cannot take a setup path's slack
proc repair_hold {setup_margin hold_margin} {
  if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)} message]} {
    return $message
  }
  return ""
}

# Slack on the flops and ports; the scan lock-up latches borrow, so their slack is always zero and hides the rest
proc slack_line {corner} {
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  set setup [sta::worst_slack -corner $corner -max]
  set paths [find_timing_paths -corner $corner -path_delay max -to $ends -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    set setup [get_property [lindex $paths 0] slack]
  }
  return [format "%s setup WNS %.3f ns (flops and outputs) TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    $setup [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
