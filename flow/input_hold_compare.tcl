# Diagnostic, not a stage: the hold path from one input port of the routed top, with the parasitics that SPEF names,
# read either in the flow's order (ORDER=spef_first: flow/final_timing.tcl reads the SPEF, then the constraints) or
# in sign-off's (ORDER=sdc_first: its timing sessions read the constraints, then the SPEF). The constraints choose
# the input delays' reference register (at_mean_arrival) from the arrivals that the session has when they are read.
#   LEVEL_DIR=build/inishmore_ra CORNER=fast MODE=func PORT='fail_data[1]' SPEF=... ORDER=... OUT=... \
#     LIB_FAST=... MACRO_LIBS_FAST=... openroad -no_init -no_splash -exit flow/input_hold_compare.tcl
# LIB_FAST (LIB_SLOW, LIB_TYP) may name the kit's Liberty, as the flow reads it, or the flow platform's copy, as
# sign-off reads it.
# It prints the register that at_mean_arrival chose as the input delays' reference pin, the mean clock arrival over
# the top's registers, the reference pin's and the capture pin's clock arrivals, and the full path with its clock.
set mode $::env(MODE)
set corner $::env(CORNER)
set suffix [string toupper $corner]
read_db $::env(LEVEL_DIR)/final.odb
read_liberty $::env(LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
set ::clock_tree_built 1
if {$::env(ORDER) eq "spef_first"} {
  read_spef $::env(SPEF)
  read_sdc constraints/inishmore_ra.$mode.sdc
} elseif {$::env(ORDER) eq "sdc_first"} {
  read_sdc constraints/inishmore_ra.$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  error "ORDER must be spef_first or sdc_first"
}

set out [open $::env(OUT) w]
puts $out "parasitics: $::env(SPEF), read [expr {$::env(ORDER) eq "spef_first" ? "before" : "after"}] the constraints"
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  puts $out "reference pin ($key): rise arrival min [format %.4f [get_property $pin arrival_min_rise]],\
max [format %.4f [get_property $pin arrival_max_rise]] ns"
}
puts $out "mean clock arrival over the top's registers: [format %.4f [mean_clock_arrival clk]] ns"
close $out
# PORT names the input port whose hold path is read; TO (a pin) and DELAY (max or min) read another path instead
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "min"}]
if {[info exists ::env(TO)]} {
  set ends [list -to [get_pins $::env(TO)]]
} else {
  set ends [list -from [get_ports $::env(PORT)]]
}
report_checks -path_delay $delay {*}$ends -format full_clock_expanded -fields {slew cap input_pins} -digits 4 \
  >> $::env(OUT)
report_checks -path_delay $delay {*}$ends -group_path_count 4 -endpoint_path_count 1 -format end -digits 4 \
  >> $::env(OUT)
