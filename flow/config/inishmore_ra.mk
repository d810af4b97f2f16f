DESIGN = inishmore_ra

# OpenROAD threads for this level's runs: results repeat only at the same count, so it stays pinned
THREADS = 8
PARTITION = ra_site
PARTITION_DIR = $(BUILD_ROOT)/$(PARTITION)

# Views: the placed partition's abstract and timing model
MACRO_LEFS = $(PARTITION_DIR)/views/$(PARTITION).lef
MACRO_LIBS_SLOW = $(PARTITION_DIR)/views/$(PARTITION)_slow.lib
MACRO_LIBS_TYP = $(PARTITION_DIR)/views/$(PARTITION)_typ.lib
MACRO_LIBS_FAST = $(PARTITION_DIR)/views/$(PARTITION)_fast.lib
# The partition's register clock latency at each corner, which its abstract stage writes beside the views
MACRO_CLOCK_SLOW = $(PARTITION_DIR)/views/$(PARTITION)_slow_clock.txt
MACRO_CLOCK_TYP = $(PARTITION_DIR)/views/$(PARTITION)_typ_clock.txt
MACRO_CLOCK_FAST = $(PARTITION_DIR)/views/$(PARTITION)_fast_clock.txt
MACRO_GDS = $(PARTITION_DIR)/final.gds

# Synthesis
SYNTH_KEEP_HIERARCHY = 1
SYNTH_KEEP_MODULES = ra_ingress ra_elastic ra_mbist ra_result
SYNTH_PARAMS =
SYNTH_BLACKBOXES = $(PARTITION)
SYNTH_ABC_SCRIPT = flow/abc.script
# The SRAM wrappers are among the RTL files, so their macros must be known even though only the partition uses them
SYNTH_MACRO_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)

# Floorplan
FLOOR_SCRIPT = flow/floorplan_top.py
FLOOR_CROSS = 50
FLOOR_MARGIN = 40
FLOOR_SITES = u_site0 u_site1 u_site2 u_site3
FLOOR_SITE_ORIENTS = R0 MX MY R180
# Rows are cut this far (um) above and below each partition. Cutting the row next to each long edge (1.0) took 2
# of the horizontal arm's 13 rows and raised global-route overflow from 193 to 628 and 1,160, and detailed routing
# stalled at 3,420 violations (run "inishmore_ra route 3"), so those rows stay
FLOOR_ROW_HALO_Y = 0
# The horizontal arm's 13 rows stand this far (um, one Metal3 track) clear of the partitions above and below, so
# that its outer Metal1 rails lie inside the arm instead of on the partitions' edges (49.98 um between them)
FLOOR_ARM_ROW_OFFSET = 0.42
# Rows are cut this far (um) beside each partition, six sites, so that the wells of the vertical arm's cells stand
# 3.84 um from the partition's
FLOOR_ROW_HALO_X = 2.88
PINS_WEST = clk fail_*
PINS_WEST_LAYERS = Metal3 Metal5
PINS_SOUTH = rst_n result_* scan_* test_mode
PINS_SOUTH_LAYERS = Metal4 Metal2
ROUTE_MIN_LAYER = Metal1
ROUTE_MAX_LAYER = TopMetal2

# Scan replacement
SCAN_ENABLE = scan_en
SCAN_EXCLUDE = u_reset_sync*

# Power grid
PDN_SCRIPT = flow/pdn_top.tcl
PDN_RING_WIDTH = 10
PDN_RING_SPACING = 5
PDN_STRIPE_WIDTH = 2.2
PDN_STRIPE_PITCH = 75.6
# The TopMetal1 pair, VSS then VDD, that runs up the vertical arm's centre line: this far apart (um)
PDN_ARM_STRAP_SPACING = 20
# Metal2 straps across the Metal1 rails. The TopMetal1 straps stop 2.7 um short of the partitions, so the outer rails
# of the horizontal arm get no via stack of their own and are fed through these from the next rails of their net
PDN_M2_WIDTH = 0.44
# Their pitch is half the TopMetal1 pitch; they stand this far (um) on from each VSS TopMetal1 strap's centre
PDN_M2_SHIFT = 12.2
# No strap comes within this distance (um) of a partition's Metal2 pin
PDN_M2_PIN_CLEARANCE = 1.0

