# Both timing corners, the flow's constraints and estimated parasitics, for the back-end stages of a level.
# The caller has read its database and set ::clock_tree_built.
set_thread_count $::env(THREADS)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# repair_timing can string rebuffer cells one after another on a side path and then fail on it. Serial runs of
# three or more such cells come out again, named exactly: an empty list would strip every buffer, the clock
# tree's too. Buffer trees that split a fanout stay.
proc remove_rebuffer_chains {} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match rebuffer* [lindex [split [[$driver getInst] getName] /] end]]} {
          dict set next [[$driver getInst] getName] [$inst getName]
          dict set has_previous [$inst getName] 1
        }
      }
    }
  }
  set chained {}
  dict for {first following} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= 3} {
      lappend chained {*}$chain
    }
  }
  puts "rebuffer cells in serial chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
