# Bad settings for flow/check_floorplan.py: the link ports are asked on TopMetal1, above the partition's Metal5. The check must fail.
DESIGN = ra_site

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
PINS_EAST_LAYERS = Metal3 TopMetal1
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
