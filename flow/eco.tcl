# Timing ECO of the routed partition on its extracted parasitics, in two sessions (ECO_STEP): extract, then repair
# and route. The extractor reorders the wires that it reads, so a session that extracts never writes the database.
set ::clock_tree_built 1
read_db $::env(LEVEL_DIR)/route.odb
source flow/back_setup.tcl
source flow/macro_diodes.tcl
set block [ord::get_db_block]

# Corner parasitics, scaled from the nominal rules as in the finish stage
proc write_extracted {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  set slow $::env(EXTRACT_SLOW_FACTOR)
  adjust_rc -res_factor 1.0 -cc_factor $slow -gndc_factor $slow
  write_spef $::env(LEVEL_DIR)/${prefix}_slow.spef
  # adjust_rc scales the extracted values, not the last adjusted ones, so the fast factor is given as it is
  set fast $::env(EXTRACT_FAST_FACTOR)
  adjust_rc -res_factor 1.0 -cc_factor $fast -gndc_factor $fast
  write_spef $::env(LEVEL_DIR)/${prefix}_fast.spef
}

proc read_extracted {prefix} {
  read_spef -corner slow $::env(LEVEL_DIR)/${prefix}_slow.spef
  read_spef -corner fast $::env(LEVEL_DIR)/${prefix}_fast.spef
}

# The lock-up latches borrow and always read zero, so the worst path that ends elsewhere is given. A path
# found is read at once, since the next search frees it.
proc slack_line {corner} {
  set setup ""
  foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack] {
    if {![string match "$::env(SCAN_LOCKUP_PREFIX)*" [get_full_name [get_property $path endpoint]]]} {
      set setup [format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  set path [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set hold [format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  return [format "%s setup WNS %s, TNS %.3f ns; hold WNS %s, TNS %.3f ns" $corner $setup \
    [sta::total_negative_slack -corner $corner -max] $hold [sta::total_negative_slack -corner $corner -min]]
}

if {$::env(ECO_STEP) eq "extract"} {
  write_extracted eco_before
  exit
}

read_extracted eco_before
# The lock-up latches' zero slack lies inside any setup margin, and repair on their scan paths can gain nothing
set_false_path -setup -to [get_pins $::env(SCAN_LOCKUP_PREFIX)*/D]
set report [open $::env(LEVEL_DIR)/eco.rpt w]
foreach corner {slow fast} {
  puts $report "before: [slack_line $corner] (extracted)"
}

# Cells and pins as routed
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  dict set old_nets [$net getName] [lsort $pins]
}

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(ROUTE_MAX_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

# Clock sinks at the slow corner: register and SRAM clock pins, lock-up latches aside
proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" ||
        [get_property [get_cells -of_objects $pin] ref_name] eq $::env(SCAN_LOCKUP_CELL)} {
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival [sta::sta_to_db_pin $pin]]
  }
  return [lsort -real -index 1 $sinks]
}

proc skew_line {sinks} {
  lassign [lindex $sinks 0] early_pin early
  lassign [lindex $sinks end] late_pin late
  return [format "skew %.3f ns, %s at %.3f ns to %s at %.3f ns" [expr {$late - $early}] $early_pin $early \
    $late_pin $late]
}

# Late gated branches: a clock gate whose registers pass the window moves one tree buffer up, onto that buffer's
# input net. The gate's enable check loses the buffer's delay, which the setup repair below covers.
set sinks [clock_sinks]
puts $report "clock before: [skew_line $sinks] (extracted)"
set window_end [expr {[lindex $sinks 0 1] + $::env(ECO_SKEW_TARGET)}]
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set gates [dict create]
foreach sink $sinks {
  lassign $sink pin arrival iterm
  if {$arrival <= $window_end} {
    continue
  }
  while {$iterm ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      dict set gates [$inst getName] $inst
      break
    }
    set iterm [$inst findITerm A]
  }
}
dict for {name gate} $gates {
  set clock [$gate findITerm CLK]
  set buffer [[[$clock getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ni $tree_buffers} {
    continue
  }
  set upper [[$buffer findITerm A] getNet]
  if {[llength [$upper getITerms]] > $::env(CTS_MAX_FANOUT)} {
    continue
  }
  $clock disconnect
  $clock connect $upper
  puts $report "clock gate [string map {\\ {}} $name] moved above [$buffer getName]"
}
puts $report "clock after: [skew_line [clock_sinks]] (moved nets estimated)"

# Clock gate enables short of the margin: a buffer beside the enable's driver takes the wire to the gate. The
# enable gates are single-drive cells (o21ai_1 and the like), and the slow edge at GATE also lengthens the gate's
# own setup time.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm GATE]
  set slack [get_property [get_pins [$enable getName /]] slack_max]
  if {![string is double -strict $slack] || $slack >= $::env(ECO_SETUP_MARGIN)} {
    continue
  }
  set net [$enable getNet]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  insert_buffer -net [$net getName] -buffer_cell $::env(ECO_ENABLE_BUFFER) -buffer_name eco_enable \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts $report [format "clock gate %s: enable buffered at %.3f ns of setup slack" [string map {\\ {}} [$inst getName]] \
    $slack]
}

# Setup at the slow corner by sizing. The resizer's other moves rebuild a net's tree from global routes, which the
# routed database's guides don't give (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup" -repair_tns 100

# SRAM inputs near their slew limit with the diodes' wires: the driver goes up one size, ahead of hold repair. A
# buf_1 taken to buf_4 left its pin 0.003 ns of hold once routed, which the repair, on the changed net's estimate, read
# as 0.036 ns.
# repair_design would count the diodes as fanout, over the kit's limit of 8, and buffer the nets instead.
set upsized 0
set sized_up [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew < $::env(ECO_SRAM_SLEW)} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[dict exists $sized_up [$cell getName]] || ![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
        continue
      }
      dict set sized_up [$cell getName] 1
      foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
          replace_cell [$cell getName] $family$larger
          puts $report "SRAM input [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns: [$cell getName] $master to $family$larger"
          incr upsized
          break
        }
      }
    }
  }
}
puts $report "SRAM input drivers sized up $upsized"

