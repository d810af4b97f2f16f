set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/scan.odb

# Supplies of the cells and of the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Ring in the margin, TopMetal1 and TopMetal2 straps, rails in the cross
define_pdn_grid -name top -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_SPACING) -extend_to_boundary
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The TopMetal1 straps run upright and stop at the partitions, so only those inside the vertical arm feed its rails
# from the ring. Their offset puts one pair, VSS then VDD, PDN_ARM_STRAP_SPACING (um) apart, about the arm's centre
# line: at a quarter pitch only VDD fell inside the arm, and the arm's VSS rails, fed from the centre through the
# Metal2 straps, dropped 3.85% at its south end (run "inishmore_ra route 5").
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge -1e12
set east_edge 1e12
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) <= $core_centre} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set arm_centre [expr {($west_edge + $east_edge) / 2.0}]
set strap_width $::env(PDN_STRIPE_WIDTH)
set pair_spacing $::env(PDN_ARM_STRAP_SPACING)
set pitch $::env(PDN_STRIPE_PITCH)
set pair_start [expr {$arm_centre - $strap_width - $pair_spacing / 2.0 - [$core xMin] / double($dbu)}]
set tm1_offset [expr {$pair_start - floor($pair_start / $pitch) * $pitch}]
puts [format "vertical arm %.2f to %.2f um, TopMetal1 offset %.2f um" $west_edge $east_edge $tm1_offset]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $pitch -spacing $pair_spacing \
  -offset $tm1_offset -extend_to_core_ring -nets {VSS VDD}
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_STRIPE_PITCH) \
  -offset [expr {$::env(PDN_STRIPE_PITCH) / 4}] -extend_to_core_ring
# pdngen draws no via stack from a rail up to a TopMetal1 strap where a Metal2 strap lies under it, of either net.
# At a Metal2 pitch of 40.32 um one VSS strap lay under the arm's VSS TopMetal1 strap, which so had no stack at all,
# and 10 VSS TopMetal1 straps across the horizontal arm lacked theirs (VSS drop 3.32%, run "inishmore_ra route 8"). The
# Metal2 straps now keep to half the TopMetal1 pitch, PDN_M2_SHIFT (um) on from each VSS TopMetal1 strap's centre,
# which keeps every one at least 5 um from the pair.
set m2_pitch [expr {$pitch / 2.0}]
set m2_offset [expr {fmod($tm1_offset + $::env(PDN_M2_SHIFT), $m2_pitch)}]
add_pdn_stripe -grid top -layer Metal2 -width $::env(PDN_M2_WIDTH) -pitch $m2_pitch -offset $m2_offset
add_pdn_connect -grid top -layers {Metal1 Metal2}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells $::env(PARTITION)
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# A Metal1 rail on a partition's edge would run half its width into the partition's obstruction (4 shorts in the
# first routed top, record "inishmore_ra route"). The floorplan keeps the horizontal arm's rows 0.42 um clear of
# the partitions, so no rail should lie there; any that does is clipped to the partition's edge and counted.
set block [ord::get_db_block]
set clipped 0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      foreach box $boxes {
        if {$x1 >= [$box xMax] || $x2 <= [$box xMin] || $y1 >= [$box yMax] || $y2 <= [$box yMin]} {
          continue
        }
        if {$y1 < [$box yMin]} {
          set y2 [$box yMin]
        } elseif {$y2 > [$box yMax]} {
          set y1 [$box yMax]
        } else {
          error "Metal1 rail [$sbox getBox] of $net_name lies inside a partition"
        }
      }
      if {$y1 != [$sbox yMin] || $y2 != [$sbox yMax]} {
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
        incr clipped
      }
    }
  }
}
puts "$clipped Metal1 rails clipped at the partitions' edges"

