set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/scan.odb

# Supplies of the cells and of the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Ring in the margin, TopMetal1 and TopMetal2 straps, rails in the cross
define_pdn_grid -name top -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_SPACING) -extend_to_boundary
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_STRIPE_PITCH) \
  -offset [expr {$::env(PDN_STRIPE_PITCH) / 4}] -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_STRIPE_PITCH) \
  -offset [expr {$::env(PDN_STRIPE_PITCH) / 4}] -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells $::env(PARTITION)
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# A Metal1 rail on a partition's edge would run half its width into the partition's obstruction (4 shorts in the
# first routed top, record "inishmore_ra route"). The floorplan cuts the rows next to the partitions' long edges,
# so no rail should lie there; any that does is clipped to the partition's edge and counted.
set block [ord::get_db_block]
set clipped 0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      foreach box $boxes {
        if {$x1 >= [$box xMax] || $x2 <= [$box xMin] || $y1 >= [$box yMax] || $y2 <= [$box yMin]} {
          continue
        }
        if {$y1 < [$box yMin]} {
          set y2 [$box yMin]
        } elseif {$y2 > [$box yMax]} {
          set y1 [$box yMax]
        } else {
          error "Metal1 rail [$sbox getBox] of $net_name lies inside a partition"
        }
      }
      if {$y1 != [$sbox yMin] || $y2 != [$sbox yMax]} {
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
        incr clipped
      }
    }
  }
}
puts "$clipped Metal1 rails clipped at the partitions' edges"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/pdn.odb
