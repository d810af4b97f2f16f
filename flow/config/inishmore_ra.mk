DESIGN = inishmore_ra
PARTITION = ra_site
PARTITION_DIR = $(BUILD_ROOT)/$(PARTITION)

# Views: the placed partition's abstract and timing model
MACRO_LEFS = $(PARTITION_DIR)/views/$(PARTITION).lef
MACRO_LIBS_SLOW = $(PARTITION_DIR)/views/$(PARTITION)_slow.lib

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

# Placement
PLACE_DENSITY = 0.70
PLACE_PAD = 1
PLACE_TIE_FANOUT = 8
