set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/grt.odb
read_guides $::env(LEVEL_DIR)/grt.guide

# Filler cells before routing, so that the router sees them; no decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
# Markers after every pass as well (route_drc.rpt-N.rpt), so that a run stopped by its time-out still shows where
# the router struggles
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(LEVEL_DIR)/route_antenna.rpt
write_db $::env(LEVEL_DIR)/route.odb
