# Scripted clock tree of the top as built: trunk, centre, H-tree, partition taps and balancing cells
proc fail {message} {
  puts stderr "clock_tree: $message"
  if {[info exists ::env(OUT)]} {
    catch {
      set file [open $::env(OUT) w]
      puts $file "FAIL $message"
      close $file
    }
  }
  exit 1
}

foreach name {DATABASE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  fail "database missing: $::env(DATABASE)"
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DATABASE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc tree_group {name} {
  switch -glob -- $name {
    clk_trunk_* { return trunk }
    clk_centre { return centre }
    clk_htree_* { return htree }
    clk_balance_* { return balance }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_diode {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match -nocase *antenna* [$master getName]]}]
}

# Loads of a net, with the antenna diodes that routing hung on it counted apart
proc fanout_of {net} {
  set count 0
  set diodes 0
  foreach iterm [loads_of $net] {
    if {[is_diode [$iterm getInst]]} {
      incr diodes
    } else {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return [expr {$diodes ? "$count +$diodes" : $count}]
}

# Length per routing layer along the routed paths, in dbu, or "none" for a net without detailed wires. Patches
# and via enclosures are left out, so a net reads a micron or so below the router's own total.
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire isGlobalWire]} {
    return none
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
      $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous previous_x previous_y
        dict incr lengths $layer [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

proc format_lengths {lengths} {
  if {$lengths eq "none"} {
    return "not routed"
  }
  set parts {}
  set total 0
  foreach layer $::routing_layers {
    if {[dict exists $lengths $layer]} {
      lappend parts [format "%s %.1f" $layer [um [dict get $lengths $layer]]]
      set total [expr {$total + [dict get $lengths $layer]}]
    }
  }
  return [format "%.1f (%s)" [um $total] [join $parts ", "]]
}

# Tree cells
set tree {}
foreach inst [$block getInsts] {
  if {[tree_group [$inst getName]] ne ""} {
    lappend tree $inst
  }
}
if {[llength $tree] == 0} {
  fail "no clk_trunk_*, clk_centre, clk_htree_* or clk_balance_* cell in $::env(DATABASE)"
}
set clock_port ""
set clock_net NULL
foreach name {clk_trunk_0 clk_centre} {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [input_net $inst] ne "NULL" && [llength [[input_net $inst] getBTerms]] > 0} {
    set clock_net [input_net $inst]
    set clock_port [[lindex [$clock_net getBTerms] 0] getName]
    break
  }
}

# Stage from the clock port: the number of tree cells on the way, the cell itself included
set unreached {}
foreach inst $tree {
  set stage 1
  set net [input_net $inst]
  set path_ok 0
  while {$net ne "NULL" && $stage <= [llength $tree]} {
    if {[llength [$net getBTerms]] > 0 && [driver_of $net] eq "NULL"} {
      set path_ok 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [tree_group [$driver getName]] eq ""} {
      break
    }
    incr stage
    set net [input_net $driver]
  }
  if {$path_ok} {
    set stage_of([$inst getName]) $stage
  } else {
    set stage_of([$inst getName]) -
    lappend unreached [$inst getName]
  }
}

# Partition branches: the H-tree cells above a partition clock pin that drive nothing else. A cell that the branch
# shares with local taps stays in the H-tree.
set partition_cell [dict create]
set partition_taps {}
proc partition_only {inst} {
  foreach iterm [loads_of [output_net $inst]] {
    set load [$iterm getInst]
    if {![[$load getMaster] isBlock] && ![is_diode $load] && ![dict exists $::partition_cell [$load getName]]} {
      return 0
    }
  }
  return 1
}
foreach inst $tree {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [loads_of $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend partition_taps [list $inst "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set cell $inst} {$cell ne "NULL" && [tree_group [$cell getName]] eq "htree" && [partition_only $cell]} \
      {set cell [driver_of [input_net $cell]]} {
      dict set partition_cell [$cell getName] 1
      if {[input_net $cell] eq "NULL"} {
        break
      }
    }
  }
}

proc group_of {inst} {
  set group [tree_group [$inst getName]]
  if {$group eq "htree" && [dict exists $::partition_cell [$inst getName]]} {
    return "partition tap"
  }
  return [dict get {trunk trunk centre centre htree H-tree balance balance} $group]
}

# Local taps: H-tree cells that drive anything beyond the scripted tree, and the balancing chains below them
proc balance_chain {iterm} {
  set length 0
  set inst [$iterm getInst]
  while {[tree_group [$inst getName]] eq "balance"} {
    incr length
    set next NULL
    set net [output_net $inst]
    if {$net ne "NULL"} {
      foreach load [loads_of $net] {
        if {[tree_group [[$load getInst] getName]] eq "balance"} {
          set next [$load getInst]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set inst $next
  }
  return $length
}

set local_taps {}
foreach inst $tree {
  if {[group_of $inst] ne "H-tree"} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set chains {}
  set others [dict create]
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    set group [tree_group [$load getName]]
    if {$group eq "balance"} {
      lappend chains [balance_chain $iterm]
    } elseif {$group eq "" && ![is_diode $load]} {
      dict incr others [[$load getMaster] getName]
    }
  }
  if {[llength $chains] + [dict size $others] > 0} {
    lappend local_taps [list $inst $chains $others]
  }
}

# Report
set report [open $::env(OUT) w]
puts $report "Clock tree of [$block getName] in $::env(DATABASE)"
if {$clock_net ne "NULL"} {
  set box [[$block findBTerm $clock_port] getBBox]
  puts $report [format "Clock port %s at %.2f %.2f um" $clock_port [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
} else {
  puts $report "No clock port found at the input of clk_trunk_0 or clk_centre"
}
puts $report "Fanout counts the loads, and +N the antenna diodes beside them"
puts $report ""

set groups {trunk centre H-tree "partition tap" balance}
foreach group $groups {
  set cells($group) 0
  set lengths($group) [dict create]
  set routed($group) 0
  set unrouted($group) 0
}
if {$clock_net ne "NULL"} {
  set port_lengths [wire_lengths $clock_net]
  if {$port_lengths eq "none"} {
    incr unrouted(trunk)
  } else {
    incr routed(trunk)
    dict for {layer length} $port_lengths {
      dict incr lengths(trunk) $layer $length
    }
  }
}

set rows {}
foreach inst $tree {
  lappend rows [list [expr {$stage_of([$inst getName]) eq "-" ? 999 : $stage_of([$inst getName])}] [$inst getName] $inst]
}
set format "%-7s %-14s %-30s %-20s %18s  %-32s %6s  %s"
puts $report [format $format Stage Group Cell Master "Centre (um)" "Drives" Fanout "Wire (um)"]
if {$clock_net ne "NULL"} {
  puts $report [format $format 0 trunk "port $clock_port" - - [$clock_net getName] [fanout_of $clock_net] \
    [format_lengths $port_lengths]]
}
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  set inst [lindex $row 2]
  set group [group_of $inst]
  incr cells($group)
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set location [format "%.2f %.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  } else {
    set location unplaced
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    set net_name -
    set fanout 0
    set wire "no output net"
  } else {
    set net_name [$net getName]
    set fanout [fanout_of $net]
    set net_lengths [wire_lengths $net]
    set wire [format_lengths $net_lengths]
    if {$net_lengths eq "none"} {
      incr unrouted($group)
    } else {
      incr routed($group)
      dict for {layer length} $net_lengths {
        dict incr lengths($group) $layer $length
      }
    }
  }
  puts $report [format $format $stage_of([$inst getName]) $group [$inst getName] [[$inst getMaster] getName] \
    $location $net_name $fanout $wire]
}

# Stages
puts $report ""
puts $report "Cells per stage"
set stages {}
foreach inst $tree {
  if {$stage_of([$inst getName]) ne "-"} {
    dict lappend stages $stage_of([$inst getName]) [group_of $inst]
  }
}
foreach stage [lsort -integer [dict keys $stages]] {
  set counts [dict create]
  foreach group [dict get $stages $stage] {
    dict incr counts $group
  }
  set parts {}
  foreach group $groups {
    if {[dict exists $counts $group]} {
      lappend parts "[dict get $counts $group] $group"
    }
  }
  puts $report [format "  stage %2d: %3d cells (%s)" $stage [llength [dict get $stages $stage]] [join $parts ", "]]
}

# Taps
puts $report ""
puts $report "Taps"
foreach entry [lsort -dictionary -index 1 $partition_taps] {
  lassign $entry inst pin
  puts $report [format "  %-26s stage %-2s partition pin %s" [$inst getName] $stage_of([$inst getName]) $pin]
}
foreach entry [lsort -dictionary -index 0 [lmap entry $local_taps {list [[lindex $entry 0] getName] {*}$entry}]] {
  lassign [lrange $entry 1 end] inst chains others
  set loads [expr {[llength $chains] ? "balancing chains of [join $chains {, }] cells" : "no balancing chain"}]
  dict for {master count} $others {
    append loads ", $count $master"
  }
  puts $report [format "  %-26s stage %-2s local tree, %s" [$inst getName] $stage_of([$inst getName]) $loads]
}

# Totals
proc nets {count} {
  return [expr {$count == 1 ? "1 net" : "$count nets"}]
}

proc totals_line {label cells lengths routed unrouted} {
  set line [format "  %-14s %5d" $label $cells]
  if {$routed == 0} {
    return "$line  not routed ([nets $unrouted])"
  }
  set total 0
  foreach layer $::routing_layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    set total [expr {$total + $length}]
    append line [format " %9.1f" [um $length]]
  }
  append line [format " %11.1f" [um $total]]
  if {$unrouted > 0} {
    append line "  ([nets $unrouted] not routed)"
  }
  return $line
}

puts $report ""
puts $report "Totals (wire in um, the port's net counted with the trunk)"
set header [format "  %-14s %5s" Group Cells]
foreach layer $routing_layers {
  append header [format " %9s" $layer]
}
puts $report "$header       Total"
set all_cells 0
set all_lengths [dict create]
set all_routed 0
set all_unrouted 0
foreach group $groups {
  puts $report [totals_line $group $cells($group) $lengths($group) $routed($group) $unrouted($group)]
  incr all_cells $cells($group)
  incr all_routed $routed($group)
  incr all_unrouted $unrouted($group)
  dict for {layer length} $lengths($group) {
    dict incr all_lengths $layer $length
  }
}
puts $report [totals_line total $all_cells $all_lengths $all_routed $all_unrouted]

if {[llength $unreached] > 0} {
  puts $report ""
  puts $report "FAIL [llength $unreached] tree cells not driven from the clock port through the tree: [join $unreached { }]"
}
close $report
if {[llength $unreached] > 0} {
  puts stderr "clock_tree: [llength $unreached] tree cells not driven from the clock port, see $::env(OUT)"
  exit 1
}
