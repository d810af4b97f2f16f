# Views of a partition for the top, one corner per session: placed, or routed with its extracted parasitics
set corner $::env(CORNER)
set suffix [string toupper $corner]
set source $::env(ABSTRACT_DB)
set views $::env(LEVEL_DIR)/views
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$source.odb
read_liberty $::env(LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
# The constraints lose their driving cells, which write_timing_model would count into every arc
set ::timing_view 1
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc $::env(LEVEL_DIR)/view.sdc
if {$source eq "place"} {
  source flow/rc.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(LEVEL_DIR)/${source}_$corner.spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
