# Parasitics of the routed top. The kit's rules are nominal; the slow and fast files scale the capacitance by
# the kit's corner spread, as sign-off does.
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/final_typ.spef
set slow $::env(RCX_SLOW_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $slow -gndc_factor $slow
write_spef $::env(LEVEL_DIR)/final_slow.spef
# adjust_rc scales the extracted values, not the last adjusted ones, so the fast factor is given as it is
set fast $::env(RCX_FAST_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $fast -gndc_factor $fast
write_spef $::env(LEVEL_DIR)/final_fast.spef
