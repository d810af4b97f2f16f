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
$(foreach stage,floorplan scan pdn place report check,inishmore_ra-$(stage)): ra_site-abstract
# Its layout is merged into the top's GDS, so the top's last stages wait for the whole partition
$(foreach stage,gds final views,inishmore_ra-$(stage)): ra_site-final

# Floorplan check on a bad settings file: it must fail, and on the wrong layer
BAD_LAYER_CASE = tests/cases/ra_site_pin_layer_above_metal5.mk
BAD_LAYER_LOG = $(or $(BUILD_ROOT),build)/ra_site/check_bad_layer.log
.PHONY: check-cases
check-cases: ra_site-place
	@cd $(FLOW_ROOT) && { openroad -python -no_splash -exit flow/check_floorplan.py ra_site \
	  $(or $(BUILD_ROOT),build)/ra_site/place.odb flow/config/platform.mk $(BAD_LAYER_CASE) > $(BAD_LAYER_LOG) 2>&1; \
	  status=$$?; grep -q '^FAIL PINS_EAST_LAYERS within' $(BAD_LAYER_LOG) && [ $$status -eq 1 ]; } \
	  && echo "$(BAD_LAYER_CASE): rejected as expected" \
	  || { echo "$(BAD_LAYER_CASE): not rejected for its pin layer, see $(BAD_LAYER_LOG)"; exit 1; }