# The grid pulls each Metal2 strap 0.45 um back from the partitions and drops the via where too little of a rail
# is left under it, so the horizontal arm's two outer rails, 0.2 um from the partitions, would hang on the cells
# alone. Each strap that ends within two rows of a rail of its net, with no via there, is drawn on to a single
# Via1 on the rail's inner half, which keeps the strap 0.42 um clear of the partition.
set tech [[ord::get_db] getTech]
set via1 [$tech findVia Via1_XX]
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# Half heights of the via's Metal1 and Metal2 pads (0.105 and 0.1 um): the Metal1 pad ends at the rail's inner edge
set dbu [$block getDbUnitsPerMicron]
set m1_half [expr {int(round(0.105 * $dbu))}]
set m2_half [expr {int(round(0.1 * $dbu))}]
set added 0
foreach net_name {VDD VSS} {
  set rails {}
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        Metal1 {lappend rails $sbox}
        Metal2 {lappend straps [list $swire $sbox]}
      }
    }
  }
  foreach strap $straps {
    lassign $strap swire sbox
    set x1 [$sbox xMin]
    set x2 [$sbox xMax]
    set y1 [$sbox yMin]
    set y2 [$sbox yMax]
    set x [expr {($x1 + $x2) / 2}]
    set new_y1 $y1
    set new_y2 $y2
    set new_vias {}
    foreach rail $rails {
      if {[$rail xMin] > $x1 || [$rail xMax] < $x2} {
        continue
      }
      set r1 [$rail yMin]
      set r2 [$rail yMax]
      if {$r1 >= $y1 && $r2 <= $y2} {
        continue
      }
      if {$r2 > $y2 && $r1 < $y2 + $reach} {
        # Rail at or beyond the strap's upper end: via on the rail's lower half
        set y [expr {$r1 + $m1_half}]
        set new_y2 [expr {max($new_y2, $y + $m2_half)}]
      } elseif {$r1 < $y1 && $r2 > $y1 - $reach} {
        set y [expr {$r2 - $m1_half}]
        set new_y1 [expr {min($new_y1, $y - $m2_half)}]
      } else {
        continue
      }
      set covered 0
      foreach via $vias {
        lassign $via v1 w1 v2 w2
        if {$v1 < $x2 && $v2 > $x1 && $w1 < $r2 && $w2 > $r1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend new_vias $y
      }
    }
    if {[llength $new_vias] == 0} {
      continue
    }
    foreach box $boxes {
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $new_y1 < [$box yMax] && $new_y2 > [$box yMin]} {
        error "Metal2 strap of $net_name at x [expr {double($x) / $dbu}] would run into a partition"
      }
    }
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire [$tech findLayer Metal2] $x1 $new_y1 $x2 $new_y2 $shape
    foreach y $new_vias {
      odb::dbSBox_create $swire $via1 $x $y $shape
      incr added
    }
  }
}
puts "$added Metal2 straps drawn on to rails that the grid left without a via"

# No Metal2 strap runs beside a partition's Metal2 pin: a strap at a pin's x left the pin no way into the arm, and
# the router's last markers sat there, on the lower partitions' pins next to the VSS straps (run "inishmore_ra
# route 5"). Such a strap goes, with its vias; the rails on either side are fed by the next straps.
set clearance [expr {int(round($::env(PDN_M2_PIN_CLEARANCE) * $dbu))}]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_metal2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
          set on_metal2 1
        }
      }
    }
    if {$on_metal2} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[[$sbox getTechLayer] getName] eq "Metal2"} {
        lappend straps $sbox
      }
    }
  }
  foreach strap $straps {
    set x1 [expr {[$strap xMin] - $clearance}]
    set x2 [expr {[$strap xMax] + $clearance}]
    set y1 [expr {[$strap yMin] - $clearance}]
    set y2 [expr {[$strap yMax] + $clearance}]
    set near 0
    foreach pin $pins {
      lassign $pin p1 q1 p2 q2
      if {$p1 < $x2 && $p2 > $x1 && $q1 < $y2 && $q2 > $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach via $vias {
      if {[$via xMin] >= [$strap xMin] - $clearance && [$via xMax] <= [$strap xMax] + $clearance &&
          [$via yMin] >= [$strap yMin] - $clearance && [$via yMax] <= [$strap yMax] + $clearance} {
        # Only Metal1-to-Metal2 vias (the grid's via1_2_*, the single Via1_*) lie under a strap
        set name ""
        if {[$via getTechVia] ne "NULL"} {
          set name [[$via getTechVia] getName]
        } elseif {[$via getBlockVia] ne "NULL"} {
          set name [[$via getBlockVia] getName]
        }
        if {[string match -nocase via1_* $name]} {
          odb::dbSBox_destroy $via
        }
      }
    }
    odb::dbSBox_destroy $strap
    incr removed
  }
}
puts "$removed Metal2 straps taken out beside the partitions' Metal2 pins"
# Each net has a TopMetal1 strap inside the vertical arm along the arm's whole height, else the grid is refused
set tm1 [$tech findLayer TopMetal1]
foreach net_name {VSS VDD} {
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} {
        continue
      }
      if {[$sbox xMin] / double($dbu) >= $west_edge && [$sbox xMax] / double($dbu) <= $east_edge &&
          [$sbox yMin] <= [$core yMin] && [$sbox yMax] >= [$core yMax]} {
        set found 1
        puts [format "%s TopMetal1 strap in the vertical arm at x %.2f to %.2f um" $net_name \
          [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
      }
    }
  }
  if {!$found} {
    error "no $net_name TopMetal1 strap runs the vertical arm's height"
  }
}

