# Fill and detailed routing. Plain fill cells go in first: they need no wires and leave the router's result clean.
read_db $::env(LEVEL_DIR)/grt.odb
set_thread_count $::env(THREADS)
filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal $::env(ROUTE_SIGNAL_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1

# The routed wires can break antenna rules that global routing kept: diodes in place of fill, then route
# what they touched
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1
  incr round
}
check_antennas
write_db $::env(LEVEL_DIR)/route.odb
