# Flat timing of inishmore_ra with its four ra_site copies, one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set sites {u_site0 u_site1 u_site2 u_site3}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SITE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design inishmore_ra
read_spef $::env(SPEF)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/inishmore_ra.$mode.sdc

set report [open $::env(OUT) w]
fconfigure $report -buffering line
set failures 0
proc judge {good text} {
  puts $::report "[expr {$good ? "PASS" : "FAIL"}] $text"
  if {!$good} {
    incr ::failures
  }
}

# Every loaded net carries parasitics, so that no wire is timed as ideal; tie cells aside
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set partial 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
    set listing [expr {$partially eq ""}]
    if {$partially ne ""} {
      set partial $count
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $listing} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {$loads ne "" && ![string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend missing $name
    }
  }
}
judge [expr {[llength $missing] == 0 && $partial == 0}] \
  "$mode $corner: [llength $missing] drivers without parasitics, $partial partly annotated [lrange $missing 0 4]"

# Slack
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  judge [expr {$worst >= 0}] [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $name $worst $total]
  # One path a path group (the clock's, the asynchronous checks'), each with its own slack
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    puts $report [format "     %s %s %s worst: %.3f ns, %s -> %s" $mode $corner $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Slack, startpoint and endpoint of the worst path that find_timing_paths gives. Its paths must be read at once,
# since the next search frees them.
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc path_line {text worst} {
  if {$worst eq ""} {
    return "     $text: no path"
  }
  return [format "     %s: %.3f ns, %s -> %s" $text {*}$worst]
}

# Hold floor, above the hold check's zero
set hold [sta::worst_slack -min]
judge [expr {$hold >= $::env(FLAT_HOLD_FLOOR_NS)}] [format "%s %s hold: WNS %.3f ns, at least %s" $mode $corner $hold \
  $::env(FLAT_HOLD_FLOOR_NS)]

# Latches: slack at their data inputs and the time that they borrow, which only the full report gives
set latch_pins {}
set borrowing {}
set borrow_max 0.0
set borrow_pin none
foreach pin [all_registers -level_sensitive -data_pins] {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path eq "" || [$path check_role] ne "latch setup"} {
    continue
  }
  lappend latch_pins $pin
  with_output_to_variable text [list report_checks -path_delay max -to $pin -format full -digits 3]
  if {[regexp {(\S+)\s+\S+\s+time borrowed from endpoint} $text -> borrow] && $borrow > 0} {
    lappend borrowing [get_full_name [get_cells -of_objects $pin]]
    if {$borrow > $borrow_max} {
      set borrow_max $borrow
      set borrow_pin [get_full_name $pin]
    }
  }
}
set latch_setup {}
set latch_hold {}
if {$latch_pins ne ""} {
  set latch_setup [worst_path -path_delay max -to $latch_pins -group_path_count 1]
  set latch_hold [worst_path -path_delay min -to $latch_pins -group_path_count 1]
}
puts $report [path_line "$mode $corner setup latches" $latch_setup]
puts $report [format "     %s %s latches borrowing: %d of %d, at most %.3f ns at %s" $mode $corner [llength $borrowing] \
  [llength $latch_pins] $borrow_max $borrow_pin]
puts $report [path_line "$mode $corner hold latches" $latch_hold]

# Scan hops: each lock-up latch ends a chain segment, and its Q feeds the next segment's first flop (the hops
# between partitions, and from the top's segments into site 3) or a scan_out port. The hold slack of each hop is
# printed; hold is judged above with every other path.
set hops 0
foreach cell [get_cells -hierarchical *scan_lockup_*] {
  set q [get_pins -quiet [get_full_name $cell]/Q]
  if {$q eq ""} {
    continue
  }
  incr hops
  puts $report [path_line "$mode $corner hold scan hop" [worst_path -path_delay min -through $q -group_path_count 1]]
}
judge [expr {$hops > 0}] [format "%s %s: %d scan hops read" $mode $corner $hops]

# Flops and SRAM inputs. A latch that borrows passes the borrowed time on to the paths that start at it, so those
# paths are left out: the others start at an input or at a register's or SRAM's clock pin.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set ends [concat [all_registers -edge_triggered -data_pins] [get_pins -of_objects $srams -filter "direction == input"]]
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
puts $report [path_line "$mode $corner setup flops and SRAMs" \
  [worst_path -path_delay max {*}$starts -to $ends -group_path_count 1]]
puts $report [path_line "$mode $corner hold flops and SRAMs" [worst_path -path_delay min -to $ends -group_path_count 1]]

