# Clock tree of a partition, macro clock pins ahead of their registers, then setup repair at both corners
read_db $::env(LEVEL_DIR)/stitch.odb
set ::clock_tree_built 0
source flow/back_setup.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers. Take their
# clock pins off the net now and hang them on the register tree afterwards, at a chosen lead. The lock-up
# latches are ordinary sinks of the tree.
set late_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend late_pins [list $iterm $::env(CTS_MACRO_LEAD)]
        $iterm disconnect
      }
    }
  }
}
puts "clock pins taken off the tree: [llength $late_pins]"

# A buffer at every switching port, between the pin and its register
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Tree, within the kit's fanout limit of 8 at the leaves and buffered along the root
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets -dont_use_dummy_load
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

# Port budgets count from the registers' mean arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
set mean [mean_clock_arrival clk slow]
puts [format "register mean arrival %.3f ns at the slow corner" $mean]

source flow/clock_tune.tcl
hang_late_pins $late_pins $mean
estimate_parasitics -placement
report_late_pins $late_pins $mean

# Setup at both corners. Hold waits for routed parasitics: padding placed on estimates landed on paths that
# later needed their setup time.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone"
remove_rebuffer_chains
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
write_db $::env(LEVEL_DIR)/cts.odb
