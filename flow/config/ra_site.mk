DESIGN = ra_site

# OpenROAD threads for this level's runs
THREADS = 6

# Views
MACRO_LEFS = $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
MACRO_LIBS_SLOW = $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
MACRO_LIBS_TYP = $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
MACRO_LIBS_FAST = $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

# Synthesis
SYNTH_KEEP_HIERARCHY = 1
SYNTH_KEEP_MODULES = ra_rec_in ra_must_repair ra_line_count ra_level_map ra_fail_list ra_alloc ra_signature
SYNTH_PARAMS =
SYNTH_BLACKBOXES =
SYNTH_ABC_SCRIPT = flow/abc.script
SYNTH_MACRO_LIBS = $(MACRO_LIBS_SLOW)

# Floorplan
FLOOR_SCRIPT = flow/floorplan.py
FLOOR_UTILIZATION = 52
FLOOR_ASPECT = 1.5
# Buffers and ties that placement adds, in percent of the cell area
# Cell area added after synthesis and scan (buffers, clock tree, repair), and after placement alone, as the
# routed partition of the first full pass measured them (449,000 um2 synthesized with scan, 481,000 placed,
# 528,000 final)
FLOOR_FINAL_GROWTH = 17
FLOOR_TREE_GROWTH = 10
FLOOR_CORE_MARGIN_X = 0.96
FLOOR_CORE_MARGIN_Y = 3.78
FLOOR_OPENING = 200
FLOOR_MACRO_HALO = 15
FLOOR_SOUTH_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
FLOOR_NORTH_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOOR_SOUTH_ORIENT = MX
FLOOR_NORTH_ORIENT = R0
PINS_EAST = link_in_* link_out_* scan_in* scan_out*
PINS_NORTH = *
PINS_NORTH_LAYERS = Metal4 Metal2
# Metal3 alone: with every other pin on Metal5, the top's global router took each Metal5 link net up to
# TopMetal1 for its run along the vertical arm (all 25 of them, against none of the Metal3 ones), which overflowed
# the arm's few TopMetal1 tracks (TopMetal1 overflow 1,025 in run "inishmore_ra route 9")
PINS_EAST_LAYERS = Metal3
ROUTE_MIN_LAYER = Metal1
ROUTE_MAX_LAYER = Metal5

# Scan replacement
SCAN_ENABLE = scan_en
SCAN_EXCLUDE = reset_register*

# Power grid
PDN_SCRIPT = flow/pdn.tcl
PDN_PIN_LAYER = TopMetal1
PDN_STRAP_LAYER = Metal5
PDN_TOP_WIDTH = 2.2
PDN_TOP_PITCH = 75.6
PDN_STRAP_WIDTH = 1.6
PDN_STRAP_PITCH = 20.16

# Placement
PLACE_DENSITY = 0.55
PLACE_PAD = 1
PLACE_TIE_FANOUT = 8

# Back end
CLOCK_PORT = clk
ROUTE_SIGNAL_MIN_LAYER = Metal2
ROUTE_CLOCK_MIN_LAYER = Metal2

# Ports: a buffer between each switching pin and its register
PORT_BUFFER = sg13g2_buf_2

# Clock tree. The kit's fanout limit of 8 binds the leaves, and the root needs buffers along its run.
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE = 100
CTS_MAX_FANOUT = 8
# SRAM clock pins lead their registers by about 0.30 ns, which cuts their input hold padding and helps the
# read path. Placement estimates read their long clock wires about 0.1 ns slower than extraction, so we aim
# at 0.20 ns.
CTS_MACRO_LEAD = 0.20
CTS_MACRO_REACH = 400

# Timing repair, at the slow and fast corners together
# Setup margin over the routed estimate: the gating checks of the allocator's queue gates came out of
# extraction up to 0.35 ns worse than estimated
REPAIR_SETUP_MARGIN = 0.30
# Hold margin over the routed estimate: extraction took 0.11 ns off the SRAM data inputs at the fast corner
REPAIR_HOLD_MARGIN = 0.15
REPAIR_HOLD_BUFFER_PERCENT = 15
# Slew and capacitance kept this far (percent) inside the limits, for the difference to extraction
REPAIR_SLEW_MARGIN = 25
REPAIR_CAP_MARGIN = 15

# Global routing: less capacity on the crowded lower layers, which shortens detailed routing
GRT_ADJUST_METAL2 = 0.65
GRT_ADJUST_METAL3 = 0.5
GRT_ADJUST_UPPER = 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 10
# An SRAM diode counts as beside its pin or gate within this distance (um). The legalizer puts a pin's diode outside
# the 15 um halo, up to 65 um from the pin where the pins crowd.
ANTENNA_MACRO_REACH = 70
# Rounds of diodes and rerouting after detailed routing
ANTENNA_ROUTE_ROUNDS = 3

# Time-outs (s) that fail a routing stage. The signed-off partition took about 4 and 16 minutes, and one with its
# link pins on Metal3 6 and 27.
TIMEOUT_GRT = 1800
TIMEOUT_ROUTE = 3600
# The ECO reroutes little, but each detailed routing and antenna round still walks the whole partition
TIMEOUT_ECO = 3600

# Detailed routing and fill; decap cells at fill break Metal1 spacing
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Post-route ECO, on the extracted layout. The flow times with the kit's Liberty (revision 0.1.4), whose slow cells
# are about 2% slower than those of the copy that sign-off reads (0.1.3): queue gate 5's enable read -0.258 ns
# here and -0.0695 ns at sign-off on the same parasitics (run "ra_site sign-off 6"). Setup aims this far (ns)
# above zero on the flow's reading, since the rerouted nets can take some of it back (0.15 ns in a trial that
# also swapped pins).
ECO_SETUP_MARGIN = 0.20
# Buffer between a clock gate's enable and its driver, where the enable misses the margin
ECO_ENABLE_BUFFER = sg13g2_buf_4
# The kit's fast cells are faster too, and the flow read hold 0.056 ns below sign-off on the SRAM inputs, so
# a small margin (ns) is enough
ECO_HOLD_MARGIN = 0.03
# SRAM input slew (ns, slow corner) above which the ECO sizes the driver up: 90% of the pins' 0.595 ns limit
ECO_SRAM_SLEW = 0.535
# Clock gates whose registers arrive later than this (ns) after the earliest register or SRAM clock pin move one
# tree buffer up. The partition's share of the skew is 0.50 ns, and the rerouted clock nets may take a little.
ECO_SKEW_TARGET = 0.46

# GDS from the kit's cell and macro layouts
KLAYOUT_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

# Views for the top from the routed partition and its extracted parasitics
ABSTRACT_DB = final
ABSTRACT_AFTER = finish
