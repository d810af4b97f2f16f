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

# Regions, 'name x0 y0 x1 y1 module...' (um) each: every cell of the modules stays inside the box, and other cells
# may join them. The elastic buffers keep to the horizontal arm on their sites' side of the vertical arm, where the
# sites take their records. Left to itself, global placement spreads site 3's along the north arm, and its input bus,
# which comes along the horizontal arm from the ingress, then climbs the vertical arm through the crossing, whose
# Metal4 and TopMetal1 tracks the links between the sites already fill.
foreach entry [split $::env(PLACE_REGIONS) ";"] {
  set modules [lassign $entry name x0 y0 x1 y1]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach module $modules {
      if {[string match $module/* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "region $name: $count cells of $modules in $x0 $y0 $x1 $y1"
}

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# The partial blockages and the regions steer global placement only: the repairs below remove tie cells of the
# modules, and the detailed placer stops on a group that held them
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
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
