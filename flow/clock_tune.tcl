# Clock pins hung on the register tree after it is built: SRAM clock pins ahead of the registers, and the
# lock-up latches' clock inverters with them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set tree_buffers "$::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)"

# Buffer outputs of the ungated tree with their arrival, found by walking down from the clock port
proc tree_nets {} {
  set drivers {}
  set nets [list $::clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $::tree_buffers [[$inst getMaster] getName]] < 0} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend drivers [list [$output getNet] $output [get_property [get_pins [$output getName]] arrival_max_rise]]
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $drivers
}

# Move a clock input onto the tree net, within reach and below the fanout limit, whose driver's arrival plus
# its wire (about 0.1 ns a millimetre at the slow corner) comes closest to the target
proc hang {iterm target drivers} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_cost 1e9
  foreach candidate $drivers {
    lassign $candidate net driver arrival
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= $::env(CTS_MAX_FANOUT) && [$iterm getNet] ne $net} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
    if {$distance > $::env(CTS_MACRO_REACH)} {
      continue
    }
    set cost [expr {abs($arrival + 0.1 * $distance / 1000.0 - $target) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "no tree net within $::env(CTS_MACRO_REACH) um of [$iterm getName]"
  }
  if {[$iterm getNet] ne $best} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
  }
}

# SRAM clock pins and lock-up inverters on the tree, each its lead ahead of the mean
proc hang_late_pins {pins mean} {
  set drivers [tree_nets]
  foreach entry $pins {
    lassign $entry iterm lead
    hang $iterm [expr {$mean - $lead}] $drivers
  }
}

proc report_late_pins {pins mean} {
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    puts [format "late clock %-40s %-24s arrival %.3f ns, lead %.3f ns" [$iterm getName] [[$iterm getNet] getName] \
      $arrival [expr {$mean - $arrival}]]
  }
}

# Clock sinks below a net (registers, latches, SRAM clock pins), through the tree's buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[lsearch -exact "$::tree_buffers $::env(CTS_GATE_CELLS)" [$master getName]] < 0} {
          lappend sinks $iterm
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Buffers left with no load once a clock input has moved: each is removed, and the one ahead of it if that is
# then idle too
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [lsearch -exact $::tree_buffers [[$driver getMaster] getName]] < 0} {
      break
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

# The tree builder balances gated branches against free ones coarsely: in the partition signed off at commit
# 6ea0ad4, the delay buffers ahead of the allocator's queue gates and the must-repair gates put 171 registers up to
# 0.25 ns behind the registers' median, which made the partition's skew 0.546 ns against its 0.50 ns share. A
# clock gate whose latest register is more than CTS_GATED_LATE_MARGIN behind the median of all registers has its
# clock input moved up the tree by the excess; the delay buffers that then drive nothing are removed.
proc trim_gated_branches {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set limit [expr {$median + $::env(CTS_GATED_LATE_MARGIN)}]
  puts [format "register median arrival %.3f ns, gated branches trimmed to %.3f ns" $median $limit]
  # Every late gate is found on one timing of the tree, then all are moved
  set late {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set clock [$inst findITerm CLK]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set latest ""
    foreach sink [tree_sinks $gated] {
      set arrival [get_property [get_pins [$sink getName]] arrival_max_rise]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
    if {$latest ne "" && $latest > $limit} {
      lappend late [list $inst $latest [get_property [get_pins [$clock getName]] arrival_max_rise]]
    }
  }
  set drivers [tree_nets]
  set moved {}
  set removed 0
  foreach entry $late {
    lassign $entry inst latest at
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    if {[catch {hang $clock [expr {$at - ($latest - $limit)}] $drivers} message]} {
      puts "gate [$inst getName] stays: $message"
      continue
    }
    # A move that would not bring the gate's clock earlier is undone
    set new [$clock getNet]
    set earlier 0
    foreach candidate $drivers {
      if {[lindex $candidate 0] eq $new && [lindex $candidate 2] < $at} {
        set earlier 1
      }
    }
    if {$new ne $old && !$earlier} {
      $clock disconnect
      $clock connect $old
    }
    if {[$clock getNet] ne $old} {
      lappend moved $entry
      # A removed buffer's net leaves the list of candidates
      set idle [remove_idle_buffers $old]
      if {$idle > 0} {
        incr removed $idle
        set drivers [tree_nets]
      }
    }
  }
  estimate_parasitics -placement
  foreach entry $moved {
    lassign $entry inst latest at
    set clock [$inst findITerm CLK]
    puts [format "gate %-50s latest register %.3f ns, clock input %.3f -> %.3f ns" [$inst getName] $latest $at \
      [get_property [get_pins [$clock getName]] arrival_max_rise]]
  }
  puts "gated branches trimmed: [llength $moved] of [llength $late] late clock gates moved up the tree, $removed idle buffers removed"
}
