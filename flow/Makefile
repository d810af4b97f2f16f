# Physical flow of each level: make -C flow ra_site-final, or make final-ra_site where this file is included
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVELS = ra_site inishmore_ra
# Back-end stages of both levels; each level defines its own in flow/LEVEL.back.mk
STAGES = synth floorplan scan pdn place stitch report check abstract cts grt route finish gds image timing views final \
  repair antenna eco congestion
LEVEL_STAGE = $(MAKE) -C $(FLOW_ROOT) -f flow/level.mk

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage) $(stage)-$(level)))

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage))):
	$(LEVEL_STAGE) LEVEL=$(subst -$(lastword $(subst -, ,$@)),,$@) $(lastword $(subst -, ,$@))

define alias
$(2)-$(1): $(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call alias,$(level),$(stage)))))

# The top places the partition's abstract
$(foreach stage,floorplan scan pdn place stitch report check,inishmore_ra-$(stage)): ra_site-abstract
# Its layout is merged into the top's GDS, so the top's last stages wait for the whole partition
$(foreach stage,gds final views,inishmore_ra-$(stage)): ra_site-final

# Floorplan and scan check on bad inputs: a settings file with a port layer above Metal5, and the stitched partition
# with one flop taken off chain 2. Each must fail, and for its own fault.
CASE_DIR = $(or $(BUILD_ROOT),build)/ra_site
CASE_CHECK = openroad -python -no_splash -threads 1 -exit flow/check_floorplan.py ra_site
BAD_LAYER_CASE = tests/cases/ra_site_pin_layer_above_metal5.mk
BAD_LAYER_LOG = $(CASE_DIR)/check_bad_layer.log
BAD_CHAIN_CASE = tests/cases/ra_site_flop_off_chain.py
BAD_CHAIN_DB = $(CASE_DIR)/check_bad_chain.odb
BAD_CHAIN_LOG = $(CASE_DIR)/check_bad_chain.log
.PHONY: check-cases
check-cases: ra_site-stitch
	@cd $(FLOW_ROOT) && { $(CASE_CHECK) $(CASE_DIR)/stitch.odb flow/config/platform.mk $(BAD_LAYER_CASE) \
	  --chains $(CASE_DIR)/scan_chains.txt > $(BAD_LAYER_LOG) 2>&1; \
	  status=$$?; grep -q '^FAIL PINS_EAST_LAYERS within' $(BAD_LAYER_LOG) && [ $$status -eq 1 ]; } \
	  && echo "$(BAD_LAYER_CASE): rejected as expected" \
	  || { echo "$(BAD_LAYER_CASE): not rejected for its pin layer, see $(BAD_LAYER_LOG)"; exit 1; }
	@cd $(FLOW_ROOT) && { openroad -python -no_splash -threads 1 -exit $(BAD_CHAIN_CASE) $(CASE_DIR)/stitch.odb $(BAD_CHAIN_DB) \
	  > $(BAD_CHAIN_LOG) 2>&1 && $(CASE_CHECK) $(BAD_CHAIN_DB) flow/config/platform.mk flow/config/ra_site.mk \
	  --chains $(CASE_DIR)/scan_chains.txt >> $(BAD_CHAIN_LOG) 2>&1; \
	  status=$$?; grep -q '^FAIL scan flops on exactly one chain: [0-9]* flops, 1 on none' $(BAD_CHAIN_LOG) && [ $$status -eq 1 ]; } \
	  && echo "$(BAD_CHAIN_CASE): rejected as expected: $$(grep '^FAIL scan flops' $(BAD_CHAIN_LOG))" \
	  || { echo "$(BAD_CHAIN_CASE): not rejected for the flop off its chain, see $(BAD_CHAIN_LOG)"; exit 1; }
