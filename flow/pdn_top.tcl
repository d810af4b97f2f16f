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
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/pdn.odb
