# ra_site, memory BIST mode, which is functional traffic at the functional clock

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
# The reset tree runs from the registered copy of rst_n, not from the pin.
set_case_analysis 0 [get_ports test_mode]

# Port budgets
#
# Every partition input goes straight into a register and every output comes straight from one. The top
# drives the inputs from registers in the cross, or from the next site's output registers (link),
# whose clock taps arrive within 150 ps of ours. A path from one register to another across the boundary
# therefore has three parts: the inside of the launching block, the net in the cross, and the inside of the
# capturing block. We give each inside 3.0 ns, enough for clock-to-output or setup and a buffered wire
# across the partition, and leave the top 8.70 - 0.25 - 2 x 3.0 = 2.45 ns for its net in the cross. So the
# outside is 8.70 - 0.25 - 3.0 = 5.45 ns on every input and output.
#
# Hold: a top register launches 0.15 ns after the clock at the fast corner, and its tap may lead ours by
# 150 ps, so the pin alone guarantees nothing. The top's hold repair puts the delay on its nets in the
# cross and holds every net into a partition to at least 0.35 ns after our mean arrival, which covers the
# 0.32 ns that a link register needs. Outputs need nothing beyond the pin.
set inside 3.0
set outside [expr {$period - 0.25 - $inside}]

set inputs [get_ports {rst_n site_id[*] rec_valid rec_cfg rec_data[*] link_in_valid link_in_data[*] link_out_ready
  bist_en bist_port bist_op[*] bist_addr[*] bist_data}]
set outputs [get_ports {rec_ready link_in_ready link_out_valid link_out_data[*] bist_fail[*] idle}]

# The timing view for the top is written without a clock driver, since the top's tree drives clk and a
# driver here would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*]}]
set_load 0.010 $outputs
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max $outside $inputs
set_input_delay {*}$reference -min 0.35 $inputs
set_output_delay {*}$reference -max $outside $outputs
set_output_delay {*}$reference -min 0.0 $outputs

# Scan ports. Each chain ends in a lock-up latch at its scan_out pin that opens at the falling edge, so
# scan_out changes half a period after the clock: it gets 0.8 ns inside after that edge, for the latch's
# gate-to-output and the port buffer. A chain's first flop can lie across the partition from its scan_in pin,
# so scan_in gets 2.5 ns inside for that wire and the flop's setup. The top keeps
# PERIOD - 0.25 - (PERIOD / 2 + 0.8) - 2.5 ns for its net in the cross (0.80 ns at 8.70 ns, 16.45 ns in shift).
# Hold needs nothing beyond the pin: the latch holds its bit for the half period before the falling edge.
set scan_out_inside 0.8
set scan_in_inside 2.5
set_input_delay {*}$reference -max [expr {$period - 0.25 - $scan_in_inside}] [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0.35 [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max [expr {$period / 2 - 0.25 - $scan_out_inside}] [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0.0 [get_ports {scan_out[*]}]
