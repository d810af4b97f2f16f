# Netlist and estimated parasitics of a placed level, for flat timing before extraction
read_db $::env(DATABASE)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
source flow/rc.tcl
estimate_parasitics -placement -spef_file $::env(OUT).spef
write_verilog $::env(OUT).v
