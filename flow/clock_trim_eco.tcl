# Post-route trim, sourced by eco_top.tcl after clock_trim_top.tcl, whose procedures the tree stage shares. On the
# routed tree no trunk or H-tree buffer changes size or place, since resizing one reroutes the long nets at both of
# its pins: in the fast-rc trial that moved whole branches by up to 0.05 ns from the trim's reading, and buffers
# that the trim put below early taps came 0.2 to 0.3 ns late. An early subtree gets a delay cell in front of its
# root instead, on the root's input net, which keeps its extracted wire in the timer and its global route in the
# ECO. The centre's net is left alone. The local trees' balancing cells then step as in clock_trim_top.tcl, and a
# branch that is still early with all its cells at the slowest gets more at the end of its chain (trim_extend). The
# second ECO round reads the routed result and picks each delay cell again (trim_repick).

# A net whose pins are disconnected and connected again loses its extracted wire in the timer, even when the same
# pins come back, and reads as pin capacitance alone. The trim gives the wire back as a load on the net.
proc trim_wire_load {net_name} {
  set net [get_nets $net_name]
  return [list [sta::capacitance_sta_ui [$net wire_capacitance [sta::find_scene slow] max]] \
    [sta::capacitance_sta_ui [$net wire_capacitance [sta::find_scene fast] min]]]
}

proc trim_set_wire_load {net_name load} {
  lassign $load slow fast
  set_load -max $slow [get_nets $net_name]
  set_load -min $fast [get_nets $net_name]
}

# A new load on an extracted net has no node in its parasitics, so the timer gives it no wire delay: the wire to the
# root's old input pin is added back to the taps below it
set ::trim_offsets [dict create]
proc trim_arrival {pin} {
  set offset [expr {[dict exists $::trim_offsets $pin] ? [dict get $::trim_offsets $pin] : 0}]
  return [expr {[get_property [get_pins $pin] arrival_max_rise] + $offset}]
}

proc trim_subtree_taps {inst} {
  set taps [trim_taps]
  set pins {}
  foreach below [trim_subtree $inst] {
    if {[dict exists $taps [$below getName]]} {
      lappend pins [dict get $taps [$below getName]]
    }
  }
  return $pins
}

proc trim_late {pins} {
  set late 0
  foreach pin $pins {
    set late [expr {max($late, [trim_arrival $pin])}]
  }
  return $late
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trim_insert_stage {inst cell} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [trim_driver $net]
  set wire [expr {[get_property [get_pins $name/A] arrival_max_rise] -
    [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_delay]
  set feed [odb::dbNet_create $block ${name}_delay_clk]
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $feed
  $input connect $feed
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  foreach pin [trim_subtree_taps $inst] {
    set offset [expr {[dict exists $::trim_offsets $pin] ? [dict get $::trim_offsets $pin] : 0}]
    dict set ::trim_offsets $pin [expr {$offset + $wire}]
  }
  return $wire
}

proc trim_remove_stage {inst wire} {
  set block [ord::get_db_block]
  set name [$inst getName]
  foreach pin [trim_subtree_taps $inst] {
    dict set ::trim_offsets $pin [expr {[dict get $::trim_offsets $pin] - $wire}]
  }
  set delay [$block findInst ${name}_delay]
  set net [[$delay findITerm A] getNet]
  set feed [[$delay findITerm X] getNet]
  [$delay findITerm A] disconnect
  [$delay findITerm X] disconnect
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $feed
}

# The stage's slowest delay cell that keeps its taps from passing the target, or else the one that keeps them earliest
proc trim_pick {delay target} {
  set name [$delay getName]
  set pins [trim_subtree_taps $delay]
  set best ""
  set earliest ""
  set earliest_late 1e9
  foreach cell $::env(ECO_STAGE_CELLS) {
    replace_cell $name $cell
    set late [trim_late $pins]
    if {$late <= $target} {
      set best $cell
    }
    if {$late < $earliest_late} {
      set earliest $cell
      set earliest_late $late
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  replace_cell $name $best
  return $best
}

proc trim_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_htree_*_delay [$inst getName]]} {
      lappend stages [list [trim_depth $inst] $inst]
    }
  }
  return [lmap stage [lsort -integer -index 0 $stages] {lindex $stage 1}]
}

