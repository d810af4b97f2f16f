# Post-route ECO of the top, on its extracted parasitics at both corners, in sessions by step (ECO_STEP):
# - extract: the routed top's parasitics, scaled to the slow and fast corners;
# - repair: the clock trimmed (clock_trim_eco.tcl), setup by resizing only, hold by delay cells
#   beside the registers; the cells are legalised;
# - route: fill again, and the detailed router, which keeps the other routed wires, routes the nets of the new,
#   resized and moved cells again, on the global route's guides and, for the new nets, guides around their pins.
# Slack before and after goes to eco.rpt.
# A second round (ECO_ROUND 2) starts from the first one's routed database and guides, and sizes on its extraction:
# in route 22 the first round's estimates missed a clock gate's enable by 0.27 ns once routed. A third round, run by
# the antenna stage on its own result, repairs only setup and hold: in route 27 the antenna repair rerouted a
# 1,800 um local clock net with a diode on it, and a clock gate at its far end came 0.12 ns later than the second
# round had read, so a scan hop missed hold by 0.012 ns at the fast corner. Its report is antenna.rpt and its
# database antenna.odb.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set output [expr {$round == 3 ? "antenna" : "eco"}]
if {$::env(ECO_STEP) eq "route"} {
  set ::stage_input eco_repair
} else {
  set ::stage_input [lindex {route route eco antenna} $round]
}
source flow/session_top.tcl
clock_tree_built
set block [ord::get_db_block]

# Parasitics of the routed top, scaled to each corner as sign-off scales them. The extractor reorders the wires
# that it reads, and its order joins some off-grid pins at an angle, which the detailed router refuses (DRT-1010):
# no session writes its database after extracting.
proc write_extracted {} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set slow $::env(RCX_SLOW_FACTOR)
  adjust_rc -res_factor 1.0 -cc_factor $slow -gndc_factor $slow
  write_spef $::env(LEVEL_DIR)/eco_slow.spef
  # adjust_rc scales the extracted values, not the last adjusted ones, so the fast factor is given as it is
  set fast $::env(RCX_FAST_FACTOR)
  adjust_rc -res_factor 1.0 -cc_factor $fast -gndc_factor $fast
  write_spef $::env(LEVEL_DIR)/eco_fast.spef
}
proc read_extracted {} {
  read_spef -corner slow $::env(LEVEL_DIR)/eco_slow.spef
  read_spef -corner fast $::env(LEVEL_DIR)/eco_fast.spef
}

# Hold delay cells that the clock trim left with more slack than their own delay. The repairs before routing padded
# on estimated clocks and parasitics, and the trim moved the clocks after them: on route 26's layout 272 of 520 such
# cells had at least 0.05 ns to spare. Each cell is taken out, its loads joined to its input, while its path keeps
# ECO_HOLD_KEEP of hold slack, no pin on the joined net gets a slower edge than before and the net stays within
# Liberty's fanout limit; the most slack goes first, since each removal takes slack from the cells on the same path.
proc hold_spare {name} {
  set output [get_pins $name/X]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  return [expr {[get_property $output slack_min] - $delay}]
}

proc remove_spare_hold {keep max_fanout} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match clk_* $name]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL" ||
        [llength [[$output getNet] getBTerms]] > 0 || [get_property [get_pins $name/X] is_clock]} {
      continue
    }
    set spare [hold_spare $name]
    if {$spare >= $keep} {
      lappend candidates [list $spare $name]
    }
  }
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    if {[hold_spare $name] < $keep} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set out_name [$out_net getName]
    set loads {}
    set fanout 0
    foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal] &&
          [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr fanout
      }
    }
    if {$fanout > $max_fanout} {
      continue
    }
    set slews [dict create]
    set worst [get_property [get_pins $name/X] slew_max]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm [$in_net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set slower 0
    foreach iterm [$in_net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $worst} {
        set slower 1
      }
    }
    if {$slower} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block $out_name]
      [$inst findITerm A] connect $in_net
      [$inst findITerm X] connect $out_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
      continue
    }
    set out_key [string map {\\ ""} $out_name]
    set absorbed [list $out_key]
    if {[dict exists $::absorbed $out_key]} {
      lappend absorbed {*}[dict get $::absorbed $out_key]
    }
    dict lappend ::absorbed [string map {\\ ""} [$in_net getName]] {*}$absorbed
    incr removed
  }
  return $removed
}
set ::absorbed [dict create]

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
      incr count
    }
  }
  return $count
}

