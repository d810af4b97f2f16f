# inishmore_ra, memory BIST mode, which is functional traffic at the functional clock

# Clock
set period 8.70
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off while BIST runs, so the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset trees run from the synchronized reset, not from the pin.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Fail stream from the capture front end, across the die
set fail_inputs [get_ports {fail_valid fail_header fail_data[*]}]
set_input_delay {*}$reference -max 4.3 $fail_inputs
set_input_delay {*}$reference -min 0.0 $fail_inputs
set_output_delay {*}$reference -max 4.3 [get_ports fail_ready]
set_output_delay {*}$reference -min 0.0 [get_ports fail_ready]

# Result stream
set_input_delay {*}$reference -max 3.9 [get_ports result_ready]
set_input_delay {*}$reference -min 0.0 [get_ports result_ready]
set_output_delay {*}$reference -max 3.9 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$reference -min 0.0 [get_ports {result_valid result_data[*]}]

# scan_in, which ends on the first flops' scan inputs: half the period outside, as on the fail stream
set_input_delay {*}$reference -max [expr {$period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0.0 [get_ports {scan_in[*]}]
# scan_out comes from site 0's lock-up latch, which opens at the falling edge: the block keeps 3.0 ns after
# that edge (0.8 ns inside the site and its wire to the pin), and the outside the rest of the period.
set_output_delay {*}$reference -max [expr {$period / 2 - 0.25 - 3.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous. It clears the synchronizer at once and two flops take its release, so only its
# wire to the synchronizer is bounded and no hold check applies.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset, see above.
set_false_path -hold -from [get_ports rst_n]