# The short TopMetal1 straps across the horizontal arm keep two via stacks each, on the rail next to their TopVia2
# and on the farthest one. pdngen stacks a strap down to every rail of its net, and each stack's pads close three
# Metal2 to Metal5 tracks there, so with a strap every 37.8 um, VDD and VSS in turn, a straight run along the arm
# had 83 of 119 tracks on Metal3 and on Metal5, fewer than the 200 to 230 nets that cross the arm (route 11 stalled
# in detailed routing with its markers along the whole west arm). The Metal2 straps join the rails between. With
# one stack a strap, the far rails' drop was six times that of the full stacks in an estimate on the placement.
set arm_bottom -1e12
set arm_top 1e12
foreach box $boxes {
  if {([$box yMin] + [$box yMax]) / 2.0 < ([$core yMin] + [$core yMax]) / 2.0} {
    set arm_bottom [expr {max($arm_bottom, [$box yMax])}]
  } else {
    set arm_top [expr {min($arm_top, [$box yMin])}]
  }
}
set pruned 0
set arm_straps 0
set doomed [dict create]
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend vias [list $sbox [$via getName]]
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox yMin] >= $arm_bottom && [$sbox yMax] <= $arm_top} {
        lappend straps $sbox
      } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5} && [$sbox yMin] >= $arm_bottom &&
                [$sbox yMax] <= $arm_top} {
        lappend vias [list $sbox pad]
      }
    }
  }
  foreach strap $straps {
    set top_via ""
    set stacks [dict create]
    foreach entry $vias {
      lassign $entry sbox name
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$strap yMin] || $y > [$strap yMax]} {
        continue
      }
      if {[string match -nocase via6_7* $name]} {
        set top_via $y
      } else {
        dict lappend stacks [expr {int(round($y / 1000.0))}] $sbox
      }
    }
    if {$top_via eq "" || [dict size $stacks] == 0} {
      error "$net_name TopMetal1 strap [$strap xMin] [$strap yMin] in the horizontal arm has no TopVia2 or no via stack"
    }
    set rails [lsort -integer [dict keys $stacks]]
    set near [lindex $rails 0]
    foreach rail $rails {
      if {abs($rail * 1000 - $top_via) < abs($near * 1000 - $top_via)} {
        set near $rail
      }
    }
    set far [expr {abs([lindex $rails 0] * 1000 - $top_via) > abs([lindex $rails end] * 1000 - $top_via) ?
      [lindex $rails 0] : [lindex $rails end]}]
    dict for {rail sboxes} $stacks {
      if {$rail != $near && $rail != $far} {
        foreach sbox $sboxes {
          dict set doomed $sbox 1
        }
      }
    }
    incr arm_straps
  }
}
# A strap drawn in pieces lists its vias more than once, so each goes once
dict for {sbox flag} $doomed {
  odb::dbSBox_destroy $sbox
  incr pruned
}
puts "$arm_straps TopMetal1 straps in the horizontal arm keep two via stacks each, $pruned vias and pads removed"

# Every TopMetal1 strap inside the ring, but those across the horizontal arm, has a via stack on at least half the
# rails of its net that it crosses
set metal5_vias [dict create]
foreach net_name {VDD VSS} {
  set straps {}
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[string match -nocase via5_6* [$via getName]]} {
          lappend stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        }
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        Metal1 {lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]}
        TopMetal1 {
          if {[$sbox xMin] >= [$core xMin] && [$sbox xMax] <= [$core xMax]} {
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
  }
  set short 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set crossed 0
    foreach rail $rails {
      lassign $rail r1 q1 r2 q2
      if {$r1 <= $x1 && $r2 >= $x2 && $q1 >= $y1 && $q2 <= $y2} {
        incr crossed
      }
    }
    set stacked 0
    foreach stack $stacks {
      lassign $stack x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr stacked
      }
    }
    set in_arm [expr {$y1 >= $arm_bottom && $y2 <= $arm_top}]
    if {$crossed > 0 && 2 * $stacked < $crossed && !$in_arm} {
      puts [format "%s TopMetal1 strap at x %.2f um, y %.2f to %.2f um: %d via stacks on %d rails" $net_name \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $stacked $crossed]
      incr short
    }
  }
  puts "$net_name: [llength $straps] TopMetal1 straps inside the ring, $short with too few via stacks to the rails"
  if {$short > 0} {
    error "$short $net_name TopMetal1 straps have too few via stacks to the rails"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/pdn.odb
