set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/scan.odb

# Supplies, macros' own pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows to TopMetal1, whose straps are the partition's supply pins
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_PIN_LAYER) -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
  -offset [expr {$::env(PDN_TOP_PITCH) / 4}]
add_pdn_connect -grid core -layers [list Metal1 $::env(PDN_PIN_LAYER)]

# SRAMs: straps across their upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -halo $::env(FLOOR_MACRO_HALO)
add_pdn_stripe -grid sram -layer $::env(PDN_STRAP_LAYER) -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset [expr {$::env(PDN_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $::env(PDN_STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(PDN_STRAP_LAYER) $::env(PDN_PIN_LAYER)]

pdngen

# pdngen also pins the rails and straps that reach the die edge: keep the TopMetal1 pins only
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(PDN_PIN_LAYER)} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/pdn.odb
