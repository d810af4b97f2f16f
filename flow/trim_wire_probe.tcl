# Diagnostic, not a stage: what the timer reads on a routed top's tap net once the trim has moved its pins. On the
# route database and its extracted parasitics it prints the net's capacitance and the arrivals on the way to the tap
# as extracted, after a buffer below the tap (release 1.1's trim), after the same edit undone, and with a delay cell
# in front of the tap's buffer on its input net (the trim since route 25), one session for each edit (PROBE_EDIT
# below or front).
#   make -f flow/level.mk LEVEL=inishmore_ra BUILD_ROOT=... --eval 'probe: ; $(OPENROAD) flow/trim_wire_probe.tcl' \
#     probe TAP_BUFFER=clk_htree_east10 PROBE_EDIT=below
set ::stage_input route
source flow/session_top.tcl
clock_tree_built
read_spef -corner slow $::env(LEVEL_DIR)/route_slow.spef
read_spef -corner fast $::env(LEVEL_DIR)/route_fast.spef

set name $::env(TAP_BUFFER)
set block [ord::get_db_block]
set inst [$block findInst $name]
set output [$inst findITerm X]
set tap_net [$output getNet]
set input_net [[$inst findITerm A] getNet]
set tap_load ""
foreach iterm [$tap_net getITerms] {
  if {$iterm ne $output && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
    set tap_load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    break
  }
}

proc show {label pins nets} {
  puts "== $label"
  foreach pin $pins {
    if {[llength [get_pins -quiet $pin]]} {
      puts [format "  %-32s arrival %.3f ns, slew %.3f ns (slow)" $pin [get_property [get_pins $pin] arrival_max_rise] \
        [get_property [get_pins $pin] slew_max]]
    }
  }
  foreach net $nets {
    set sta_net [get_nets $net]
    puts [format "  net %-28s wire %.4f pF, pins %.4f pF (slow)" $net \
      [sta::capacitance_sta_ui [$sta_net wire_capacitance [sta::find_scene slow] max]] \
      [sta::capacitance_sta_ui [$sta_net pin_capacitance [sta::find_scene slow] max]]]
  }
}
set pins [list $name/A $name/X ${name}_below/X ${name}_delay/A ${name}_delay/X $tap_load]
show "extracted" $pins [list [$tap_net getName] [$input_net getName]]

if {$::env(PROBE_EDIT) eq "below"} {
  # Buffer below the tap, as release 1.1's trim placed it
  set below [odb::dbInst_create $block [$inst getMaster] ${name}_below]
  set feed [odb::dbNet_create $block ${name}_below_clk]
  $output disconnect
  $output connect $feed
  [$below findITerm A] connect $feed
  [$below findITerm X] connect $tap_net
  $below setLocation {*}[$inst getLocation]
  $below setPlacementStatus PLACED
  show "buffer below the tap, same master, same place" $pins [list [$tap_net getName]]

  # The same edit undone
  [$below findITerm X] disconnect
  [$below findITerm A] disconnect
  $output disconnect
  $output connect $tap_net
  odb::dbInst_destroy $below
  odb::dbNet_destroy $feed
  show "edit undone, the same pins as extracted" $pins [list [$tap_net getName]]
} else {
  # Delay cell in front of the tap's buffer, on its input net
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_delay]
  set front [odb::dbNet_create $block ${name}_delay_clk]
  set input [$inst findITerm A]
  $input disconnect
  [$delay findITerm A] connect $input_net
  [$delay findITerm X] connect $front
  $input connect $front
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  show "sg13g2_buf_1 in front of the tap's buffer" $pins [list [$input_net getName]]
}
