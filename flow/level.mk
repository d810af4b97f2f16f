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
.PHONY: synth floorplan scan pdn place report check abstract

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
	  "$(LEVEL_DIR)/place.odb" $(LEVEL_DIR)/pdn.odb flow/place.tcl flow/rc.tcl $(SDC_FUNC) $(LIB_SLOW) \
	  $(MACRO_LIBS_SLOW) -- $(OPENROAD) flow/place.tcl

report: place
	@$(STAGE) report "ROUTE_MIN_LAYER ROUTE_MAX_LAYER" "$(LEVEL_DIR)/place_timing.rpt $(LEVEL_DIR)/place.png" \
	  $(LEVEL_DIR)/place.odb flow/report.tcl flow/image.py flow/rc.tcl $(SDC_FUNC) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
	  -- sh -c '$(OPENROAD) flow/report.tcl && $(PYTHON_EXE) flow/image.py $(LEVEL_DIR)/place.def $(LEVEL_DIR)/place.png'
	@cat $(LEVEL_DIR)/place_summary.txt

check: place
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(LEVEL) $(LEVEL_DIR)/place.odb flow/config/platform.mk \
	  $(or $(CHECK_SETTINGS),flow/config/$(LEVEL).mk)

# One session per corner, so that no view takes another corner's delays
VIEWS = $(LEVEL_DIR)/views
abstract: report
	@$(STAGE) abstract "" "$(VIEWS)/$(DESIGN).lef $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN)_$(corner).lib)" \
	  $(LEVEL_DIR)/place.odb flow/abstract.tcl $(SDC_FUNC) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(MACRO_LIBS_SLOW) \
	  $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) -- sh -c 'mkdir -p $(VIEWS) && \
	  CORNER=slow $(OPENROAD) flow/abstract.tcl && CORNER=typ $(OPENROAD) flow/abstract.tcl && \
	  CORNER=fast $(OPENROAD) flow/abstract.tcl'

