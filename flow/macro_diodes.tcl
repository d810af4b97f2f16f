# SRAM antenna diodes. The macros' own wires take up to 41% of the antenna ratio, and check_antennas reads only
# the LEF's summary of them, so a net into an SRAM can break the rule in the GDS while the router's check passes.
# Each SRAM input gets a diode beside its pin, and each gate that an SRAM output drives gets one beside it. A
# diode already on the net within the reach (um) counts, so that the ECO can call this again after its repair.
proc macro_diodes {reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getType] ne "CORE_ANTENNACELL"} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A pin's diode starts just outside the halo on the pin's side, where the legalizer will put it, so that
        # the slew repair that follows sees about the wire it gets
        if {$target eq $iterm} {
          set outline [$inst getBBox]
          set halo [$inst getHalo]
          set margin [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
          if {$y - [$outline yMin] < [$outline yMax] - $y} {
            set y [expr {[$outline yMin] - $margin - [$master getHeight]}]
          } else {
            set y [expr {[$outline yMax] + $margin}]
          }
        }
        set covered 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            continue
          }
          lassign [[$other getInst] getLocation] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
        set diode [odb::dbInst_create $block $master "macro_diode_[incr ::macro_diode_serial]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
      }
    }
  }
  return $added
}

set ::macro_diode_serial 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> serial] && $serial > $::macro_diode_serial} {
    set ::macro_diode_serial $serial
  }
}
