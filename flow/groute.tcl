# Global routing of a partition, repair on routed parasitics at both corners, and antenna repair
read_db $::env(LEVEL_DIR)/cts.odb
set ::clock_tree_built 1
source flow/back_setup.tcl
source flow/macro_diodes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The top's wires reach our input pins, and the abstract states no antenna area for them, so each input gets
# a diode of its own beside the pin
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
}
puts "port diodes: $diodes"
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
global_connect

# Capacity: Metal2 and Metal3 carry the pin access and most short wires
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(ROUTE_MAX_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $::env(LEVEL_DIR)/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair on routed parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair, then route what it changed
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
# No rebuffering here: its chains can't be taken out while the router tracks the nets
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,clone"
# Hold at both corners; the padding goes mostly on the SRAM inputs
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)
# Hold cells are weak drivers, and the SRAM pins allow 0.6 ns of slew: check slews again behind them
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
# Hold padding on a shared fanout can cost the long branch its setup (the queue gates' enables): size it back
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "sizeup,swap"
# The SRAM diodes come after the repairs, which would count each as fanout over the kit's limit of 8 and split the
# shared BIST nets behind weak buffers; the ECO sizes up drivers whose slew the diodes' wires take near the limit
puts "SRAM diodes: [macro_diodes $::env(ANTENNA_MACRO_REACH)]"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/grt_congestion_repair.rpt

# Antennas, by diodes
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
puts "after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew
report_design_area
write_db $::env(LEVEL_DIR)/grt.odb