# Stages in front of early subtrees, the highest first, while any subtree's taps all arrive a tolerance before the
# latest and a stage can slow them without passing it
proc trim_tap_spread {report parasitics} {
  set block [ord::get_db_block]
  set tolerance $::env(ECO_TAP_TOLERANCE)
  puts $report [format "clock trim: tap spread %.3f ns before (slow, %s)" [trim_spread] $parasitics]
  set skipped {}
  set count 0
  while {1} {
    set latest [trim_late [dict values [trim_taps]]]
    set candidates {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clk_htree_* $name] || [string match *_delay $name] ||
          [$block findInst ${name}_delay] ne "NULL" || $name in $skipped} {
        continue
      }
      set depth [trim_depth $inst]
      set pins [trim_subtree_taps $inst]
      if {$depth > 0 && [llength $pins] > 0 && [trim_late $pins] < $latest - $tolerance} {
        lappend candidates [list $depth $name $pins]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    lassign [lindex [lsort -integer -index 0 $candidates] 0] depth name pins
    set inst [$block findInst $name]
    set before [trim_late $pins]
    set wire [trim_insert_stage $inst [lindex $::env(ECO_STAGE_CELLS) 0]]
    set cell [trim_pick [$block findInst ${name}_delay] $latest]
    set after [trim_late $pins]
    if {$after > $latest} {
      trim_remove_stage $inst $wire
      lappend skipped $name
      puts $report [format "  %s: a stage would bring its taps to %.3f ns, past the latest %.3f ns" $name $after $latest]
      continue
    }
    incr count
    puts $report [format "  %s: %s in front, its taps %.3f -> %.3f ns (latest %.3f ns)" $name $cell $before $after \
      $latest]
  }
  puts $report [format "clock trim: tap spread %.3f ns after %d stages" [trim_spread] $count]
  # A stage added later changes the input net of the stages beside it, so all are picked again before the local
  # trees are balanced to the taps
  trim_repick $report
}

