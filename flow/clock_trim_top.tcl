# Clock trim of the routed top, on its extracted parasitics at the slow corner, mostly by cell swaps:
# 1. taps: an H-tree buffer whose taps all arrive early takes a smaller size, one step at a time, highest buffers
#    first, while none of its taps passes the latest tap; a tap still early then gets a copy of its buffer below
#    it, and the sizing steps go on;
# 2. local trees: each branch's balancing delay cells (clk_balance_*) step between the delay cells and buffers of
#    HTREE_DELAY_CELLS until the branch's mean register arrival is nearest to the partitions' registers' mean (late);
# 3. a gated clock net with a few registers that all arrive early gets one delay cell (a new cell and net).
# Sourced by eco_top.tcl, which has the design, the parasitics and the global router's incremental run open.

proc trim_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Taps: a partition's clock pin, or the output of an H-tree buffer that drives a local tree, as in taps_top.tcl
proc trim_taps {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
        dict set taps [$inst getName] [$load_inst getName]/[[$load getMTerm] getName]
      } elseif {![string match clk_htree_* [$load_inst getName]] &&
                [[$load_inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        dict set taps [$inst getName] [$inst getName]/X
        break
      }
    }
  }
  return $taps
}

# H-tree buffers below a buffer, itself included
proc trim_subtree {inst} {
  set found [list $inst]
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    set load_inst [$load getInst]
    if {$load_inst ne $inst && [string match clk_htree_* [$load_inst getName]]} {
      lappend found {*}[trim_subtree $load_inst]
    }
  }
  return $found
}

proc trim_depth {inst} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_htree_* [$driver getName]]} {
      return $depth
    }
    set inst $driver
    incr depth
  }
}

# No trimmed buffer may drive a slower edge than the tree's worst before the trim, or ECO_TAP_MAX_SLEW if that is
# higher (route 6's tree started at 0.133 ns, which left the south taps 0.25 ns early)
proc trim_worst_slew {} {
  set worst $::env(ECO_TAP_MAX_SLEW)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_htree_* [$inst getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/X] slew_max])}]
    }
  }
  return $worst
}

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
    if {$late < $latest - $tolerance && $index >= 0 && $index < [llength $sizes] - 1} {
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

proc trim_spread {} {
  set arrivals {}
  dict for {buffer pin} [trim_taps] {
    lappend arrivals [trim_arrival $pin]
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Registers at the leaves below a pin, through buffers, delay cells and clock gates
proc trim_registers {pin} {
  set found {}
  set front [list $pin]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      if {[get_property $current is_register_clock]} {
        lappend found $current
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $current] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} {
          lappend next {*}[get_pins -of_objects $net -filter "direction==input"]
        }
      }
    }
    set front $next
  }
  return $found
}

proc trim_mean {pins} {
  set sum 0
  foreach pin $pins {
    # A lock-up latch on an inverted clock sees the rising edge as a fall
    set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balancing chains by branch: clk_balance_<tap>_<branch>_<n>, in order
proc trim_chains {} {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_balance_.*)_([0-9]+)$} [$inst getName] -> chain index]} {
      dict lappend chains $chain [list $index [$inst getName]]
    }
  }
  dict for {chain cells} $chains {
    set names {}
    foreach cell [lsort -integer -index 0 $cells] {
      lappend names [lindex $cell 1]
    }
    dict set chains $chain $names
  }
  return $chains
}

proc trim_tap_spread {report parasitics} {
  set sizes $::env(ECO_TAP_SIZES)
  set tolerance $::env(ECO_TAP_TOLERANCE)
  set ::trim_slew_limit [trim_worst_slew]
  puts $report [format "clock trim: tap spread %.3f ns before (slow, %s); H-tree slew kept under %.3f ns" \
    [trim_spread] $parasitics $::trim_slew_limit]
  for {set step 0} {$step < $::env(ECO_TRIM_STEPS) && [trim_taps_step $tolerance $sizes $report]} {incr step} {}
  puts $report [format "clock trim: tap spread %.3f ns after %d tap buffer steps" [trim_spread] $step]

  # A tap that is still early sits below a buffer that the slew cap keeps large, since it drives the tap's whole
  # load (a partition's clock pin is 0.18 pF). A copy of that buffer goes below it and takes the load, so the tap
  # gains one stage, and the buffer above, which now drives one input, can be sized down by the steps that follow.
  set block [ord::get_db_block]
  set latest 0
  dict for {buffer pin} [trim_taps] {
    set latest [expr {max($latest, [trim_arrival $pin])}]
  }
  set below_count 0
  dict for {buffer pin} [trim_taps] {
    set before [trim_arrival $pin]
    if {$before >= $latest - $tolerance || [string match *_below $buffer]} {
      continue
    }
    set inst [$block findInst $buffer]
    set output [$inst findITerm X]
    set tap_net [$output getNet]
    set below [odb::dbInst_create $block [$inst getMaster] ${buffer}_below]
    set feed [odb::dbNet_create $block ${buffer}_below_clk]
    $output disconnect
    $output connect $feed
    [$below findITerm A] connect $feed
    [$below findITerm X] connect $tap_net
    lassign [$inst getLocation] x y
    $below setLocation $x $y
    $below setOrient [$inst getOrient]
    $below setPlacementStatus PLACED
    set tap [expr {[string match */X $pin] ? "${buffer}_below/X" : $pin}]
    set after [trim_arrival $tap]
    if {$after > $latest} {
      [$below findITerm X] disconnect
      [$below findITerm A] disconnect
      $output disconnect
      $output connect $tap_net
      odb::dbInst_destroy $below
      odb::dbNet_destroy $feed
      puts $report [format "  %s: a buffer below would bring the tap to %.3f ns, past the latest %.3f ns" $buffer \
        $after $latest]
      continue
    }
    incr below_count
    puts $report [format "  %s: %s below it, tap %.3f -> %.3f ns" $buffer [[$inst getMaster] getName] $before $after]
  }
  if {$below_count > 0} {
    for {set more 0} {$step + $more < $::env(ECO_TRIM_STEPS) && [trim_taps_step $tolerance $sizes $report]} \
      {incr more} {}
    puts $report [format "clock trim: tap spread %.3f ns after %d buffers below early taps and %d more steps" \
      [trim_spread] $below_count $more]
  }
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
set ::early_count 0