# Placement
# Spread along the arms: at 0.70 the west arm overflowed in global routing (4,019 on the placement alone),
# at 0.50 and below it routed without overflow
PLACE_DENSITY = 0.45
PLACE_PAD = 1
PLACE_TIE_FANOUT = 8
# Two stretches of the horizontal arm take only part of their rows in global placement. The first 400 um of the west
# arm, where the fail pins enter, takes 30%: the port buffers, the fail inputs' hold cells and the ingress registers
# otherwise filled it to 59 to 77% after repair, and 1,441 of the 1,992 router markers after pass 3 of route 12 lay
# there. The 240 um west of the partitions' pin openings, where the elastic buffers of sites 0 and 1 sit, takes
# 35%: its rows came out at 71 to 76% after repair in routes 8, 12 and 13, and it held 391 of route 8's 670 markers
# after pass 3 and 1,145 of route 13's 1,441 after pass 7.
PLACE_PARTIAL_BLOCKAGES = 40 1228.5 440 1278.48 30; 1380 1228.5 1620 1278.48 35
# Regions of the elastic buffers (flow/place_top.tcl): 1,300 um of the horizontal arm on each side of the vertical
# arm, where sites 0 and 1 (west) and 2 and 3 (east) take their records
PLACE_REGIONS = elastic_west 511.52 1228.5 1811.52 1278.48 u_elastic0 u_elastic1; \
  elastic_east 1861.44 1228.5 3161.44 1278.48 u_elastic2 u_elastic3
PLACE_SCRIPT = flow/place_top.tcl
# The cross is long and narrow, so legalisation after the tree and repair may move cells far along an arm (um)
PLACE_MAX_DISPLACEMENT = 1000 200

# Clock trunk and H-tree
HTREE_CLOCK_PORT = clk
HTREE_BUFFER = sg13g2_buf_16
HTREE_TRUNK_STEP = 600
HTREE_LEVELS = 3
# Clock gate cells, and their gated output, which the tree splits by tap
HTREE_GATE_CELLS = sg13g2_slgcp_1 sg13g2_lgcp_1
HTREE_GATE_OUTPUT = GCLK
# The tree's nets keep to the top metals. Held to TopMetal1 and TopMetal2 alone, the trunk and the branches
# that share the west arm overflowed its dozen TopMetal2 tracks in global routing (335), so Metal5 joins them.
HTREE_MIN_LAYER = Metal5
HTREE_MAX_LAYER = TopMetal2
# Balancing delay at each local tap, longest cells first, to this tolerance at the slow corner (ns)
HTREE_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1
HTREE_BALANCE_TOLERANCE = 0.04

# Local trees below the taps; the kit's fanout limit of 8 binds the leaves
CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_8
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE = 100

# Port buffers, one at each port that switches
PORT_BUFFER = sg13g2_buf_4

# Timing repair after the tree, both corners, and again on the global routes. The buffer cap counts instances;
# the specification's 10% of cell area is checked in the stages' reports and in the flat check.
# The flow's own slew limit (ns) and longest unbuffered wire (um), well inside the kit's 2.5 ns
REPAIR_MAX_SLEW = 0.6
REPAIR_MAX_WIRE = 1000
# Setup reads about 0.6 ns worse at global route than on the placement estimate
REPAIR_SETUP_MARGIN = 0.3
REPAIR_GRT_SETUP_MARGIN = 0.1
# A hold margin of 0.25 ns before global routing met hold but cost 16.4% of the cell area; a small margin before
# it and the repair on the global routes cover the 0.2 ns that the routes take off
REPAIR_HOLD_MARGIN = 0.05
REPAIR_GRT_HOLD_MARGIN = 0.12
REPAIR_HOLD_BUFFER_PERCENT = 15

# Routing: antenna diodes at the partitions' pins
ANTENNA_CELL = sg13g2_antennanp
# Input-port gates within this distance (um) of their pin get no diode at global route
ANTENNA_PORT_REACH = 400
# Diode rounds after detailed routing, and the margin on the antenna ratio that repair aims below (%)
ANTENNA_ROUNDS = 2
ANTENNA_MARGIN = 10
# Gate pins (INSTANCE/PIN) that the strict antenna deck finds over the ratio of 200 in the routed top and the
# router's check passes: the ECO's third round puts a diode beside each. They name cells of this layout, so the list
# is read again from make check-antenna-inishmore_ra whenever the layout changes (run "inishmore_ra route 32":
# report_word1[8] at 202.4 from Metal4).
ANTENNA_ECO_PINS = u_result/result_data[8]_reg_D_sg13g2_nand2_1_Y_A_sg13g2_a22oi_1_Y/A1
# Detailed routing passes at most after each diode round
ANTENNA_ROUTE_END_ITERATION = $(ROUTE_END_ITERATION)
# The cross has few tracks for its crossings, so global routing keeps back no capacity
GRT_ADJUSTMENTS = Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0 TopMetal2 0
GRT_CONGESTION_ITERATIONS = 10
# No timing-critical nets lifted to the top layers, which the tree and the west arm's crossings need
GRT_CRITICAL_NETS_PERCENT = 0

