set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/pdn.odb
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source flow/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Partial blockages, 'x0 y0 x1 y1 percent' (um) each: global placement fills at most that share of the box, so that
# the port buffers and hold cells that come later at the fail pins find room
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry [split $::env(PLACE_PARTIAL_BLOCKAGES) ";"] {
  lassign $entry x0 y0 x1 y1 percent
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $percent
}

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# The partial blockages steer global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Ties, each shared by up to the kit's fanout limit, since every flop without a reset ties its RESET_B high
repair_tie_fanout -separation 5 -max_fanout $::env(PLACE_TIE_FANOUT) [join $::env(TIELO_CELL) /]
repair_tie_fanout -separation 5 -max_fanout $::env(PLACE_TIE_FANOUT) [join $::env(TIEHI_CELL) /]

# Electrical repair on placement parasitics
estimate_parasitics -placement
repair_design

# Legal placement
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/place.odb
