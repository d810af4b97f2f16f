# Stages of one level, run from the repository root: make -f flow/level.mk LEVEL=ra_site place
include flow/config/platform.mk
include flow/config/$(LEVEL).mk

BUILD_ROOT ?= build
PYTHON_EXE ?= python3
RTL_DIR ?= rtl
LEVEL_DIR = $(BUILD_ROOT)/$(LEVEL)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FUNC = constraints/$(LEVEL).func.sdc
STAGE = flow/stage.sh $(LEVEL_DIR)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit

.EXPORT_ALL_VARIABLES:
.PHONY: synth floorplan scan pdn place stitch report check abstract

synth:
	@$(STAGE) synth "DESIGN SYNTH_KEEP_HIERARCHY SYNTH_KEEP_MODULES SYNTH_PARAMS SYNTH_BLACKBOXES SYNTH_ABC_SCRIPT \
	  DONT_USE_CELLS TIEHI_CELL TIELO_CELL BUF_CELL" "$(LEVEL_DIR)/synth.v" \
	  $(RTL_FILES) flow/synth.tcl flow/abc.script $(LIB_SLOW) $(SYNTH_MACRO_LIBS) -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan "DESIGN SITE TRACKS_X_PITCH TRACKS_Y_PITCH SCAN_EXCLUDE $(filter FLOOR_% PINS_%,$(.VARIABLES))" \
	  "$(LEVEL_DIR)/floorplan.odb" $(LEVEL_DIR)/synth.v $(FLOOR_SCRIPT) flow/odb_util.py $(TECH_LEF) $(CELL_LEF) \
	  $(MACRO_LEFS) -- $(OPENROAD_PYTHON) $(FLOOR_SCRIPT)

scan: floorplan
	@$(STAGE) scan "SCAN_ENABLE SCAN_EXCLUDE" "$(LEVEL_DIR)/scan.odb" \
	  $(LEVEL_DIR)/floorplan.odb flow/scan_replace.py flow/odb_util.py -- $(OPENROAD_PYTHON) flow/scan_replace.py

pdn: scan
	@$(STAGE) pdn "SRAMS PARTITION FLOOR_MACRO_HALO $(filter PDN_%,$(.VARIABLES))" "$(LEVEL_DIR)/pdn.odb" \
	  $(LEVEL_DIR)/scan.odb $(PDN_SCRIPT) -- $(OPENROAD) $(PDN_SCRIPT)

place: pdn
	@$(STAGE) place "DONT_USE_CELLS ROUTE_MIN_LAYER ROUTE_MAX_LAYER TIEHI_CELL TIELO_CELL $(filter PLACE_%,$(.VARIABLES))" \
	  "$(LEVEL_DIR)/place.odb" $(LEVEL_DIR)/pdn.odb $(or $(PLACE_SCRIPT),flow/place.tcl) flow/rc.tcl $(SDC_FUNC) $(LIB_SLOW) \
	  $(MACRO_LIBS_SLOW) -- $(OPENROAD) $(or $(PLACE_SCRIPT),flow/place.tcl)

# Chains by placement, after the flops have found their places
stitch: place
	@$(STAGE) stitch "SCAN_ENABLE SCAN_EXCLUDE SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_LOCKUP_CELL SCAN_CLOCK_PORT SCAN_BAND TIEHI_CELL \
	  TIELO_CELL PLACE_PAD" "$(LEVEL_DIR)/stitch.odb $(LEVEL_DIR)/scan_chains.txt" $(LEVEL_DIR)/place.odb \
	  flow/scan_stitch.py flow/odb_util.py -- $(OPENROAD_PYTHON) flow/scan_stitch.py

report: place
	@$(STAGE) report "ROUTE_MIN_LAYER ROUTE_MAX_LAYER" "$(LEVEL_DIR)/place_timing.rpt $(LEVEL_DIR)/place.png" \
	  $(LEVEL_DIR)/place.odb flow/report.tcl flow/image.py flow/rc.tcl $(SDC_FUNC) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
	  -- sh -c '$(OPENROAD) flow/report.tcl && $(PYTHON_EXE) flow/image.py $(LEVEL_DIR)/place.def $(LEVEL_DIR)/place.png'
	@cat $(LEVEL_DIR)/place_summary.txt

# On the stitched placement, whose chains are traced against the stage's chain list
check: stitch
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(LEVEL) $(LEVEL_DIR)/stitch.odb flow/config/platform.mk \
	  $(or $(CHECK_SETTINGS),flow/config/$(LEVEL).mk) --chains $(LEVEL_DIR)/scan_chains.txt

# One session per corner, so that no view takes another corner's delays. A level with a back end sets
# ABSTRACT_DB = final and ABSTRACT_AFTER to its last stage, so that the views come from the routed layout.
VIEWS = $(LEVEL_DIR)/views
ABSTRACT_DB ?= place
ABSTRACT_AFTER ?= report
ABSTRACT_INPUTS = $(LEVEL_DIR)/$(ABSTRACT_DB).odb $(if $(filter place,$(ABSTRACT_DB)),,$(foreach corner,slow typ fast,\
  $(LEVEL_DIR)/$(ABSTRACT_DB)_$(corner).spef))
abstract: $(ABSTRACT_AFTER)
	@$(STAGE) abstract "ABSTRACT_DB" "$(VIEWS)/$(DESIGN).lef $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN)_$(corner).lib \
	  $(VIEWS)/$(DESIGN)_$(corner)_clock.txt)" \
	  $(ABSTRACT_INPUTS) flow/abstract.tcl $(SDC_FUNC) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(MACRO_LIBS_SLOW) \
	  $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) -- sh -c 'mkdir -p $(VIEWS) && \
	  sed "/set_driving_cell/d" $(SDC_FUNC) > $(LEVEL_DIR)/view.sdc && \
	  CORNER=slow $(OPENROAD) flow/abstract.tcl && CORNER=typ $(OPENROAD) flow/abstract.tcl && \
	  CORNER=fast $(OPENROAD) flow/abstract.tcl'

# Clock tree, routing, GDS and views of each level
-include flow/$(LEVEL).back.mk
