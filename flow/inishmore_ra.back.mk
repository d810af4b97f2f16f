# Back end of the top, from the stitched placement on the partition's views to GDS
BACK_FROM ?= stitch
BACK_LIBS = $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_CLOCK_SLOW) $(MACRO_CLOCK_FAST)
BACK_SESSION = flow/session_top.tcl flow/rc.tcl $(SDC_FUNC) $(BACK_LIBS)
# The flow's constraints are the functional ones with scan_en left free, so that the top's scan paths and the
# hops between partitions get hold repair too; sign-off fixes scan_en in each mode
FLOW_SDC = $(LEVEL_DIR)/flow.sdc
EXTRACT_CORNERS = slow typ fast
TIMING_MODES = func mbist shift
TIMING_CORNERS = slow typ fast
SCAN_LOCKUP_PREFIX = scan_lockup_

.PHONY: cts repair grt congestion route antenna eco finish gds image timing views final

# Trunk, H-tree, local trees on the tap nets and their balancing delay
cts: $(BACK_FROM)
	@$(STAGE) cts "BACK_FROM ROUTE_MIN_LAYER ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD PLACE_MAX_DISPLACEMENT $(filter HTREE_% CTS_% ECO_TAP_% ECO_TRIM_%,$(.VARIABLES))" \
	  "$(LEVEL_DIR)/cts.odb" $(LEVEL_DIR)/$(BACK_FROM).odb flow/htree.tcl flow/clock_trim_top.tcl $(BACK_SESSION) \
	  -- sh -c 'sed "/set_case_analysis .*scan_en/d" $(SDC_FUNC) > $(FLOW_SDC) && $(OPENROAD) flow/htree.tcl'

repair: cts
	@$(STAGE) repair "ROUTE_MIN_LAYER ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD PLACE_MAX_DISPLACEMENT PORT_BUFFER HTREE_CLOCK_PORT $(filter HTREE_%LAYER REPAIR_%,$(.VARIABLES))" \
	  "$(LEVEL_DIR)/repair.odb $(LEVEL_DIR)/repair.rpt" $(LEVEL_DIR)/cts.odb flow/repair_top.tcl $(BACK_SESSION) \
	  -- $(OPENROAD) flow/repair_top.tcl
	@cat $(LEVEL_DIR)/repair.rpt

# Antenna diodes at the partitions' pins, then global route, whose overflow is printed
grt: repair
	@$(STAGE) grt "ROUTE_MIN_LAYER ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD PLACE_MAX_DISPLACEMENT ANTENNA_CELL ANTENNA_PORT_REACH GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_CRITICAL_NETS_PERCENT $(filter REPAIR_%,$(.VARIABLES)) \
	  $(filter HTREE_%LAYER,$(.VARIABLES))" "$(LEVEL_DIR)/grt.odb $(LEVEL_DIR)/grt.rpt $(LEVEL_DIR)/grt.guide" \
	  $(LEVEL_DIR)/repair.odb flow/groute_top.tcl $(BACK_SESSION) -- $(OPENROAD) flow/groute_top.tcl
	@cat $(LEVEL_DIR)/grt.rpt
	@sed -n '/Final congestion report/,/^Total/p' $(LEVEL_DIR)/grt.log

# Congestion map of the global route: the GUI's heat map of each layer, which needs a display, and a picture and
# table of the gcells over capacity by layer and area
congestion: grt
	@$(STAGE) congestion "GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_CRITICAL_NETS_PERCENT ECO_GCELL" \
	  "$(LEVEL_DIR)/congestion.png $(LEVEL_DIR)/congestion.txt" $(LEVEL_DIR)/grt.odb flow/congestion.tcl \
	  flow/congestion_map.py $(BACK_SESSION) -- sh -c 'xvfb-run -a openroad -gui -no_init -no_splash -threads $(THREADS) \
	  flow/congestion.tcl && python3 flow/congestion_map.py $(LEVEL_DIR)/congestion $(LEVEL_DIR)/congestion.png \
	  $(LEVEL_DIR)/congestion.txt'
	@cat $(LEVEL_DIR)/congestion.txt

