# Back end of the partition, from the stitched placement to GDS and the views for the top
FLOW_SDC = $(LEVEL_DIR)/flow.sdc
TIMING_MODES = func mbist shift
TIMING_CORNERS = slow typ fast
EXTRACT_SLOW_FACTOR = 1.12
EXTRACT_FAST_FACTOR = 0.88
SCAN_LOCKUP_PREFIX = scan_lockup_

.PHONY: cts grt route eco finish gds image timing views final

# The flow's constraints are the functional ones with scan_en left free, so that the shift hops get hold
# repair too; sign-off then fixes scan_en in each mode
cts: stitch
	@$(STAGE) cts "$(filter CTS_% REPAIR_%,$(.VARIABLES)) PORT_BUFFER CLOCK_PORT ROUTE_SIGNAL_MIN_LAYER ROUTE_CLOCK_MIN_LAYER \
	  ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD" "$(LEVEL_DIR)/cts.odb" $(LEVEL_DIR)/stitch.odb flow/cts.tcl \
	  flow/back_setup.tcl flow/clock_tune.tcl flow/rc.tcl $(SDC_FUNC) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) \
	  -- sh -c 'sed "/set_case_analysis .*scan_en/d" $(SDC_FUNC) > $(FLOW_SDC) && $(OPENROAD) flow/cts.tcl'

grt: cts
	@$(STAGE) grt "$(filter-out ANTENNA_ROUTE_END_ITERATION,$(filter GRT_% REPAIR_% ANTENNA_%,$(.VARIABLES))) ROUTE_SIGNAL_MIN_LAYER ROUTE_CLOCK_MIN_LAYER \
	  ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD" "$(LEVEL_DIR)/grt.odb" $(LEVEL_DIR)/cts.odb flow/groute.tcl flow/macro_diodes.tcl \
	  flow/back_setup.tcl flow/rc.tcl $(FLOW_SDC) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) \
	  -- $(OPENROAD) flow/groute.tcl

route: grt
	@$(STAGE) route "FILL_CELLS $(filter-out ANTENNA_ROUTE_END_ITERATION,$(filter ANTENNA_%,$(.VARIABLES))) ROUTE_SIGNAL_MIN_LAYER ROUTE_CLOCK_MIN_LAYER ROUTE_MAX_LAYER" "$(LEVEL_DIR)/route.odb" $(LEVEL_DIR)/grt.odb \
	  flow/droute.tcl -- $(OPENROAD) flow/droute.tcl

# Timing repair on the extracted layout, and incremental routing of what it changed
eco: route
	@$(STAGE) eco "FILL_CELLS EXTRACT_RULES EXTRACT_SLOW_FACTOR EXTRACT_FAST_FACTOR SCAN_LOCKUP_PREFIX $(filter ECO_% GRT_ADJUST_% \
	  REPAIR_HOLD_BUFFER_PERCENT CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_FANOUT SCAN_LOCKUP_CELL,$(.VARIABLES)) $(filter-out ANTENNA_ROUTE_END_ITERATION,$(filter ANTENNA_%,$(.VARIABLES))) \
	  ROUTE_SIGNAL_MIN_LAYER ROUTE_CLOCK_MIN_LAYER ROUTE_MAX_LAYER DONT_USE_CELLS PLACE_PAD" \
	  "$(LEVEL_DIR)/eco.odb $(LEVEL_DIR)/eco.rpt" $(LEVEL_DIR)/route.odb flow/eco.tcl flow/macro_diodes.tcl flow/back_setup.tcl flow/rc.tcl \
	  $(FLOW_SDC) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(EXTRACT_RULES) \
	  -- sh -c 'ECO_STEP=extract $(OPENROAD) flow/eco.tcl && ECO_STEP=repair $(OPENROAD) flow/eco.tcl'
	@cat $(LEVEL_DIR)/eco.rpt

finish: eco
	@$(STAGE) finish "FILL_CELLS EXTRACT_RULES EXTRACT_SLOW_FACTOR EXTRACT_FAST_FACTOR" \
	  "$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v $(foreach corner,$(TIMING_CORNERS),$(LEVEL_DIR)/final_$(corner).spef)" \
	  $(LEVEL_DIR)/eco.odb flow/finish.tcl $(EXTRACT_RULES) -- $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds "KLAYOUT_MAP CELL_GDS MACRO_GDS" "$(LEVEL_DIR)/final.gds" $(LEVEL_DIR)/final.def flow/gds.py \
	  $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  -- $(PYTHON_EXE) flow/gds.py $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.gds

# Layout picture: the routing metals over the macros
image: gds
	@$(STAGE) image "" "$(LEVEL_DIR)/final.png" $(LEVEL_DIR)/final.gds flow/image_gds.py \
	  -- $(PYTHON_EXE) flow/image_gds.py $(LEVEL_DIR)/final.gds $(LEVEL_DIR)/final.png

# One session for each mode and corner, with that corner's parasitics
timing: finish
	@$(STAGE) timing "TIMING_MODES TIMING_CORNERS SCAN_LOCKUP_CELL SCAN_LOCKUP_PREFIX" \
	  "$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(LEVEL_DIR)/final_summary_$(mode)_$(corner).txt))" \
	  $(LEVEL_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(LEVEL_DIR)/final_$(corner).spef) flow/final_timing.tcl \
	  $(foreach mode,$(TIMING_MODES),constraints/$(DESIGN).$(mode).sdc) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) \
	  $(MACRO_LIBS_SLOW) $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) -- sh -c 'for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do MODE=$$mode CORNER=$$corner $(OPENROAD) flow/final_timing.tcl || exit 1; \
	  done; done'
	@cd $(LEVEL_DIR) && grep -H . $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),final_summary_$(mode)_$(corner).txt))

# Hand-off views beside the abstract and timing models: netlist, parasitics and constraints
VIEW_COPIES = $(VIEWS)/$(DESIGN).v $(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(TIMING_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)
views: abstract
	@$(STAGE) views "TIMING_CORNERS" "$(VIEW_COPIES)" $(LEVEL_DIR)/final.v \
	  $(foreach corner,$(TIMING_CORNERS),$(LEVEL_DIR)/final_$(corner).spef) $(wildcard constraints/$(DESIGN).*.sdc) \
	  -- sh -c 'cp $(LEVEL_DIR)/final.v $(VIEWS)/$(DESIGN).v && \
	  for corner in $(TIMING_CORNERS); do cp $(LEVEL_DIR)/final_$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done && \
	  cp constraints/$(DESIGN).*.sdc $(VIEWS)/'

final: gds image timing views
