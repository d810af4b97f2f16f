# The project's own checks beside sign-off, from the repository root: make -f checks/checks.mk checks, or
# make checks where the root Makefile includes this file. Each check-NAME-bad target passes when its bad input fails.
CHECKS_OUT = $(or $(BUILD_ROOT),build)/checks
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SIGNOFF = $(or $(BUILD_ROOT),build)/signoff

.PHONY: checks checks-bad-inputs
checks: check-xprop check-scan check-flat-timing check-ir check-em check-floorplan-targets check-spef-corners \
  check-antenna
checks-bad-inputs: check-xprop-bad check-scan-bad check-flat-timing-bad check-ir-bad check-em-bad check-floorplan-targets-bad \
  check-spef-corners-bad check-antenna-bad

# Four-state simulation of the top RTL in Icarus
XPROP_RTL = $(sort $(wildcard rtl/*.sv))
XPROP_FILES = $(wildcard tb/models/*.v) checks/xprop_tb.sv
XPROP_BAD = tests/cases/xprop_ingress_lock_no_reset.patch

.PHONY: check-xprop check-xprop-bad
check-xprop:
	@mkdir -p $(CHECKS_OUT)/xprop
	iverilog -g2012 -gsupported-assertions -s xprop_tb -o $(CHECKS_OUT)/xprop/rtl.vvp \
	  $(XPROP_FILES) $(XPROP_RTL) > $(CHECKS_OUT)/xprop/compile.log 2>&1
	vvp -n $(CHECKS_OUT)/xprop/rtl.vvp +report=$(CHECKS_OUT)/xprop.txt > $(CHECKS_OUT)/xprop/run.log 2>&1 \
	  || { cat $(CHECKS_OUT)/xprop.txt; exit 1; }
	@cat $(CHECKS_OUT)/xprop.txt

# The same bench on a copy of the ingress without the reset of its lock register: fail_ready must be caught
check-xprop-bad:
	@mkdir -p $(CHECKS_OUT)/xprop_bad
	patch -s -o - rtl/ra_ingress.sv $(XPROP_BAD) > $(CHECKS_OUT)/xprop_bad/ra_ingress.sv
	iverilog -g2012 -gsupported-assertions -s xprop_tb -o $(CHECKS_OUT)/xprop_bad/rtl.vvp \
	  $(XPROP_FILES) $(filter-out %/ra_ingress.sv,$(XPROP_RTL)) $(CHECKS_OUT)/xprop_bad/ra_ingress.sv \
	  > $(CHECKS_OUT)/xprop_bad/compile.log 2>&1
	@if vvp -n $(CHECKS_OUT)/xprop_bad/rtl.vvp +report=$(CHECKS_OUT)/xprop_bad.txt \
	  > $(CHECKS_OUT)/xprop_bad/run.log 2>&1; then echo "$(XPROP_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL fail_ready' $(CHECKS_OUT)/xprop_bad.txt \
	  && echo "$(XPROP_BAD): rejected as expected: $$(head -1 $(CHECKS_OUT)/xprop_bad.txt)" \
	  || { echo "$(XPROP_BAD): failed for another reason, see $(CHECKS_OUT)/xprop_bad.txt"; exit 1; }

# Flat timing of both levels, every mode at both corners, from each level's final netlist and extracted
# parasitics. Before a level is final, FLAT_SITE or FLAT_TOP names the stage whose database it is timed from
# (FLAT_SITE=place FLAT_TOP=place), with parasitics estimated from placement.
FLAT_SITE = final
FLAT_TOP = final
FLAT_STAGE = $(FLAT_SITE)_$(FLAT_TOP)
FLAT_DIR = $(CHECKS_OUT)/flat/$(FLAT_STAGE)
FLAT_MODES = func mbist shift
# Hold is judged at the typical corner too
FLAT_CORNERS = slow typ fast
FLAT_SITES = u_site0 u_site1 u_site2 u_site3
FLAT_LIBS_slow = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAMS:%=$(CHECKS_KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
FLAT_LIBS_typ = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAMS:%=$(CHECKS_KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
FLAT_LIBS_fast = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAMS:%=$(CHECKS_KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
SRAMS ?= RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The specification's clock targets
FLAT_LIMITS = INSERTION_MAX=5.1 TAP_SPREAD_MAX=0.150 SKEW_MAX=0.7 SITE_SKEW_MAX=0.50 HOLD_AREA_MAX_PCT=10
# Flat hold slack (ns) at least this in every mode and corner
FLAT_HOLD_FLOOR_NS = 0.020
# Cells that hold repair inserts (repair_timing names them hold*) and the delay cells that pad the SRAM inputs
FLAT_HOLD = HOLD_NAMES='hold*' HOLD_CELLS='sg13g2_dlygate*'

# Netlist and parasitics of a level: $(call flat_level,LEVEL,STAGE,MACRO LIBERTY)
define flat_level
ifeq ($(2),final)
FLAT_NETLIST_$(1) = $(or $(BUILD_ROOT),build)/$(1)/final.v
FLAT_SPEF_$(1)_slow = $(or $(BUILD_ROOT),build)/$(1)/final_slow.spef
FLAT_SPEF_$(1)_typ = $(or $(BUILD_ROOT),build)/$(1)/final_typ.spef
FLAT_SPEF_$(1)_fast = $(or $(BUILD_ROOT),build)/$(1)/final_fast.spef
FLAT_INPUTS += $$(FLAT_NETLIST_$(1)) $$(FLAT_SPEF_$(1)_slow) $$(FLAT_SPEF_$(1)_typ) $$(FLAT_SPEF_$(1)_fast)
else
FLAT_NETLIST_$(1) = $(FLAT_DIR)/$(1).v
FLAT_SPEF_$(1)_slow = $(FLAT_DIR)/$(1).spef
FLAT_SPEF_$(1)_typ = $(FLAT_DIR)/$(1).spef
FLAT_SPEF_$(1)_fast = $(FLAT_DIR)/$(1).spef
FLAT_INPUTS += $(or $(BUILD_ROOT),build)/$(1)/$(2).odb

$(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef: $(or $(BUILD_ROOT),build)/$(1)/$(2).odb
	@mkdir -p $(FLAT_DIR)
	DATABASE=$$< LIB_SLOW="$$(word 1,$$(FLAT_LIBS_slow))" MACRO_LIBS="$(3)" OUT=$(FLAT_DIR)/$(1) \
	  openroad -no_init -no_splash -threads 1 -exit checks/flat_views.tcl > $(FLAT_DIR)/$(1).log 2>&1
endif
endef
$(eval $(call flat_level,ra_site,$(FLAT_SITE),$(wordlist 2,9,$(FLAT_LIBS_slow))))
$(eval $(call flat_level,inishmore_ra,$(FLAT_TOP),$(or $(BUILD_ROOT),build)/ra_site/views/ra_site_slow.lib))
FLAT_SITE_NETLIST = $(FLAT_NETLIST_ra_site)
FLAT_TOP_NETLIST = $(FLAT_NETLIST_inishmore_ra)
FLAT_SITE_SPEF_slow = $(FLAT_SPEF_ra_site_slow)
FLAT_SITE_SPEF_typ = $(FLAT_SPEF_ra_site_typ)
FLAT_SITE_SPEF_fast = $(FLAT_SPEF_ra_site_fast)
FLAT_TOP_SPEF_slow = $(FLAT_SPEF_inishmore_ra_slow)
FLAT_TOP_SPEF_typ = $(FLAT_SPEF_inishmore_ra_typ)
FLAT_TOP_SPEF_fast = $(FLAT_SPEF_inishmore_ra_fast)

# The SDC propagates the clock once the top's tree is built
FLAT_TREE = $(if $(filter floorplan scan pdn place,$(FLAT_TOP)),0,1)
FLAT_NO_TREE = The top has no clock tree yet, so the clock figures are those of unbuffered clock nets.
FLAT_HEADER = Flat timing of ra_site at $(FLAT_SITE) and inishmore_ra at $(FLAT_TOP). Parasitics are extracted for a final level \
  and estimated from placement for any other. $(if $(filter 0,$(FLAT_TREE)),$(FLAT_NO_TREE))

# One flat SPEF a corner, the crossing nets joined
define flat_spef
$(FLAT_DIR)/flat_$(1).spef: $(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SITE_SPEF_$(1)) $(FLAT_TOP_SPEF_$(1)) checks/spef_flat.py
	@mkdir -p $(FLAT_DIR)
	python3 checks/spef_flat.py $$@ $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(1)) $$(foreach site,$$(FLAT_SITES),$$(site)=$(FLAT_SITE_SPEF_$(1)))
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef,$(corner))))

$(FLAT_DIR)/%.txt: $(FLAT_CORNERS:%=$(FLAT_DIR)/flat_%.spef) checks/flat_timing.tcl
	-MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) LIBS="$(FLAT_LIBS_$(lastword $(subst _, ,$*)))" \
	  SITE_NETLIST=$(FLAT_SITE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_DIR)/flat_$(lastword $(subst _, ,$*)).spef CLOCK_TREE_BUILT=$(FLAT_TREE) OUT=$@ \
	  $(FLAT_LIMITS) $(FLAT_HOLD) FLAT_HOLD_FLOOR_NS=$(FLAT_HOLD_FLOOR_NS) sta -no_splash -exit checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1

.PHONY: check-flat-timing check-flat-timing-bad flat-timing-reports
# The flow's stages that made the inputs, asked only whether they are current: a netlist or SPEF older than its
# layout or its extraction script fails the check
FLAT_FLOW_STAGES = $(if $(filter final,$(FLAT_SITE)),ra_site-finish) $(if $(filter final,$(FLAT_TOP)),inishmore_ra-timing)
check-flat-timing:
	@mkdir -p $(CHECKS_OUT)
	@missing=""; for file in $(FLAT_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "FAIL input missing:$$missing" | tee $(CHECKS_OUT)/flat_timing_$(FLAT_STAGE).txt; exit 1; fi
	@if [ -n "$(strip $(FLAT_FLOW_STAGES))" ] && ! $(MAKE) -s -C flow $(FLAT_FLOW_STAGES) STAGE_CHECK_ONLY=1 \
	  > $(CHECKS_OUT)/flat_timing_stages.log 2>&1; then \
	  { echo "FAIL inputs not current:"; grep 'stale' $(CHECKS_OUT)/flat_timing_stages.log; } \
	  | tee $(CHECKS_OUT)/flat_timing_$(FLAT_STAGE).txt; exit 1; fi
	@$(MAKE) -s $(foreach file,$(MAKEFILE_LIST),-f $(file)) flat-timing-reports

flat-timing-reports: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
	@{ echo "$(FLAT_HEADER)"; for report in $^; do cat $$report 2>/dev/null || echo "FAIL $$report missing"; \
	  grep -q 'failed$$' $$report 2>/dev/null || echo "FAIL $$report did not finish, see its log"; done; } \
	  > $(CHECKS_OUT)/flat_timing_$(FLAT_STAGE).txt
	@grep '^FAIL\|^[A-Z][a-z]' $(CHECKS_OUT)/flat_timing_$(FLAT_STAGE).txt
	@! grep -q '^FAIL' $(CHECKS_OUT)/flat_timing_$(FLAT_STAGE).txt

# One session on the placed databases, functional at the slow corner, with the partitions' SPEF left out and a
# hold floor that no layout meets; the placed netlists have no lock-up latches yet, so no scan hop is read
FLAT_BAD = tests/cases/flat_timing_no_partition_spef.mk
FLAT_BAD_HOLD_FLOOR_NS = 10
check-flat-timing-bad:
	@rm -rf $(CHECKS_OUT)/bad/flat
	@mkdir -p $(CHECKS_OUT)/bad
	@if $(MAKE) -s -f checks/checks.mk -f $(FLAT_BAD) check-flat-timing FLAT_SITE=place FLAT_TOP=place FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_HOLD_FLOOR_NS=$(FLAT_BAD_HOLD_FLOOR_NS) CHECKS_OUT=$(CHECKS_OUT)/bad > $(CHECKS_OUT)/bad/flat_timing.log 2>&1; \
	  then echo "$(FLAT_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL func slow: [1-9][0-9]* drivers without parasitics' $(CHECKS_OUT)/bad/flat_timing_place_place.txt \
	  && grep -q '^FAIL func slow hold: WNS [-0-9.]* ns, at least $(FLAT_BAD_HOLD_FLOOR_NS)$$' $(CHECKS_OUT)/bad/flat_timing_place_place.txt \
	  && grep -q '^FAIL func slow: 0 scan hops read' $(CHECKS_OUT)/bad/flat_timing_place_place.txt \
	  && echo "$(FLAT_BAD): rejected as expected: $$(grep '^FAIL' $(CHECKS_OUT)/bad/flat_timing_place_place.txt | cut -c1-160)" \
	  || { echo "$(FLAT_BAD): failed for another reason, see $(CHECKS_OUT)/bad/flat_timing.log"; exit 1; }

# Scan shift through every chain of the flat netlists, with cell models written from the kit's Liberty. Shifted
# data reaches the SRAMs' enables and BIST_EN, so the models' access rules stay unarmed (+no_access_rules): the
# bench judges only the bits that leave each chain, not the memories' contents
SCAN_NETLISTS = $(or $(BUILD_ROOT),build)/ra_site/final.v $(or $(BUILD_ROOT),build)/inishmore_ra/final.v
SCAN_CHAIN_LISTS = $(or $(BUILD_ROOT),build)/inishmore_ra/scan_chains.txt:1 $(or $(BUILD_ROOT),build)/ra_site/scan_chains.txt:4
SCAN_MODELS = $(CHECKS_OUT)/scan/cells.v
SCAN_TINY = tests/cases/scan_tiny_chain.v
SCAN_BAD = tests/cases/scan_tiny_chain_cut.v
SCAN_TINY_CHAINS = tests/cases/scan_tiny_chains.txt:1

$(SCAN_MODELS): checks/liberty_cells.py
	@mkdir -p $(dir $@)
	python3 checks/liberty_cells.py $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@

# $(call scan_shift,NAME,NETLISTS,CHAIN LISTS): report in $(CHECKS_OUT)/NAME.txt
define scan_shift
	@mkdir -p $(CHECKS_OUT)/$(1)
	@for file in $(2); do [ -f $$file ] || { echo "FAIL netlist missing: $$file" | tee $(CHECKS_OUT)/$(1).txt; exit 1; }; done
	@lengths=$$(python3 checks/scan_lengths.py $(3) 2> $(CHECKS_OUT)/$(1)/lengths.log) \
	  || { echo "FAIL $$lengths" | tee $(CHECKS_OUT)/$(1).txt; exit 1; }; \
	iverilog -g2012 -s scan_tb -o $(CHECKS_OUT)/$(1)/scan.vvp $(SCAN_MODELS) $(wildcard tb/models/RM_IHPSG13_*.v) \
	  $(2) checks/scan_tb.sv > $(CHECKS_OUT)/$(1)/compile.log 2>&1 || { cat $(CHECKS_OUT)/$(1)/compile.log; exit 1; }; \
	{ echo "Scan shift of $(2)"; cat $(CHECKS_OUT)/$(1)/lengths.log; } > $(CHECKS_OUT)/$(1)/header.txt; \
	vvp -n $(CHECKS_OUT)/$(1)/scan.vvp $$lengths +no_access_rules +report=$(CHECKS_OUT)/$(1)/result.txt > $(CHECKS_OUT)/$(1)/run.log 2>&1; \
	status=$$?; cat $(CHECKS_OUT)/$(1)/header.txt $(CHECKS_OUT)/$(1)/result.txt > $(CHECKS_OUT)/$(1).txt; \
	cat $(CHECKS_OUT)/$(1).txt; exit $$status
endef

.PHONY: check-scan check-scan-tiny check-scan-bad
check-scan: $(SCAN_MODELS)
	$(call scan_shift,scan,$(SCAN_NETLISTS),$(SCAN_CHAIN_LISTS))

check-scan-tiny: $(SCAN_MODELS)
	$(call scan_shift,scan_tiny,$(SCAN_TINY),$(SCAN_TINY_CHAINS))

check-scan-bad: $(SCAN_MODELS)
	@if $(MAKE) -s -f checks/checks.mk check-scan-tiny SCAN_TINY=$(SCAN_BAD) CHECKS_OUT=$(CHECKS_OUT)/bad > /dev/null 2>&1; \
	  then echo "$(SCAN_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL chain 2' $(CHECKS_OUT)/bad/scan_tiny.txt && ! grep -q '^FAIL chain [013]' $(CHECKS_OUT)/bad/scan_tiny.txt \
	  && echo "$(SCAN_BAD): rejected as expected: $$(grep '^FAIL' $(CHECKS_OUT)/bad/scan_tiny.txt)" \
	  || { echo "$(SCAN_BAD): failed for another reason, see $(CHECKS_OUT)/bad/scan_tiny.txt"; exit 1; }

# Floorplan targets on the final databases: the flow's own floorplan check at both levels, then the four
# channels and the top's cells in the cross. FLOORPLAN_STAGE=place runs them on the placed databases.
FLOORPLAN_STAGE = final
FLOORPLAN_CHANNEL_MAX = 50
FLOORPLAN_BAD = tests/cases/floorplan_wide_channel.def
FLOORPLAN_LEFS = $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(or $(BUILD_ROOT),build)/ra_site/views/ra_site.lef

.PHONY: check-floorplan-targets check-floorplan-targets-bad
check-floorplan-targets:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for level in ra_site inishmore_ra; do \
	  database=$(or $(BUILD_ROOT),build)/$$level/$(FLOORPLAN_STAGE).odb; report=$(CHECKS_OUT)/floorplan_$${level}_$(FLOORPLAN_STAGE).txt; \
	  if [ -f $$database ]; then \
	    openroad -python -no_splash -exit flow/check_floorplan.py $$level $$database flow/config/platform.mk \
	      flow/config/$$level.mk 2>&1 | grep '^PASS\|^FAIL\|failed$$' > $$report; \
	    grep -q '^0 failed' $$report || status=1; \
	  else echo "FAIL database missing: $$database" > $$report; status=1; fi; \
	  echo "== $$report"; cat $$report; done; \
	database=$(or $(BUILD_ROOT),build)/inishmore_ra/$(FLOORPLAN_STAGE).odb; report=$(CHECKS_OUT)/floorplan_cross_$(FLOORPLAN_STAGE).txt; \
	if [ -f $$database ]; then \
	  openroad -python -no_splash -exit checks/floorplan_targets.py $$report $(FLOORPLAN_CHANNEL_MAX) $$database \
	    > $(CHECKS_OUT)/floorplan_cross.log 2>&1 || status=1; \
	else echo "FAIL database missing: $$database" > $$report; status=1; fi; \
	echo "== $$report"; cat $$report; exit $$status

check-floorplan-targets-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@if openroad -python -no_splash -exit checks/floorplan_targets.py $(CHECKS_OUT)/bad/floorplan_cross.txt \
	  $(FLOORPLAN_CHANNEL_MAX) $(FLOORPLAN_BAD) $(FLOORPLAN_LEFS) > $(CHECKS_OUT)/bad/floorplan_cross.log 2>&1; \
	  then echo "$(FLOORPLAN_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL channel southwest to southeast 60.00' $(CHECKS_OUT)/bad/floorplan_cross.txt \
	  && grep -q '^FAIL top cells in the cross: 1 ' $(CHECKS_OUT)/bad/floorplan_cross.txt \
	  && echo "$(FLOORPLAN_BAD): rejected as expected: $$(grep -c '^FAIL' $(CHECKS_OUT)/bad/floorplan_cross.txt) misses" \
	  || { echo "$(FLOORPLAN_BAD): failed for another reason, see $(CHECKS_OUT)/bad/floorplan_cross.txt"; exit 1; }

# Static IR drop of the two levels added per rail, from the sign-off runs with power
IR_TOTAL_MAX = 3.0
IR_RUNS = $(CHECKS_SIGNOFF)/ra_site $(CHECKS_SIGNOFF)/inishmore_ra
IR_BAD = tests/cases/ir_levels_over

.PHONY: check-ir check-ir-bad
check-ir:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/ir_levels.py $(CHECKS_OUT)/ir_levels.txt $(IR_TOTAL_MAX) $(IR_RUNS)

check-ir-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@if python3 checks/ir_levels.py $(CHECKS_OUT)/bad/ir_levels.txt $(IR_TOTAL_MAX) $(IR_BAD)/ra_site $(IR_BAD)/inishmore_ra \
	  > /dev/null; then echo "$(IR_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL VDD: 1.900 + 1.200' $(CHECKS_OUT)/bad/ir_levels.txt \
	  && echo "$(IR_BAD): rejected as expected: $$(grep '^FAIL' $(CHECKS_OUT)/bad/ir_levels.txt)" \
	  || { echo "$(IR_BAD): failed for another reason, see $(CHECKS_OUT)/bad/ir_levels.txt"; exit 1; }

# DC current density of each level's grid, from the segment currents of the sign-off runs with power
comma := ,
EM_TECH_LEF = $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: check-em check-em-bad
check-em:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for level in ra_site inishmore_ra; do \
	  openroad -python -no_splash -exit checks/em_density.py $(CHECKS_OUT)/em_$$level.txt $(EM_TECH_LEF) \
	    $(CHECKS_SIGNOFF)/$$level/ir $(or $(BUILD_ROOT),build)/$$level/final.odb > $(CHECKS_OUT)/em_$$level.log 2>&1 || status=1; \
	  echo "== $(CHECKS_OUT)/em_$$level.txt"; cat $(CHECKS_OUT)/em_$$level.txt; done; exit $$status

# $(call em_bad,CASE,DEF,LINE): the check must fail on the case's currents and print LINE
define em_bad
	@if openroad -python -no_splash -exit checks/em_density.py $(CHECKS_OUT)/bad/$(1).txt $(EM_TECH_LEF) \
	  tests/cases/$(1) tests/cases/$(2).def $(EM_TECH_LEF) > $(CHECKS_OUT)/bad/$(1).log 2>&1; then \
	  echo "tests/cases/$(1): not rejected"; exit 1; fi; \
	  grep -q "$(3)" $(CHECKS_OUT)/bad/$(1).txt \
	  && echo "tests/cases/$(1): rejected as expected: $$(grep '^FAIL' $(CHECKS_OUT)/bad/$(1).txt | head -1)" \
	  || { echo "tests/cases/$(1): failed for another reason, see $(CHECKS_OUT)/bad/$(1).txt"; exit 1; }
endef

# A strap over its limit, a segment over its limit across two abutting rectangles, and a wire and a via off the
# net's shapes
check-em-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call em_bad,em_strap_over,em_strap,^FAIL VDD Metal5: 2.5 mA/um)
	$(call em_bad,em_straddle_over,em_straddle,^FAIL VDD Metal5: 3.12 mA/um at Metal5 (50$(comma) 20) to (70$(comma) 20))
	$(call em_bad,em_strap_off,em_strap,^FAIL VDD Metal5: 1 segments off the net)

# Corner scaling of both levels' hand-off SPEFs, read with the factors of each level's own flow
SPEF_CORNERS_LEVELS = ra_site inishmore_ra
SPEF_CORNERS_VIEWS_ra_site = $(or $(BUILD_ROOT),build)/ra_site/views
SPEF_CORNERS_VIEWS_inishmore_ra = $(or $(BUILD_ROOT),build)/inishmore_ra/views
SPEF_CORNERS_FACTORS_ra_site = EXTRACT_SLOW_FACTOR EXTRACT_FAST_FACTOR
SPEF_CORNERS_FACTORS_inishmore_ra = RCX_SLOW_FACTOR RCX_FAST_FACTOR
# The extraction scripts' adjust_rc -res_factor
SPEF_CORNERS_RES_FACTOR = 1.0
# Good slow and fast SPEFs of both levels come within 0.000002% of their factors, the rounding of six-digit values,
# and release 1.1's fast files were 10.7% low. 0.1% lies far from both and also catches a factor that is off by 0.001.
SPEF_CORNERS_TOLERANCE_PCT = 0.1
SPEF_CORNERS_BAD_LEVEL = inishmore_ra
SPEF_CORNERS_BAD = $(CHECKS_OUT)/bad/spef_corners/$(SPEF_CORNERS_BAD_LEVEL)_fast.spef

# Settings of a level's flow as its own make reads them: $(call flow_setting,LEVEL,VARIABLES). The make is named
# without $(MAKE) and prints while its recipe is expanded, so that it also answers under make -n.
flow_setting = $(shell make -s --no-print-directory -f flow/level.mk LEVEL=$(1) \
  --eval 'flow-setting: ; $$(info $$(foreach name,$(2),$$(or $$($$(name)),missing)))' flow-setting)

# Arguments of one level: $(call spef_corners_level,LEVEL,TYP SLOW FAST)
spef_corners_level = $(1) $(or $(call flow_setting,$(1),$(SPEF_CORNERS_FACTORS_$(1))),missing missing) $(2)

.PHONY: check-spef-corners check-spef-corners-bad
check-spef-corners:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/spef_corners.py $(CHECKS_OUT)/spef_corners.txt $(SPEF_CORNERS_TOLERANCE_PCT) $(SPEF_CORNERS_RES_FACTOR) \
	  $(foreach level,$(SPEF_CORNERS_LEVELS),$(call spef_corners_level,$(level),\
	  $(foreach corner,typ slow fast,$(SPEF_CORNERS_VIEWS_$(level))/$(level)_$(corner).spef)))

# The typical SPEF scaled by the fast factor over the slow one stands in for the fast file, as release 1.1 wrote it
check-spef-corners-bad:
	@rm -rf $(dir $(SPEF_CORNERS_BAD)) $(CHECKS_OUT)/bad/spef_corners.txt
	@mkdir -p $(dir $(SPEF_CORNERS_BAD))
	@views=$(SPEF_CORNERS_VIEWS_$(SPEF_CORNERS_BAD_LEVEL))/$(SPEF_CORNERS_BAD_LEVEL); \
	  set -- $(call flow_setting,$(SPEF_CORNERS_BAD_LEVEL),$(SPEF_CORNERS_FACTORS_$(SPEF_CORNERS_BAD_LEVEL))); \
	  python3 flow/spef_scale.py $${views}_typ.spef $$(awk "BEGIN { print $$2 / $$1 }") $(SPEF_CORNERS_BAD) \
	  > $(dir $(SPEF_CORNERS_BAD))scale.log 2>&1 || { echo "$(SPEF_CORNERS_BAD): not made, see its scale.log"; exit 1; }; \
	  if python3 checks/spef_corners.py $(CHECKS_OUT)/bad/spef_corners.txt $(SPEF_CORNERS_TOLERANCE_PCT) $(SPEF_CORNERS_RES_FACTOR) \
	  $(call spef_corners_level,$(SPEF_CORNERS_BAD_LEVEL),$${views}_typ.spef $${views}_slow.spef $(SPEF_CORNERS_BAD)) \
	  > /dev/null; then echo "$(SPEF_CORNERS_BAD): not rejected"; exit 1; fi; \
	  grep -q '^FAIL $(SPEF_CORNERS_BAD_LEVEL) fast capacitance: ' $(CHECKS_OUT)/bad/spef_corners.txt \
	  && [ $$(grep -c '^FAIL' $(CHECKS_OUT)/bad/spef_corners.txt) -eq 1 ] \
	  && echo "$(SPEF_CORNERS_BAD): rejected as expected: $$(grep '^FAIL' $(CHECKS_OUT)/bad/spef_corners.txt)" \
	  || { echo "$(SPEF_CORNERS_BAD): failed for another reason, see $(CHECKS_OUT)/bad/spef_corners.txt"; exit 1; }

# Antenna ratios on each level's GDS, with the metal and gates inside the SRAMs that check_antennas reads only as
# the LEF's summary. The kit's deck counts a diode on every layer once any metal joins it, which passes a gate whose
# wire reaches its driver only through a higher metal, so the check runs a stricter copy of it, written at run time.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(CHECKS_OUT)/antenna/strict.drc
# The deck's net evaluation runs on one core whatever it is given
ANTENNA_THREADS = 1
ANTENNA_CASES = $(CHECKS_OUT)/bad/antenna

.PHONY: check-antenna check-antenna-ra_site check-antenna-inishmore_ra check-antenna-bad antenna-deck
antenna-deck:
	@mkdir -p $(dir $(ANTENNA_DECK))
	sh checks/antenna_deck.sh $(ANTENNA_DECK_DIR) $(ANTENNA_DECK)

check-antenna: check-antenna-ra_site check-antenna-inishmore_ra

check-antenna-ra_site check-antenna-inishmore_ra: check-antenna-%: antenna-deck
	@rm -f $(CHECKS_OUT)/antenna/$*.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(or $(BUILD_ROOT),build)/$*/final.gds -rd topcell=$* \
	  -rd report=$(abspath $(CHECKS_OUT))/antenna/$*.lyrdb -rd threads=$(ANTENNA_THREADS) > $(CHECKS_OUT)/antenna/$*.log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/antenna/$*.log; exit 1; }
	openroad -python -no_splash -exit checks/antenna_report.py $(CHECKS_OUT)/antenna_$*.txt $(CHECKS_OUT)/antenna/$*.lyrdb \
	  $* $(or $(BUILD_ROOT),build)/$*/final.odb

# $(call antenna_case,CASE,EXPECTED): runs the deck on a generated case, which must give the expected first line
define antenna_case
	@klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_CASES)/$(1).gds -rd topcell=antenna_case \
	  -rd report=$(abspath $(ANTENNA_CASES))/$(1).lyrdb -rd threads=1 > $(ANTENNA_CASES)/$(1).log 2>&1 \
	  || { echo "$(1): the deck did not run, see $(ANTENNA_CASES)/$(1).log"; exit 1; }
	@python3 checks/antenna_report.py $(ANTENNA_CASES)/$(1).txt $(ANTENNA_CASES)/$(1).lyrdb $(1) > /dev/null; \
	  head -1 $(ANTENNA_CASES)/$(1).txt | grep -q '$(2)' \
	  && echo "tests/cases/antenna_cases.py $(1): $$(head -1 $(ANTENNA_CASES)/$(1).txt)" \
	  || { echo "tests/cases/antenna_cases.py $(1): expected '$(2)', see $(ANTENNA_CASES)/$(1).txt"; exit 1; }
endef

# A gate on a 100 um Metal2 wire must fail, also with a diode that only Metal3 joins, which the kit's own deck
# passes; the same gate with the diode joined on Metal2 must pass
check-antenna-bad: antenna-deck
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_cases.py $(ANTENNA_CASES)
	$(call antenna_case,antenna_wire,^FAIL antenna_wire Ant.b: 1 gates over the limit of 200$(comma) worst ratio 310.2)
	$(call antenna_case,antenna_wire_late_diode,^FAIL antenna_wire_late_diode Ant.b: 1 gates over the limit of 200)
	$(call antenna_case,antenna_wire_diode,^PASS antenna_wire_diode)

# Pin table of the routed top, included by the integration notes. PIN_TABLE_RUN names the run that made the DEF and
# goes into the table's first line, so it must be given anew for each new layout.
PIN_TABLE_DEF = $(or $(BUILD_ROOT),build)/inishmore_ra/final.def
PIN_TABLE_RUN = inishmore_ra route 8

.PHONY: pin-table
pin-table:
	python3 checks/pin_table.py $(PIN_TABLE_DEF) "$(PIN_TABLE_RUN)" doc/pin_table.rst