if {$::env(ECO_STEP) eq "extract"} {
  write_extracted
  # Kept for the tap report of the routed tree before the trim
  if {$round == 1} {
    file copy -force $::env(LEVEL_DIR)/eco_slow.spef $::env(LEVEL_DIR)/route_slow.spef
    file copy -force $::env(LEVEL_DIR)/eco_fast.spef $::env(LEVEL_DIR)/route_fast.spef
  }
} elseif {$::env(ECO_STEP) eq "repair"} {
  set report [open $::env(LEVEL_DIR)/$output.rpt [expr {$round == 1 ? "w" : "a"}]]
  read_extracted
  foreach corner {slow fast} {
    puts $report "before ECO round $round: [slack_line $corner] (extracted)"
  }
  # The global router must follow the resized cells, since its callbacks are live once the database has guides
  # (sizing without it crashed in GlobalRouter::addDirtyNet). Its incremental run is never ended here: the guides
  # that it then wrote led the detailed router to segments at an angle at off-grid pins (DRT-1010). The route step
  # reads the global route's guide file instead, which no sizing changes.
  global_route -start_incremental -allow_congestion
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set old_nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set old_nets [$net getName] [lsort $pins]
  }
  # Clock first, since its arrivals move every slack. The second round only picks the trim's delay cells again, on
  # their routed nets: a whole second trim on route 22's routed trim moved the clocks again and left hold at
  # -0.149 ns once routed.
  source flow/clock_trim_top.tcl
  source flow/clock_trim_eco.tcl
  if {$round == 1} {
    clock_trim $report
  } elseif {$round == 2} {
    trim_repick $report
  }
  puts $report [whole_block_budgets]
  if {$round == 2} {
    puts $report "hold cells removed, each path keeping $::env(ECO_HOLD_KEEP) ns of hold: [remove_spare_hold \
      $::env(ECO_HOLD_KEEP) $::env(ECO_HOLD_MAX_FANOUT)]"
  }
  # Setup by sizing only: a new buffer would need a new path through the full arm. Hold by delay cells beside the
  # registers; their short new nets, and the clock trim's, get guides of their own below.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -repair_tns 100
  set hold_stop [repair_hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  if {$hold_stop ne ""} {
    puts $report "hold repair stopped: $hold_stop"
  }
  # The third round puts a diode beside each gate pin of ANTENNA_ECO_PINS (INSTANCE/PIN), the gates over the ratio
  # of 200 that the strict antenna deck found in this layout's GDS (make check-antenna-inishmore_ra). The router's
  # check passes them, since it counts the driver's diffusion, which the strict deck doesn't; the net is routed
  # again with the diode, which is joined on Metal1 beside the gate.
  if {$round == 3} {
    set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    set diode_pin ""
    foreach mterm [$diode_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
      }
    }
    set eco_diodes 0
    foreach name $::env(ANTENNA_ECO_PINS) {
      set found ""
      foreach iterm [[ord::get_db_block] getITerms] {
        if {[string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] eq $name} {
          set found $iterm
          break
        }
      }
      if {$found eq "" || [$found getNet] eq "NULL"} {
        error "ANTENNA_ECO_PINS: no connected pin $name"
      }
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master antenna_eco_[incr eco_diodes]]
      [$diode findITerm $diode_pin] connect [$found getNet]
      $diode setLocation {*}[[$found getInst] getLocation]
      $diode setPlacementStatus PLACED
    }
    puts $report "diodes beside the strict deck's gates: $eco_diodes"
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  check_placement -verbose
  # The trim's delay cells sit on kept H-tree routes, so they stay where the first round put them
  foreach inst [$block getInsts] {
    if {[string match clk_htree_*_delay [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  # The nets of every resized or moved cell lose their wires and are routed again from their guides: the router
  # would otherwise meet each old wire's end where the pin no longer is, and fail on it (DRT-1010)
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] &&
        [dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # So do the nets whose pins changed without a cell moving: a pin swap on a gate (DRT-0206 on such a net in run
  # "inishmore_ra route 6")
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $old_nets [$net getName]] || [lsort $pins] ne [dict get $old_nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr swapped
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "cells added, resized or moved $changed, other nets with changed pins $swapped, nets to route again [dict size $nets]"
  # Guides: the global route's file, and for each new net, and each net whose pins changed in more than one place,
  # the global cells around its pins: on Metal1 to Metal3 for a new net, Metal1 to Metal5 for a changed one, whose
  # old guides may miss its new pins (DRT-0206 on such a net in run "inishmore_ra route 6")
  set gcell [expr {int(round($::env(ECO_GCELL) * [$block getDbUnitsPerMicron]))}]
  set own [dict create]
  set swapped_pin [dict create]
  dict for {name net} $nets {
    if {![dict exists $old_nets $name]} {
      dict set own $name {Metal1 Metal2 Metal3}
      continue
    }
    set pins {}
    set cells [dict create]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin
      dict set cells $pin [$iterm getInst]
    }
    set old_pins [dict get $old_nets $name]
    if {[lsort $pins] eq $old_pins} {
      continue
    }
    # A net that took over a removed hold cell's loads keeps both nets' global routes, which meet at the cell's
    # place: a guide over all its pins left 193 markers around the centre after twelve passes
    if {[dict exists $::absorbed [string map {\\ ""} $name]]} {
      continue
    }
    # A net that swapped one pin for another nearby, an H-tree net whose buffer got a delay cell in front or a data
    # net whose register got a hold cell, keeps its global route with the cells around the two pins added, so that
    # the wire that the trim read stays. A guide over all its pins let a tap net of the fast-rc trial detour by 15%,
    # mostly on Metal2 and Metal3.
    set added [lmap pin $pins {expr {$pin in $old_pins ? [continue] : $pin}}]
    set lost [lmap pin $old_pins {expr {$pin in $pins ? [continue] : $pin}}]
    if {[llength $added] == 1 && [llength $lost] == 1} {
      set lost_cell [$block findInst [string range [lindex $lost 0] 0 [expr {[string last / [lindex $lost 0]] - 1}]]]
      if {$lost_cell ne "NULL"} {
        dict set swapped_pin $name [list [dict get $cells [lindex $added 0]] $lost_cell]
        continue
      }
    }
    dict set own $name {Metal1 Metal2 Metal3 Metal4 Metal5}
  }
  set skip [dict create]
  dict for {name layers} $own {
    dict set skip [string map {\\ ""} $name] 1
  }
  # A removed hold cell's output net is gone, and read_guides refuses a guide for a net it can't find (GRT-0234)
  set present [dict create]
  foreach net [$block getNets] {
    dict set present [string map {\\ ""} [$net getName]] 1
  }
  if {$round == 2} {
    file copy -force $::env(LEVEL_DIR)/eco.guide $::env(LEVEL_DIR)/eco_round1.guide
  }
  set in [open $::env(LEVEL_DIR)/[lindex {{} grt.guide eco_round1.guide eco.guide} $round]]
  set out [open $::env(LEVEL_DIR)/$output.guide w]
  set extend [dict create]
  dict for {name insts} $swapped_pin {
    lassign [list 1e12 1e12 -1e12 -1e12] x1 y1 x2 y2
    foreach inst $insts {
      set box [$inst getBBox]
      set x1 [expr {min($x1, (int([$box xMin] / $gcell) - 1) * $gcell)}]
      set y1 [expr {min($y1, (int([$box yMin] / $gcell) - 1) * $gcell)}]
      set x2 [expr {max($x2, (int([$box xMax] / $gcell) + 2) * $gcell)}]
      set y2 [expr {max($y2, (int([$box yMax] / $gcell) + 2) * $gcell)}]
    }
    dict set extend [string map {\\ ""} $name] [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} {list $x1 $y1 $x2 $y2 $layer}]
  }
  set order {}
  set blocks [dict create]
  set expect_name 1
  while {[gets $in line] >= 0} {
    if {$expect_name} {
      set current [string map {\\ ""} $line]
      lappend order $current $line
      dict set blocks $current {}
      set expect_name 0
    } elseif {$line eq ")"} {
      set expect_name 1
    } elseif {$line ne "("} {
      dict lappend blocks $current $line
    }
  }
  foreach {current line} $order {
    if {![dict exists $present $current] || [dict exists $skip $current]} {
      continue
    }
    puts $out $line
    puts $out "("
    foreach guide [dict get $blocks $current] {
      puts $out $guide
    }
    if {[dict exists $extend $current]} {
      foreach guide [dict get $extend $current] {
        puts $out [join $guide]
      }
    }
    foreach name [expr {[dict exists $::absorbed $current] ? [dict get $::absorbed $current] : {}}] {
      if {[dict exists $blocks $name]} {
        foreach guide [dict get $blocks $name] {
          puts $out $guide
        }
      }
    }
    puts $out ")"
  }
  close $in
  set new_nets 0
  set changed_nets 0
  dict for {name layers} $own {
    set net [dict get $nets $name]
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set x1 [expr {int($x1 / $gcell) * $gcell}]
    set y1 [expr {int($y1 / $gcell) * $gcell}]
    set x2 [expr {(int($x2 / $gcell) + 1) * $gcell}]
    set y2 [expr {(int($y2 / $gcell) + 1) * $gcell}]
    # Names as the global router writes them, the database's own (scan_in[1], escaped as a bus bit, was refused
    # with GRT-0234)
    puts $out $name
    puts $out "("
    foreach layer $layers {
      puts $out "$x1 $y1 $x2 $y2 $layer"
    }
    puts $out ")"
    if {[llength $layers] == 3} {
      incr new_nets
    } else {
      incr changed_nets
    }
  }
  close $out
  puts $report "nets whose pins changed, with guides over their pins $changed_nets"
  puts $report "nets that swapped one pin, global route kept [dict size $extend]"
  puts $report "new nets with guides of their own $new_nets"
  foreach corner {slow fast} {
    puts $report "after the sizing: [slack_line $corner] (extracted, the resized cells' nets estimated)"
  }
  close $report
  write_db $::env(LEVEL_DIR)/eco_repair.odb
} else {
  read_guides $::env(LEVEL_DIR)/$output.guide
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
  detailed_route -output_drc $::env(LEVEL_DIR)/[expr {$round == 3 ? "antenna_hold" : "eco"}]_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  set antenna_nets [check_antennas -report_file $::env(LEVEL_DIR)/[expr {$round == 3 ? "antenna_hold" : "eco"}]_antenna.rpt]
  write_db $::env(LEVEL_DIR)/$output.odb
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(HTREE_MIN_LAYER)-$::env(HTREE_MAX_LAYER)
  write_extracted
  read_extracted
  set report [open $::env(LEVEL_DIR)/$output.rpt a]
  foreach corner {slow fast} {
    puts $report "after ECO round $round: [slack_line $corner] (extracted)"
  }
  puts $report "after ECO round $round: $antenna_nets nets with antenna violations"
  source flow/clock_trim_top.tcl
  puts $report [format "after ECO round %d: tap spread %.3f ns (slow, extracted)" $round [trim_spread]]
  dict for {buffer pin} [trim_taps] {
    puts $report [format "  tap %-26s %.3f ns, %s" $pin [trim_arrival $pin] [get_property [get_cells $buffer] ref_name]]
  }
  close $report
}
