# Clock taps of the top at one corner, with the partitions' registers from their clock summaries
set corner $::env(CORNER)
set suffix [string toupper $corner]
set_thread_count $::env(THREADS)
read_db $::env(TAPS_DB)
read_liberty $::env(LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(HTREE_MIN_LAYER)-$::env(HTREE_MAX_LAYER)
if {[info exists ::env(TAPS_SPEF)] && $::env(TAPS_SPEF) ne ""} {
  read_spef $::env(TAPS_SPEF)
} else {
  estimate_parasitics -placement
}

# The partitions' registers, late, from the clock summary that the partition's abstract stage writes
proc partition_figure {name} {
  set file [open $::env(MACRO_CLOCK_$::suffix)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "no $name in $::env(MACRO_CLOCK_$::suffix)"
  }
  return $value
}
set internal_min [partition_figure late_min]
set internal_max [partition_figure late_max]

# Taps: a partition's clock pin, or the output of an H-tree buffer that drives a local tree
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clk_htree_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      lappend taps [list partition [$load_inst getName]/[[$load getMTerm] getName] $load]
    } elseif {![string match clk_htree_* [$load_inst getName]] &&
              [[$load_inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend taps [list local [$inst getName]/X $output]
      break
    }
  }
}

set report [open $::env(TAPS_REPORT) a]
puts $report "Corner $corner ($::env(LIB_$suffix))"
puts $report [format "%-10s %-28s %9s %9s %9s %9s" kind tap x_um y_um late_ns early_ns]
set arrivals {}
set partition_arrivals {}
foreach tap [lsort -index 1 $taps] {
  lassign $tap kind name iterm
  lassign [$iterm getAvgXY] found x y
  set late [get_property [get_pins $name] arrival_max_rise]
  set early [get_property [get_pins $name] arrival_min_rise]
  lappend arrivals $late
  if {$kind eq "partition"} {
    lappend partition_arrivals [list $late $early]
  }
  puts $report [format "%-10s %-28s %9.1f %9.1f %9.3f %9.3f" $kind $name [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $late $early]
}
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts $report [format "tap arrivals %.3f to %.3f ns, spread %.3f ns (limit 0.150)" $first $last [expr {$last - $first}]]

# Sinks: the top's register clock pins, and each partition's registers by its view
set db [ord::get_db]
set top_late {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[[$db findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
    continue
  }
  # A lock-up latch on an inverted clock sees the rising edge as a fall
  lappend top_late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set sink_late $top_late
foreach pair $partition_arrivals {
  lassign $pair late early
  lappend sink_late [expr {$late + $internal_min}] [expr {$late + $internal_max}]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_late] / [llength $top_late]}]
puts $report [format "partition registers late %.3f to %.3f ns after the tap (clock summary)" $internal_min $internal_max]
puts $report [format "top registers %d, late arrival %.3f to %.3f ns, mean %.3f ns" [llength $top_late] \
  [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late] $top_mean]
set partition_mean 0
foreach pair $partition_arrivals {
  set partition_mean [expr {$partition_mean + ([lindex $pair 0] + [partition_figure late_mean]) / [llength $partition_arrivals]}]
}
puts $report [format "partition registers, late arrival mean %.3f ns; top mean against it %+.3f ns" $partition_mean \
  [expr {$top_mean - $partition_mean}]]
puts $report [format "insertion %.3f ns (limit 5.100)" [tcl::mathfunc::max {*}$sink_late]]
puts $report [format "skew over all sinks %.3f ns (limit 0.700)" \
  [expr {[tcl::mathfunc::max {*}$sink_late] - [tcl::mathfunc::min {*}$sink_late]}]]
puts $report ""
close $report

# Slack at this corner, for the run table
set timing [open $::env(TAPS_TIMING) a]
puts $timing [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $timing