route: grt
	@$(STAGE) route "FILL_CELLS ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_END_ITERATION" "$(LEVEL_DIR)/route.odb" $(LEVEL_DIR)/grt.odb \
	  $(LEVEL_DIR)/grt.guide flow/droute_top.tcl -- $(OPENROAD) flow/droute_top.tcl

# Timing ECO on the extracted layout: clock trim, resizing for setup, delay cells for hold, routing of what changed
eco: route
	@$(STAGE) eco "FILL_CELLS ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_END_ITERATION PLACE_MAX_DISPLACEMENT DONT_USE_CELLS \
	  $(filter ECO_% RCX_% GRT_% HTREE_% REPAIR_HOLD_%,$(.VARIABLES))" "$(LEVEL_DIR)/eco.odb $(LEVEL_DIR)/eco.rpt $(LEVEL_DIR)/eco.guide \
	  $(LEVEL_DIR)/route_slow.spef $(LEVEL_DIR)/route_fast.spef" \
	  $(LEVEL_DIR)/route.odb $(LEVEL_DIR)/grt.guide flow/eco_top.tcl flow/clock_trim_top.tcl flow/clock_trim_eco.tcl $(RCX_RULES) $(BACK_SESSION) \
	  -- sh -c 'ECO_STEP=extract $(OPENROAD) flow/eco_top.tcl && ECO_STEP=repair $(OPENROAD) flow/eco_top.tcl && \
	  ECO_STEP=route $(OPENROAD) flow/eco_top.tcl && ECO_ROUND=2 ECO_STEP=repair $(OPENROAD) flow/eco_top.tcl && \
	  ECO_ROUND=2 ECO_STEP=route $(OPENROAD) flow/eco_top.tcl'
	@cat $(LEVEL_DIR)/eco.rpt

# Diodes where the global route's jumpers and the ECO left antenna violations (the ECO's reroutes and smaller clock
# buffers broke the rule on 6 nets in run "inishmore_ra route 5"), and detailed routing of the changed nets; then a
# third ECO round for setup and hold on the result (flow/eco_top.tcl)
antenna: eco
	@$(STAGE) antenna "FILL_CELLS ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_END_ITERATION PLACE_MAX_DISPLACEMENT DONT_USE_CELLS \
	  $(filter ANTENNA_% ECO_% RCX_% GRT_% HTREE_% REPAIR_HOLD_%,$(.VARIABLES))" "$(LEVEL_DIR)/antenna.odb $(LEVEL_DIR)/antenna.rpt" \
	  $(LEVEL_DIR)/eco.odb $(LEVEL_DIR)/eco.guide flow/antenna_top.tcl flow/eco_top.tcl flow/clock_trim_top.tcl flow/clock_trim_eco.tcl \
	  $(RCX_RULES) $(BACK_SESSION) -- sh -c '$(OPENROAD) flow/antenna_top.tcl && ECO_ROUND=3 ECO_STEP=extract $(OPENROAD) flow/eco_top.tcl && \
	  ECO_ROUND=3 ECO_STEP=repair $(OPENROAD) flow/eco_top.tcl && ECO_ROUND=3 ECO_STEP=route $(OPENROAD) flow/eco_top.tcl'
	@cat $(LEVEL_DIR)/antenna.rpt

finish: antenna
	@$(STAGE) finish "FILL_CELLS" "$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v" \
	  $(LEVEL_DIR)/antenna.odb flow/final_top.tcl -- $(OPENROAD) flow/final_top.tcl

