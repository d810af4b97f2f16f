# Top database at both corners: slow for setup, fast for hold
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::stage_input.odb
define_corners slow fast
foreach corner {slow fast} {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(LIB_$suffix)
  foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl

# The trunk and the H-tree are the only nets typed CLOCK, which keeps them on the top metals
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(HTREE_MIN_LAYER)-$::env(HTREE_MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc clock_tree_built {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
