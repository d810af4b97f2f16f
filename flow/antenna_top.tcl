# Antenna repair on the routed top: diodes where the jumpers at global routing left violations, then detailed
# routing of the changed nets. Rounds stop once check_antennas finds none, or after ANTENNA_ROUNDS.
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/eco.odb
read_guides $::env(LEVEL_DIR)/eco.guide
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

set report [open $::env(LEVEL_DIR)/antenna.rpt w]
set violations [check_antennas -report_file $::env(LEVEL_DIR)/antenna_0.rpt]
puts $report "after detailed routing: $violations nets with antenna violations"
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  remove_fillers
  # Every cell that is already placed is locked while the diodes are legalised, so that only the diodes move and
  # only the nets that get one are routed again. Legalising with every cell free moved their neighbours: the second
  # round of run "inishmore_ra route 14" put 2 diodes in, began detailed routing with 185 markers and stopped at 22,
  # all at one spot, when the stage timed out.
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  repair_antennas $::env(ANTENNA_CELL) -iterations 3 -ratio_margin $::env(ANTENNA_MARGIN)
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr diodes
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  check_placement -verbose
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $status [$inst getName]]} {
      lassign [dict get $status [$inst getName]] placement x y
      $inst setPlacementStatus $placement
      if {[list $x $y] ne [$inst getLocation]} {
        incr moved
      }
    }
  }
  puts $report "round $round: $diodes diodes placed, $moved other cells moved"
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/antenna_drc_$round.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ANTENNA_ROUTE_END_ITERATION) -verbose 1
  set violations [check_antennas -report_file $::env(LEVEL_DIR)/antenna_$round.rpt]
  puts $report "after round $round: $violations nets with antenna violations"
}
close $report
write_db $::env(LEVEL_DIR)/antenna.odb
