set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/antenna.odb
global_connect
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LEVEL_DIR)/final.v
