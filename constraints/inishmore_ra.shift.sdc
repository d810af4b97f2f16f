# inishmore_ra, scan shift mode

# Clock
set period 40.0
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

# Shift: every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset trees run from the rst_n pin, so that shifted data can't reset the chains.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# scan_in: half the shift period outside
set_input_delay {*}$reference -max [expr {$period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0.0 [get_ports {scan_in[*]}]
# scan_out comes from site 0's lock-up latch, which opens at the falling edge: the block keeps 3.0 ns after
# that edge (0.8 ns inside the site and its wire to the pin), and the outside the rest of the period.
set_output_delay {*}$reference -max [expr {$period / 2 - 0.25 - 3.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0.0 [get_ports {scan_out[*]}]

# Stream ports, idle in shift but still on timed paths: the same half period
set stream_inputs [get_ports {fail_valid fail_header fail_data[*] result_ready}]
set stream_outputs [get_ports {fail_ready result_valid result_data[*]}]
set_input_delay {*}$reference -max [expr {$period / 2}] $stream_inputs
set_input_delay {*}$reference -min 0.0 $stream_inputs
set_output_delay {*}$reference -max [expr {$period / 2}] $stream_outputs
set_output_delay {*}$reference -min 0.0 $stream_outputs

# Reset
# rst_n is asynchronous, and in test mode it drives every reset tree through the bypass mux. The bound
# covers the trees across the die, and no hold check applies.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset, see above.
set_false_path -hold -from [get_ports rst_n]
