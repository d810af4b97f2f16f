# Yosys synthesis of one level, run from the repository root by the Makefile
yosys -import

set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set cell_lib $::env(LIB_SLOW)

# Cell and macro views
read_liberty -lib $cell_lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $top]
if {$::env(SYNTH_KEEP_HIERARCHY)} {
  lappend slang_args --keep-hierarchy
}
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
# A hardened partition is an instance of its own view at this level
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions stay in simulation
chformal -remove
delete {t:$print}

# Generic synthesis, keeping the units named in the settings as modules
synth -top $top -run :coarse
yosys proc

# Every RTL register stays a flop of its own until mapping. The RTL check can't pair registers that were merged
# with an equal one (the collars' copies of the BIST bus), and one merged flop would drive all five macros.
# State machines keep their encoding, so that each state register matches the RTL bit by bit.
yosys select -set registers {t:$*dff} {t:$dffsr} {t:$dlatch} %u %u a:keep %d
setattr -set keep 1 -set synth_register 1 @registers
synth -top $top -nofsm -run coarse:fine
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 ${module}*
}
flatten
synth -top $top -run fine: -noabc
setattr -unset keep -unset synth_register a:synth_register
opt_clean -purge

# Flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Mapping to the slow corner's cells
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge
abc -liberty $cell_lib -script $::env(SYNTH_ABC_SCRIPT) {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
autoname
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUF_CELL)
check -assert -mapped

# A partition instance carries its default parameters, which the placer's Verilog reader can't take
foreach module $::env(SYNTH_BLACKBOXES) {
  tee -q -o $out/$module.cells.il dump t:$module
  set dump [open $out/$module.cells.il]
  set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]]
  close $dump
  foreach {line name} $names {
    setparam -unset $name t:$module
  }
}

# Netlist and cell count
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat -hierarchy {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
