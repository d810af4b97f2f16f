# Nets that cross each 200 um step of the horizontal arm, from pin to pin, on a placed top
read_db $::env(ARM_CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The arm lies between the partitions
set bottom -1e12
set top 1e12
set centre [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 < $centre} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
}

# Each signal net's span along x, if it touches the arm
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$ys] < $top && [tcl::mathfunc::max {*}$ys] > $bottom} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set line "nets across the horizontal arm at x (um):"
set die [$block getDieArea]
for {set x [expr {100 * $dbu}]} {$x < [$die xMax]} {incr x [expr {200 * $dbu}]} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr count
    }
  }
  append line " [expr {$x / $dbu}]:$count"
}
puts $line