# Time-outs (s) that fail a routing stage: a stage still running then has stalled, as route 7's and route 8's
# antenna stages did for hours in single-threaded passes of the router. Route 8 took 55 minutes in detailed routing
# and 79 in the ECO.
TIMEOUT_GRT = 2400
TIMEOUT_ROUTE = 5400
TIMEOUT_ECO = 5400
TIMEOUT_ANTENNA = 5400

# Fill and extraction
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Detailed routing passes at most; the router stops earlier once clean. Each pass over the congested arm takes
# minutes while the arm still overflows in global routing; 6 passes left 140 markers, still falling
ROUTE_END_ITERATION = 12
# Post-route ECO: the clock trim's cells for H-tree buffers, fastest first (delay cells last, for the short nets to
# the partitions' pins), the tap spread it leaves (ns, under the specification's 150 ps) and its steps at most; then
# the margins that the timing repair aims at on the extracted layout (ns)
# buf_1 between buf_2 and the delay cells: route 8's trim stopped at a tap spread of 0.191 ns with its earliest tap on
# a buf_2, whose next step, a delay cell, overshot the latest tap
ECO_TAP_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
ECO_TAP_TOLERANCE = 0.05
# The post-route trim's delay cells for the stage below an early subtree, fastest first (flow/clock_trim_eco.tcl).
# buf_8 lets the second round take back most of a stage that came out of routing later than the first round read
ECO_STAGE_CELLS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The tap spread (ns) that a new delay cell in a trim stage must gain in the second ECO round
ECO_STAGE_GAIN = 0.01
# The slowest edge (ns, slow corner) that a trimmed H-tree buffer may drive, if the tree's own worst is lower: the
# sign-off command's limit of 150 ps of clock-pin slew is at the typical corner, where the edges are about a quarter
# faster
ECO_TAP_MAX_SLEW = 0.16
ECO_TRIM_STEPS = 120
# Delay cells that the post-route balancing may add at the end of a branch's chain, once all its cells are the slowest
ECO_CHAIN_ADD_MAX = 3
# A gated clock net of at most this many registers that all arrive this much (ns) before the register target gets a
# delay cell. At 0.3, route 26's flat check missed the skew over all sinks by 3 ps at two u_elastic1 registers that
# came 0.263 ns before the target.
ECO_EARLY_MAX_FANOUT = 8
ECO_EARLY_MARGIN = 0.25
# Route 7's ECO read +0.103 ns after its sizing, the resized cells' nets estimated, and -0.053 ns once they were
# routed and extracted: the sizing aims this far (ns) above zero
ECO_SETUP_MARGIN = 0.2
# Release 1.0's flat check read fast hold 0.015 ns below the top's own sign-off (+0.007 against +0.022 ns), and the
# flat target is +0.020 ns
ECO_HOLD_MARGIN = 0.05
# The second ECO round takes out a hold delay cell whose path keeps this much hold slack (ns) without it: the ECO's
# hold margin and as much again for the joined net, which is read without its wire until it is routed
ECO_HOLD_KEEP = 0.1
# Liberty's default fanout limit, which a joined net must keep
ECO_HOLD_MAX_FANOUT = 8
# The global router's cell (um, GCELLGRID in its log), for the guides of the ECO's new nets
ECO_GCELL = 7.2
# Detailed routing passes at most in the ECO. Its passes also work on what the main routing left near the arm's
# centre, where each pass took 5 to 10 minutes on one hard region in route 5, so it stops after as many as that
ECO_ROUTE_END_ITERATION = 12
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_SLOW_FACTOR = 1.12
RCX_FAST_FACTOR = 0.88

# Views of the routed top, from its extracted parasitics
ABSTRACT_DB = final
ABSTRACT_AFTER = timing

# Pictures: the cross's centre, x0 y0 x1 y1 in um
IMAGE_CENTRE = 1686 1178 1986 1328
