set ::stage_input cts
source flow/session_top.tcl

# Port budgets now count from the built tree
clock_tree_built
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match $pattern [$inst getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

# A buffer at every port that switches, as the sign-off's electrical check asks. Hold repair used to give most
# ports a delay cell, which served; scan stitching connected some ports after placement. Each port net that is not
# just the port and one buffer or delay cell gets a buffer, beside its loads (inputs) or its driver (outputs):
# 131 buffers stacked at the fail pins made a wall at the west end of the arm that global routing could not cross.
proc port_is_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}]
}
proc centre_um {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} {
      lassign [[$iterm getInst] getLocation] ix iy
    }
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set n [llength $iterms]
  return [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::env(HTREE_CLOCK_PORT)} {
    continue
  }
  if {[port_is_buffered $net]} {
    continue
  }
  set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} {
      continue
    }
    if {[catch {insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $name \
      -location [centre_um $loads]} message]} {
      puts "port [$bterm getName]: no buffer ($message)"
      continue
    }
  } else {
    if {$driver eq ""} {
      continue
    }
    set load_names [lmap load $loads {$load getName /}]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $name \
      -location [centre_um [list $driver]]
    # The new buffer drives the port; any other load of the net stays on the driver
    foreach load $load_names {
      set iterm [$block findITerm $load]
      $iterm disconnect
      $iterm connect [$driver getNet]
    }
  }
  incr port_buffers
}
puts "$port_buffers port buffers added"
estimate_parasitics -placement
set budgets [whole_block_budgets]
puts $budgets

# Electrical repair to the flow's own slew limit and wire length, far below the kit's 2.5 ns. A slow edge on a
# long wire in the cross gains most from coupling once extracted: a nand2_1 driving 870 um of the west arm read
# 0.84 ns of slew on the placement estimate and 1.69 ns extracted (record "inishmore_ra route").
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE) -slew_margin 10 -cap_margin 10
set chains [repair_setup $::env(REPAIR_SETUP_MARGIN)]
set area_before [cell_area *]
# The buffer cap stops hold repair with an error, which is reported below and leaves the misses to the timing report
set hold_stop [repair_hold $::env(REPAIR_SETUP_MARGIN) $::env(REPAIR_HOLD_MARGIN)]
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(LEVEL_DIR)/repair.rpt w]
foreach corner {slow fast} {
  puts $report [slack_line $corner]
}
set area [cell_area *]
set hold_area [expr {$area - $area_before}]
puts $report $budgets
puts $report "port buffers added $port_buffers, chained rebuffer cells removed $chains"
puts $report [format "top cell area %.0f um2, hold repair %.0f um2 (%.1f%%, limit 10%%)" $area $hold_area \
  [expr {100 * $hold_area / $area}]]
if {$hold_stop ne ""} {
  puts $report "hold repair stopped: $hold_stop"
}
close $report
write_db $::env(LEVEL_DIR)/repair.odb
