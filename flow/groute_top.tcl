set ::stage_input repair
set ::constraints_after_route 1
source flow/session_top.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_pin [lindex [$diode_master getMTerms] 0]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin $mterm
  }
}

# The partition's abstract carries no antenna values, so a net across its edge can break the rule in the GDS
# while check_antennas passes. A diode goes beside each cell input that a partition drives, since the top's lower
# wires reach that gate before the partition's driver joins them. A partition input needs none from the top: the
# partition has a diode of its own at each input, joined to the pin inside it, and the top's wires on it start at
# a top driver. The 363 diodes that stood beside the partitions' inputs crowded their pins, where the router's
# last markers sat (run "inishmore_ra route 5").
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master antenna_[incr ::diode_count]]
  [$inst findITerm [$::diode_pin getName]] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "$diode_count antenna diodes at the partitions' pins"
global_connect
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose

# Only the trunk and the H-tree keep the CLOCK type, which holds them to the top metals; the local trees and
# the taps route like signals, since the constraints are not yet read (flow/session_top.tcl)
set trunk_nets 0
proc tree_cell {iterm} {
  set name [[$iterm getInst] getName]
  return [expr {[string match clk_trunk_* $name] || $name eq "clk_centre" || [string match clk_htree_* $name]}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree 1
  foreach iterm [$net getITerms] {
    if {![tree_cell $iterm]} {
      set tree 0
    }
  }
  if {$tree} {
    incr trunk_nets
  } else {
    $net setSigType SIGNAL
  }
}
puts "$trunk_nets trunk and H-tree nets on $::env(HTREE_MIN_LAYER) to $::env(HTREE_MAX_LAYER)"

# Global route
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is left to the congestion report and the stage's summary, so that detailed routing shows its cost
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PERCENT) \
  -congestion_report_file $::env(LEVEL_DIR)/grt_congestion.rpt
clock_tree_built
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set budgets [whole_block_budgets]
puts $budgets

# Repair on the global routes: setup reads worse here than on the placement estimate, and the local trees' wires
# move hold by up to 0.2 ns (a margin of 0.05 ns before global routing left -0.159 ns after it). The changed nets
# are then routed again incrementally.
# The router keeps allowing congestion for the repairs' own reroutes only when each call asks for it.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE) -slew_margin 10 -cap_margin 10
set chains [repair_setup $::env(REPAIR_GRT_SETUP_MARGIN)]
set hold_stop [repair_hold $::env(REPAIR_GRT_SETUP_MARGIN) $::env(REPAIR_GRT_HOLD_MARGIN)]
global_route -start_incremental -allow_congestion
# The top's wire from an input port on the die's edge reaches its first gate with no diffusion joined to it in this
# block, and the repairs above leave those gates (port, hold and wire buffers) up to 700 um along the arm: 61 of
# the 92 nets over the antenna ratio after route 7's ECO were input-port nets. A diode goes beside each gate that
# an input port drives, after the repairs, so that it stays on the port's own net. A gate within
# ANTENNA_PORT_REACH (um) of its pin gets none: the fail inputs' hold cells stand at the pins, and their 139 diodes
# there tipped the crowded west end, where a fresh global route of route 10's database overflowed by 4,517 with
# them and 684 without.
set port_diodes 0
set reach [expr {$::env(ANTENNA_PORT_REACH) * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
        [[$load getInst] getMaster] ne $diode_master} {
      lassign [[$load getInst] getLocation] x y
      if {$found && abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
        continue
      }
      add_diode $net $x $y
      incr port_diodes
    }
  }
}
puts "$port_diodes antenna diodes beside the gates of input ports"

# The post-route ECO shrinks trunk, H-tree and balancing cells, which shrinks the gate area under their long nets:
# clk_centre_clk and three of east01's tap nets broke the antenna ratio after route 8's ECO, and the antenna
# stage's routing of the centre net then sat in one single-threaded pass for hours. Each such gate gets its diode
# here, so that no later size change needs one.
set clock_diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_trunk_* $name] && $name ne "clk_centre" && ![string match clk_htree_* $name] &&
      ![string match clk_balance_* $name]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  lassign [$inst getLocation] x y
  add_diode $net $x $y
  incr clock_diodes
}
puts "$clock_diodes antenna diodes beside the trunk, H-tree and balancing cells"
global_connect
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas of the top's own nets, by jumpers to the layer above. Diodes would need room beside their gates: in
# route 10's first try they failed legalisation at the crowded west end (DPL-0036), and legalised there without
# the cells' padding and then again with it, their 93 cells left a placement on which a fresh global route
# overflowed by 7,558 (Metal1 4,094), so detailed routing began with 51,423 violations (route 9: 21,007).
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20 -allow_congestion -jumper_only
check_placement -verbose

set report [open $::env(LEVEL_DIR)/grt.rpt w]
foreach corner {slow fast} {
  puts $report "[slack_line $corner] (global route parasitics)"
}
puts $report $budgets
puts $report "chained rebuffer cells removed $chains"
if {$hold_stop ne ""} {
  puts $report "hold repair stopped: $hold_stop"
}
puts $report "antenna diodes at the partitions' pins [expr {$diode_count - $port_diodes - $clock_diodes}],\
  beside the input ports' gates $port_diodes, beside the clock's trunk, H-tree and balancing cells $clock_diodes"
close $report
write_guides $::env(LEVEL_DIR)/grt.guide
write_db $::env(LEVEL_DIR)/grt.odb