# Hold at the fast corner on paths with setup to spare, then setup again
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup" -repair_tns 100

# Hold buffers in front of an SRAM pin leave its diode behind them
puts $report "SRAM diodes added after repair [macro_diodes $::env(ANTENNA_MACRO_REACH)]"
foreach corner {slow fast} {
  puts $report "after repair: [slack_line $corner] (extracted, changed nets estimated)"
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed [$inst getName]]} {
    continue
  }
  if {[dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Antenna diodes of the main routing sit closer than the padding, so the check is for overlaps only
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Wires off every net whose pins changed or moved
set nets [dict create]
set changed 0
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  if {![dict exists $old_nets [$net getName]] || [lsort $pins] ne [dict get $old_nets [$net getName]]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells added, resized or moved $changed, nets routed again [dict size $nets]"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/eco_congestion.rpt

# Fill, route, then diodes where the new wires break antenna rules, as in the main routing
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -verbose 1
  incr round
}
set drc [open $::env(LEVEL_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts $report "antenna rounds $round, nets over the antenna ratio [check_antennas], router violations $violations"
check_placement -verbose

# Extraction drops the router's patches from the wires it reads, so the database is written before it, and again
# only where the router has rebuilt the wires since
write_db $::env(LEVEL_DIR)/eco.odb
write_extracted eco_after
read_extracted eco_after
foreach corner {slow fast} {
  puts $report "after: [slack_line $corner] (extracted)"
}
puts $report "clock after: [skew_line [clock_sinks]] (extracted)"

# Nets that extraction leaves in pieces are routed again. The router can land a via inside another path's
# segment, which DRC, LVS and the router take for a joint but the extractor does not: u_rec_in/net5017 had two of
# its nine pins cut off from the driver, and sign-off's parasitics check failed on it. The timer cannot read a
# second extraction in this session, so the finish stage's extraction and sign-off judge the new routes.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set split {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set listing [expr {$partially ne ""}]
  } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne ""} {
      lappend split [sta::sta_to_db_net $net]
    }
  }
}
set split [lsort -unique $split]
foreach net $split {
  puts $report "split in extraction, routed again: [$net getName]"
  odb::dbWire_destroy [$net getWire]
}
if {[llength $split] > 0} {
  detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -verbose 1
  set drc [open $::env(LEVEL_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  puts $report "after routing the split nets: router violations $violations, nets over the antenna ratio [check_antennas]"
  write_db $::env(LEVEL_DIR)/eco.odb
}
close $report