# Clock gate enables, apart from the flops
set gates [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1"] -filter "direction == input"]
puts $report [path_line "$mode $corner setup clock gates" \
  [worst_path -path_delay max {*}$starts -to $gates -group_path_count 1]]
puts $report [path_line "$mode $corner hold clock gates" [worst_path -path_delay min -to $gates -group_path_count 1]]

# Worst paths across the partition boundary, through each copy's pins
foreach {side name} {max setup min hold} {
  foreach site $sites {
    set ports [get_pins $site/* -filter "name != clk"]
    foreach path [find_timing_paths -through $ports -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "     %s %s %s %s: %.3f ns, %s -> %s" $mode $corner $name $site [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Clock figures, in the functional mode only: every register and SRAM clock pin, the taps and the copies
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set sinks [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "name =~ *CLK"] {
      lappend sinks $pin
    }
  }
  # Late arrival of the clock's rising edge at the pin, whether the pin sees it rise or, behind an inverter, fall
  proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
          set found [expr {$found eq "" ? $time : max($found, $time)}]
        }
      }
      $paths finish
    }
    return $found
  }

  set arrivals {}
  foreach pin $sinks {
    set arrival [latency $pin]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]

  # Insertion to every register and SRAM clock pin, earliest first
  set listing [open [file rootname $::env(OUT)]_insertion.txt w]
  puts $listing "# clock insertion (ns) at $corner, $mode mode"
  foreach entry $arrivals {
    puts $listing [format "%.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $listing
  judge [expr {[llength $arrivals] == [llength $sinks]}] "$corner: [llength $arrivals] of [llength $sinks] clock sinks reached by the clock"
  if {$arrivals eq ""} {
    set arrivals {{none 1e9}}
  }
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  judge [expr {[lindex $last 1] <= $::env(INSERTION_MAX)}] [format "%s: insertion %.3f ns at %s, at most %s" \
    $corner [lindex $last 1] [lindex $last 0] $::env(INSERTION_MAX)]
  judge [expr {[lindex $last 1] - [lindex $first 1] <= $::env(SKEW_MAX)}] [format "%s: skew over all sinks %.3f ns (%s to %s), at most %s" \
    $corner [expr {[lindex $last 1] - [lindex $first 1]}] [lindex $first 0] [lindex $last 0] $::env(SKEW_MAX)]

  # A tap is the partition's clock pin, timed at the first cell behind it
  set taps {}
  foreach site $sites {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $site/clk] -filter "direction == input"] {
      set arrival [latency $pin]
      if {$arrival ne ""} {
        lappend roots $arrival
      }
    }
    if {$roots eq ""} {
      judge 0 "$corner: no clock reaches the clock pin of $site"
      continue
    }
    set tap [tcl::mathfunc::min {*}$roots]
    lappend taps $tap
    puts $report [format "     %s: tap %s %.3f ns" $corner $site $tap]

    set inside [lmap entry $arrivals {expr {[string match $site/* [lindex $entry 0]] ? [lindex $entry 1] : [continue]}}]
    if {$inside eq ""} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]
    judge [expr {$spread <= $::env(SITE_SKEW_MAX)}] [format "%s: skew inside %s %.3f ns over %d sinks, at most %s" \
      $corner $site $spread [llength $inside] $::env(SITE_SKEW_MAX)]
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  judge [expr {$spread <= $::env(TAP_SPREAD_MAX)}] [format "%s: tap spread %.3f ns, at most %s" $corner $spread $::env(TAP_SPREAD_MAX)]
}

# Hold padding at each level, by the names that hold repair gives and the delay cells
if {$mode eq "func" && $corner eq "slow"} {
  foreach {level cells} [list inishmore_ra [get_cells * -filter "ref_name != ra_site"] ra_site [get_cells u_site0/*]] {
    set total 0.0
    set hold 0.0
    set count 0
    foreach cell $cells {
      set master [get_property $cell liberty_cell]
      if {$master eq "" || [string match RM_IHPSG13_* [get_name $master]]} {
        continue
      }
      set area [get_property $master area]
      set total [expr {$total + $area}]
      if {[string match $::env(HOLD_NAMES) [get_name $cell]] || [string match $::env(HOLD_CELLS) [get_name $master]]} {
        set hold [expr {$hold + $area}]
        incr count
      }
    }
    judge [expr {$hold < $::env(HOLD_AREA_MAX_PCT) / 100.0 * $total}] [format "%s: %d hold cells, %.0f of %.0f um2 (%.2f%%), under %s%%" \
      $level $count $hold $total [expr {100 * $hold / $total}] $::env(HOLD_AREA_MAX_PCT)]
  }
}

puts $report "$failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