# Each stage's delay cell picked again, the highest first, for the smallest spread over all taps. A change must gain
# ECO_STAGE_GAIN, since each one reroutes the stage's input net: in the first trial of this trim, a second round that
# kept every stage's taps under the latest free tap moved three stages by 0.11 ns and widened the spread.
proc trim_repick {report} {
  puts $report [format "clock trim: tap spread %.3f ns; stages picked again" [trim_spread]]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach delay [trim_stages] {
      set name [$delay getName]
      set old [[$delay getMaster] getName]
      set pins [trim_subtree_taps $delay]
      set before [trim_late $pins]
      set best $old
      set best_spread [expr {[trim_spread] - $::env(ECO_STAGE_GAIN)}]
      foreach cell $::env(ECO_STAGE_CELLS) {
        replace_cell $name $cell
        set spread [trim_spread]
        if {$spread < $best_spread} {
          set best $cell
          set best_spread $spread
        }
      }
      replace_cell $name $best
      if {$best ne $old} {
        incr changed
        puts $report [format "  %s %s -> %s, its taps %.3f -> %.3f ns, spread %.3f ns" $name $old $best $before \
          [trim_late $pins] [trim_spread]]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts $report [format "clock trim: tap spread %.3f ns" [trim_spread]]
}

# One more delay cell at the end of a balancing chain, between its last cell and the branch's root: the delay cell of
# HTREE_DELAY_CELLS that brings the branch's mean late arrival nearest to the target without a clock pin's edge
# slower than ECO_TAP_MAX_SLEW, placed at the last cell and driving the old net's wire, which keeps its extracted load
# in the timer; none if no cell brings the mean nearer. The new net is routed by the ECO. Returns the new cell's name.
proc trim_extend {chain names registers target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set last [$block findInst [lindex $names end]]
  set driver [$last findITerm X]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set wire_load [trim_wire_load [$net getName]]
  set index 0
  foreach name $names {
    regexp {_([0-9]+)$} $name -> number
    set index [expr {max($index, $number + 1)}]
  }
  set name ${chain}_$index
  set best ""
  set best_error [expr {abs($target - [trim_mean $registers])}]
  foreach master $::env(HTREE_DELAY_CELLS) {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_clk]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    $inst setLocation {*}[$last getLocation]
    $inst setPlacementStatus PLACED
    trim_set_wire_load [$out getName] $wire_load
    trim_set_wire_load [$net getName] {0 0}
    set trial [trim_mean $registers]
    set slew 0
    foreach iterm $loads {
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    trim_set_wire_load [$net getName] $wire_load
    if {$slew <= $::env(ECO_TAP_MAX_SLEW) && abs($target - $trial) < $best_error} {
      set best $master
      set best_error [expr {abs($target - $trial)}]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set inst [odb::dbInst_create $block [$db findMaster $best] $name]
  set out [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  $inst setLocation {*}[$last getLocation]
  $inst setPlacementStatus PLACED
  trim_set_wire_load [$out getName] $wire_load
  trim_set_wire_load [$net getName] {0 0}
  return $name
}

proc clock_trim {report} {
  trim_tap_spread $report extracted
  dict for {buffer pin} [trim_taps] {
    puts $report [format "  tap %-26s %.3f ns, %s" $pin [trim_arrival $pin] \
      [get_property [get_cells $buffer] ref_name]]
  }

  # The partitions' registers: their tap arrival (late) plus their mean late latency inside
  set partition_sum 0
  set partition_count 0
  dict for {buffer pin} [trim_taps] {
    if {![string match */X $pin]} {
      set partition_sum [expr {$partition_sum + [trim_arrival $pin]}]
      incr partition_count
    }
  }
  set target [expr {$partition_sum / $partition_count + [partition_clock slow late_mean]}]
  puts $report [format "clock trim: register target %.3f ns (partition taps and the partition's mean late latency)" $target]

  # Delay cells from the longest down
  set cells $::env(HTREE_DELAY_CELLS)
  set swaps 0
  set extended 0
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
    # A branch still early with every cell of its chain at the slowest takes one more delay cell at the chain's end
    set added 0
    while {$mean < $target - $::env(HTREE_BALANCE_TOLERANCE) && $added < $::env(ECO_CHAIN_ADD_MAX)} {
      set name [trim_extend $chain $names $registers $target]
      if {$name eq ""} {
        break
      }
      lappend names $name
      set mean [trim_mean $registers]
      incr added
      incr extended
    }
    if {abs($mean - $before) > 0.001} {
      puts $report [format "  %s: %d registers, mean %.3f -> %.3f ns%s" $chain [llength $registers] $before $mean \
        [expr {$added ? ", $added delay cells added" : ""}]]
    }
  }
  puts $report "clock trim: $swaps balancing cell swaps, $extended delay cells added to chains"

  # No stage is picked again after the balancing, since that would move whole branches that were balanced to the
  # old taps: in route 25 a later pick moved clk_htree_north00 by 0.114 ns and its registers to 4.62 ns, 0.49 ns
  # past the target. The balancing cells load the local taps by a few femtofarads only.
  puts $report [format "clock trim: tap spread %.3f ns with the balancing cells' loads" [trim_spread]]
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
    set wire_load [trim_wire_load $net_name]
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
      trim_set_wire_load [$out getName] $wire_load
      set trial 0
      set slew 0
      foreach pin $pins {
        set trial [expr {max($trial, [get_property [get_pins [get_full_name $pin]] arrival_max_rise])}]
        set slew [expr {max($slew, [get_property [get_pins [get_full_name $pin]] slew_max])}]
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      trim_set_wire_load $net_name $wire_load
      # A delay cell that drives several registers gives their clock pins a slow edge: route 28's sg13g2_dlygate4sd1_1
      # on four u_result registers gave 178.6 ps at the typical corner against 150
      if {$slew <= $::env(ECO_TAP_MAX_SLEW) && abs($target - $trial) < $best_error} {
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
    trim_set_wire_load [$out getName] $wire_load
    trim_set_wire_load $net_name {0 0}
    incr inserted
    puts $report [format "  %s: %d registers at most %.3f ns, %s added" $net_name [llength $pins] $late $best]
  }
  puts $report "clock trim: $inserted delay cells for early registers"
}
