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

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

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