# Needs the partition's own GDS
gds: finish
	@$(STAGE) gds "MACRO_GDS" "$(LEVEL_DIR)/final.gds $(LEVEL_DIR)/final.png" $(LEVEL_DIR)/final.def flow/gds_top.py \
	  flow/image.py $(MACRO_GDS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- sh -c '$(PYTHON_EXE) flow/gds_top.py \
	  $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.gds && $(PYTHON_EXE) flow/image.py $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.png'

# Whole-die picture from the merged GDS, the partitions' contents included: the routing metals over the macros.
# A second picture shows the cross's centre with its cells.
image: gds
	@$(STAGE) image "IMAGE_CENTRE" "$(LEVEL_DIR)/die.png $(LEVEL_DIR)/centre.png" $(LEVEL_DIR)/final.gds flow/image_gds.py \
	  -- sh -c '$(PYTHON_EXE) flow/image_gds.py $(LEVEL_DIR)/final.gds $(LEVEL_DIR)/die.png && \
	  $(PYTHON_EXE) flow/image_gds.py $(LEVEL_DIR)/final.gds $(LEVEL_DIR)/centre.png $(IMAGE_CENTRE)'

# Extraction for every corner; tap arrivals and slack at each, one session a corner, then a timing summary for
# each mode and corner. The taps of the routed tree before the post-route trim come first, from the ECO's
# extraction of the routed database.
TIMING_SUMMARIES = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),final_summary_$(mode)_$(corner).txt))
timing: finish
	@$(STAGE) timing "EXTRACT_CORNERS TIMING_MODES TIMING_CORNERS SCAN_LOCKUP_CELL SCAN_LOCKUP_PREFIX $(filter RCX_% HTREE_%,$(.VARIABLES))" \
	  "$(LEVEL_DIR)/taps_route.rpt $(LEVEL_DIR)/taps.rpt $(LEVEL_DIR)/final_timing.rpt $(foreach corner,$(EXTRACT_CORNERS),$(LEVEL_DIR)/final_$(corner).spef) \
	  $(TIMING_SUMMARIES:%=$(LEVEL_DIR)/%)" $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route_slow.spef $(LEVEL_DIR)/route_fast.spef \
	  flow/extract_top.tcl flow/taps_top.tcl flow/final_timing.tcl $(RCX_RULES) \
	  $(foreach mode,$(TIMING_MODES),constraints/$(DESIGN).$(mode).sdc) $(BACK_LIBS) $(LIB_TYP) $(MACRO_LIBS_TYP) $(MACRO_CLOCK_TYP) \
	  -- sh -c 'rm -f $(LEVEL_DIR)/taps_route.rpt $(LEVEL_DIR)/taps.rpt \
	  $(LEVEL_DIR)/final_timing.rpt $(LEVEL_DIR)/route_timing.rpt && \
	  for corner in slow fast; do CORNER=$$corner TAPS_DB=$(LEVEL_DIR)/route.odb \
	  TAPS_SPEF=$(LEVEL_DIR)/route_$$corner.spef TAPS_REPORT=$(LEVEL_DIR)/taps_route.rpt \
	  TAPS_TIMING=$(LEVEL_DIR)/route_timing.rpt $(OPENROAD) flow/taps_top.tcl || exit 1; done && \
	  $(OPENROAD) flow/extract_top.tcl && \
	  for corner in $(TIMING_CORNERS); do CORNER=$$corner TAPS_DB=$(LEVEL_DIR)/final.odb \
	  TAPS_SPEF=$(LEVEL_DIR)/final_$$corner.spef TAPS_REPORT=$(LEVEL_DIR)/taps.rpt \
	  TAPS_TIMING=$(LEVEL_DIR)/final_timing.rpt $(OPENROAD) flow/taps_top.tcl || exit 1; done && \
	  for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) flow/final_timing.tcl || exit 1; done; done'
	@cat $(LEVEL_DIR)/taps_route.rpt $(LEVEL_DIR)/taps.rpt $(LEVEL_DIR)/final_timing.rpt
	@cd $(LEVEL_DIR) && grep -H . $(TIMING_SUMMARIES)

# Hand-off views beside the abstract and timing models: netlist, parasitics and constraints
views: abstract
	@mkdir -p $(VIEWS)
	@cp $(LEVEL_DIR)/final.v $(VIEWS)/$(DESIGN).v
	@for corner in $(EXTRACT_CORNERS); do cp $(LEVEL_DIR)/final_$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	@cp constraints/$(DESIGN).*.sdc $(VIEWS)/

# The congestion map needs a display and is a diagnostic: make inishmore_ra-congestion
final: gds image timing views
