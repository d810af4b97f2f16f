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
