# Final database, DEF and netlist of a routed level, then parasitics for each corner
read_db $::env(LEVEL_DIR)/eco.odb
set_thread_count $::env(THREADS)
global_connect
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LEVEL_DIR)/final.v

# The rules are nominal. The slow and fast files scale its capacitance by the kit's corner spread, as
# sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(LEVEL_DIR)/final_typ.spef
set slow $::env(EXTRACT_SLOW_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $slow -gndc_factor $slow
write_spef $::env(LEVEL_DIR)/final_slow.spef
# adjust_rc scales the extracted values, not the last adjusted ones, so the fast factor is given as it is
set fast $::env(EXTRACT_FAST_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $fast -gndc_factor $fast
write_spef $::env(LEVEL_DIR)/final_fast.spef

# Cell figures: fill aside, with the hold padding and the clock tree apart
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
set clock_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set base [lindex [split [$inst getName] /] end]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" $base]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match "clkbuf*" $base] || [string match "delaybuf*" $base]} {
    incr clock_cells
    set clock_area [expr {$clock_area + $area}]
  }
}
set summary [open $::env(LEVEL_DIR)/final_area.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "hold_buffers $hold_cells"
puts $summary "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $summary "hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]"
puts $summary "clock_buffers $clock_cells"
puts $summary "clock_buffer_area_um2 [format %.0f $clock_area]"
close $summary
