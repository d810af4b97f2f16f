# Post-route trim only (sourced by eco_top.tcl after clock_trim_top.tcl, whose procedures the tree stage shares):
# two of them again, with
# - a smallest size, ECO_LEAF_MIN_SIZE, for a buffer that drives a local tap: such a buffer's delay follows its wire,
#   and in run "inishmore_ra route 23" clk_htree_north00, trimmed to sg13g2_buf_1 at 2.155 ns, arrived at 2.318 ns
#   once its net was routed again, which left the 15 taps 0.185 ns apart;
# - the taps read again after the balancing cells, which are the local taps' loads, have changed, and sized further
#   while some are still early.

proc trim_taps_step {tolerance sizes report} {
  set block [ord::get_db_block]
  set taps [trim_taps]
  set latest 0
  dict for {buffer pin} $taps {
    set latest [expr {max($latest, [trim_arrival $pin])}]
  }
  # Buffers whose taps are all early, the highest first
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clk_htree_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach below [trim_subtree $inst] {
      if {[dict exists $taps [$below getName]]} {
        lappend pins [dict get $taps [$below getName]]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set late 0
    foreach pin $pins {
      set late [expr {max($late, [trim_arrival $pin])}]
    }
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    # A buffer that drives a local tap stops at ECO_LEAF_MIN_SIZE: its delay follows its wire, and route 23's
    # north00, trimmed to buf_1 at 2.155 ns, came 0.16 ns later once its net was routed again
    set last [expr {[llength $sizes] - 1}]
    if {[dict exists $taps [$inst getName]] && [dict get $taps [$inst getName]] eq "[$inst getName]/X"} {
      set last [lsearch -exact $sizes $::env(ECO_LEAF_MIN_SIZE)]
    }
    if {$late < $latest - $tolerance && $index >= 0 && $index < $last} {
      lappend candidates [list [trim_depth $inst] [$inst getName] $pins]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate depth name pins
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set new [lindex $sizes [expr {[lsearch -exact $sizes $old] + 1}]]
    replace_cell $name $new
    set late 0
    foreach pin $pins {
      set late [expr {max($late, [trim_arrival $pin])}]
    }
    if {$late > $latest || [get_property [get_pins $name/X] slew_max] > $::trim_slew_limit} {
      replace_cell $name $old
      continue
    }
    puts $report [format "  %s %s -> %s, its taps now at most %.3f ns (latest %.3f ns)" $name $old $new $late $latest]
    return 1
  }
  return 0
}

proc clock_trim {report} {
  trim_tap_spread $report extracted
  dict for {buffer pin} [trim_taps] {
    puts $report [format "  tap %-26s %.3f ns, %s" $pin [trim_arrival $pin] \
      [get_property [get_cells $buffer] ref_name]]
  }

  # The partitions' register window: their tap arrival plus the view's mean internal latency
  set partition_sum 0
  set partition_count 0
  dict for {buffer pin} [trim_taps] {
    if {![string match */X $pin]} {
      set partition_sum [expr {$partition_sum + [trim_arrival $pin]}]
      incr partition_count
    }
  }
  set file [open [lindex $::env(MACRO_LIBS_SLOW) 0]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$::env(HTREE_CLOCK_PORT)\")" $text]
  set section [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  set internal 0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $section -> value
    set internal [expr {$internal + $value / 2}]
  }
  set target [expr {$partition_sum / $partition_count + $internal}]
  puts $report [format "clock trim: register target %.3f ns (partition taps and the view's mean internal latency)" $target]

  # Delay cells from the longest down
  set cells $::env(HTREE_DELAY_CELLS)
  set swaps 0
  dict for {chain names} [trim_chains] {
    set registers [trim_registers [get_pins [lindex $names 0]/A]]
    if {[llength $registers] == 0} {
      continue
    }
    set before [trim_mean $registers]
    set mean $before
    set moved 1
    while {$moved && abs($mean - $target) > $::env(HTREE_BALANCE_TOLERANCE)} {
      set moved 0
      foreach name $names {
        set old [get_property [get_cells $name] ref_name]
        set index [lsearch -exact $cells $old]
        set next [expr {$mean > $target ? $index + 1 : $index - 1}]
        if {$index < 0 || $next < 0 || $next >= [llength $cells]} {
          continue
        }
        replace_cell $name [lindex $cells $next]
        set trial [trim_mean $registers]
        if {abs($trial - $target) < abs($mean - $target)} {
          set mean $trial
          set moved 1
          incr swaps
          break
        }
        replace_cell $name $old
      }
    }
    if {abs($mean - $before) > 0.001} {
      puts $report [format "  %s: %d registers, mean %.3f -> %.3f ns" $chain [llength $registers] $before $mean]
    }
  }
  puts $report "clock trim: $swaps balancing cell swaps"

  # The balancing cells are the local taps' loads, so the taps are read again once they have changed, and the taps
  # still early take more sizing steps
  set steps 0
  while {$steps < $::env(ECO_TRIM_STEPS) && [trim_taps_step $::env(ECO_TAP_TOLERANCE) $::env(ECO_TAP_SIZES) $report]} {
    incr steps
  }
  puts $report [format "clock trim: tap spread %.3f ns with the balancing cells' loads, after %d more steps" \
    [trim_spread] $steps]
  dict for {buffer pin} [trim_taps] {
    puts $report [format "  tap %-26s %.3f ns, %s" $pin [trim_arrival $pin] \
      [get_property [get_cells $buffer] ref_name]]
  }

  # Early registers: a clock gate's copy that took only a register or two sits at a leaf of its tap's tree and
  # clocks them before the rest of the branch (3.48 ns against a window from 3.83 ns in run "inishmore_ra route
  # 5"). Each gated clock net whose registers all arrive more than ECO_EARLY_MARGIN before the target gets the
  # delay cell beside the gate that brings them nearest to it: a new net, routed by the ECO.
  set db [ord::get_db]
  set inserted 0
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[$db findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend nets [get_full_name $net] $pin
      set db_nets([get_full_name $net]) [sta::sta_to_db_net $net]
    }
  }
  dict for {net_name pins} $nets {
    set late 0
    foreach pin $pins {
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    if {$late >= $target - $::env(ECO_EARLY_MARGIN)} {
      continue
    }
    set net $db_nets($net_name)
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] > $::env(ECO_EARLY_MAX_FANOUT) + 1} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    set best ""
    set best_error [expr {$target - $late}]
    foreach master $cells {
      set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] clk_early_[incr ::early_count]]
      set out [odb::dbNet_create [ord::get_db_block] clk_early_${::early_count}_clk]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      lassign [[$driver getInst] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set trial 0
      foreach pin $pins {
        set trial [expr {max($trial, [get_property [get_pins [get_full_name $pin]] arrival_max_rise])}]
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      if {abs($target - $trial) < $best_error} {
        set best $master
        set best_error [expr {abs($target - $trial)}]
      }
    }
    if {$best eq ""} {
      continue
    }
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $best] clk_early_[incr ::early_count]]
    set out [odb::dbNet_create [ord::get_db_block] clk_early_${::early_count}_clk]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr inserted
    puts $report [format "  %s: %d registers at most %.3f ns, %s added" $net_name [llength $pins] $late $best]
  }
  puts $report "clock trim: $inserted delay cells for early registers"
}
