# Views of the placed partition for the top, one corner per session
set corner $::env(CORNER)
set suffix [string toupper $corner]
set views $::env(LEVEL_DIR)/views
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/place.odb
read_liberty $::env(LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
set ::timing_view 1
read_sdc $::env(SDC_FUNC)
source flow/rc.tcl
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
