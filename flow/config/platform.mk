# IHP SG13G2 views, read where the kit installs them
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LIB_SLOW = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Cells
SITE = CoreSite
TIEHI_CELL = sg13g2_tiehi L_HI
TIELO_CELL = sg13g2_tielo L_LO
BUF_CELL = sg13g2_buf_1 A X
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Scan chains: four a level, each ending in a lock-up latch, stitched in bands of rows
SCAN_CHAINS = 4
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_LOCKUP_CELL = sg13g2_dllrq_1
SCAN_CLOCK_PORT = clk
SCAN_BAND = 20

# Tracks: 0.48 um across and 0.42 um along on Metal1 to Metal5, the cells' own grid
TRACKS_X_PITCH = 0.48
TRACKS_Y_PITCH = 0.42

# OpenROAD threads, pinned
THREADS = 8
