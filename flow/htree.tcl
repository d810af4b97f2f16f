set ::stage_input $::env(BACK_FROM)
source flow/session_top.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(HTREE_BUFFER)]
set tree_buffers {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cell centred on x y (um); detailed placement puts it on a row
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc add_cell {master name input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

proc add_buffer {name input x y} {
  set inst [add_cell $::buffer_master $name $input $x $y]
  lappend ::tree_buffers $inst
  [[$inst findITerm X] getNet] setSigType CLOCK
  return [[$inst findITerm X] getNet]
}

# Cross and centre from the partitions' outlines
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [centre_of $die] die_x die_y
set west 0
set east [um [$die xMax]]
set south 0
set north [um [$die yMax]]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[um [$box xMax]] <= $die_x} {
    set west [expr {max($west, [um [$box xMax]])}]
  } else {
    set east [expr {min($east, [um [$box xMin]])}]
  }
  if {[um [$box yMax]] <= $die_y} {
    set south [expr {max($south, [um [$box yMax]])}]
  } else {
    set north [expr {min($north, [um [$box yMin]])}]
  }
}
set centre_x [expr {($west + $east) / 2}]
set centre_y [expr {($south + $north) / 2}]
set arm_length(west) [expr {$centre_x - [um [$core xMin]]}]
set arm_length(east) [expr {[um [$core xMax]] - $centre_x}]
set arm_length(south) [expr {$centre_y - [um [$core yMin]]}]
set arm_length(north) [expr {[um [$core yMax]] - $centre_y}]
set direction(west) {-1 0}
set direction(east) {1 0}
set direction(south) {0 -1}
set direction(north) {0 1}
puts [format "centre %.2f %.2f, cross %.2f um" $centre_x $centre_y [expr {$east - $west}]]

# Sinks of the clock port: partition clock pins and the top's registers and clock gates
set clock_port [$block findBTerm $::env(HTREE_CLOCK_PORT)]
set clock_net [$clock_port getNet]
set partition_pins {}
set local_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend local_sinks $iterm
  }
}
puts "[llength $partition_pins] partition clock pins, [llength $local_sinks] top clock sinks"

# H-tree nodes along the arms. Every level halves the branch length, and the longest arm sets the first,
# so every tap is the same wire length from the centre. Nodes past the end of a shorter arm are left out.
set levels $::env(HTREE_LEVELS)
set first_branch [expr {max($arm_length(west), $arm_length(east), $arm_length(south), $arm_length(north)) / 2}]
set nodes {}
foreach arm {west east south north} {
  lassign $direction($arm) dx dy
  set distances [list $first_branch]
  set parents [list centre]
  set names [list ${arm}]
  for {set level 1} {$level <= $levels} {incr level} {
    set branch [expr {$first_branch / pow(2, $level - 1)}]
    set next_distances {}
    set next_parents {}
    set next_names {}
    foreach distance $distances parent $parents name $names {
      if {$distance <= 0 || $distance >= $arm_length($arm)} {
        continue
      }
      set x [expr {$centre_x + $dx * $distance}]
      set y [expr {$centre_y + $dy * $distance}]
      dict set nodes $name [dict create parent $parent x $x y $y level $level used 0]
      if {$level < $levels} {
        set half [expr {$branch / 2}]
        lappend next_distances [expr {$distance - $half}] [expr {$distance + $half}]
        lappend next_parents $name $name
        lappend next_names ${name}0 ${name}1
      }
    }
    set distances $next_distances
    set parents $next_parents
    set names $next_names
  }
}
set taps [dict keys [dict filter $nodes script {name node} {expr {[dict get $node level] == $levels}}]]

proc nearest_tap {x y} {
  set best ""
  set best_distance 1e12
  foreach tap $::taps {
    set distance [expr {abs($x - [dict get $::nodes $tap x]) + abs($y - [dict get $::nodes $tap y])}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# A clock gate whose registers lie nearer to several taps is cloned: each copy takes the registers of one tap,
# stands at their centre and hangs on that tap, so that no gated tree spans more than one tap's reach. Placement
# spread the ingress bank's 130 registers over 1.6 mm of the west arm behind one gate, whose tree then arrived
# 1.2 ns after the rest of the top (record "inishmore_ra route 2"). The copies share the gate's enable and test
# enable; the original keeps its largest group.
set clones 0
foreach iterm $local_sinks {
  set gate [$iterm getInst]
  if {[lsearch -exact $::env(HTREE_GATE_CELLS) [[$gate getMaster] getName]] < 0} {
    continue
  }
  set output [$gate findITerm $::env(HTREE_GATE_OUTPUT)]
  set gated [$output getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach sink [$gated getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    lassign [centre_of [[$sink getInst] getBBox]] x y
    dict lappend groups [nearest_tap $x $y] $sink
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set keep ""
  dict for {tap sinks} $groups {
    if {$keep eq "" || [llength $sinks] > [llength [dict get $groups $keep]]} {
      set keep $tap
    }
  }
  set counts {}
  dict for {tap sinks} $groups {
    lappend counts "$tap [llength $sinks]"
    if {$tap eq $keep} {
      continue
    }
    set name "[$gate getName]_$tap"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin [$gate getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
        [$clone findITerm [$mterm getName]] connect [$pin getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm $::env(HTREE_GATE_OUTPUT)] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [centre_of [[$sink getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $sink disconnect
      $sink connect $net
    }
    place_at $clone [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    foreach pin [$clone getITerms] {
      if {[$pin getNet] eq $clock_net} {
        lappend local_sinks $pin
      }
    }
    incr clones
  }
  puts "clock gate [$gate getName] split by tap: [join $counts {, }]"
}
puts "$clones clock gate copies"

# Each top sink goes to its nearest tap, and a tap or branch with nothing below it is not built
set tap_sinks [dict create]
foreach iterm $local_sinks {
  lassign [centre_of [[$iterm getInst] getBBox]] x y
  dict lappend tap_sinks [nearest_tap $x $y] $iterm
}
foreach tap [dict keys $tap_sinks] {
  for {set name $tap} {$name ne "centre"} {set name [dict get $nodes $name parent]} {
    dict set nodes $name used 1
  }
}

# Trunk: the port's net runs north in the west margin to the first buffer at the west end of the arm,
# then buffers at most HTREE_TRUNK_STEP apart run east along the arm to the centre
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set trunk_start [expr {[um [$core xMin]] + [um [$buffer_master getWidth]]}]
set segments [expr {int(ceil(($centre_x - $trunk_start) / $::env(HTREE_TRUNK_STEP)))}]
set net $clock_net
for {set index 0} {$index < $segments} {incr index} {
  set x [expr {$trunk_start + $index * ($centre_x - $trunk_start) / $segments}]
  set net [add_buffer clk_trunk_$index $net $x $centre_y]
}
set centre_net [add_buffer clk_centre $net $centre_x $centre_y]
$clock_net setSigType CLOCK

# H-tree buffers, level by level
set node_net [dict create centre $centre_net]
for {set level 1} {$level <= $levels} {incr level} {
  dict for {name node} $nodes {
    if {[dict get $node level] != $level || ![dict get $node used]} {
      continue
    }
    dict set node_net $name [add_buffer clk_htree_$name [dict get $node_net [dict get $node parent]] \
      [dict get $node x] [dict get $node y]]
  }
}

# Partition taps: one branch to each column of partitions, then one buffer beside each clock pin, padded to
# the arm's number of stages. The branches are short, so their arrival is matched later by measurement.
set partition_taps {}
set columns [dict create]
foreach iterm $partition_pins {
  lassign [centre_of [$iterm getBBox]] x y
  dict lappend columns [expr {$x < $centre_x ? "west" : "east"}] $iterm
}
dict for {column pins} $columns {
  set x 0
  foreach iterm $pins {
    set x [expr {$x + [lindex [centre_of [$iterm getBBox]] 0] / [llength $pins]}]
  }
  set branch_net [add_buffer clk_htree_${column}_partitions $centre_net $x $centre_y]
  foreach iterm $pins {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set inside [expr {$pin_y < $centre_y ? 1 : -1}]
    set site [[$iterm getInst] getName]
    set net $branch_net
    for {set stage 2} {$stage <= $levels} {incr stage} {
      set y [expr {$pin_y + $inside * 4 * ($levels - $stage + 1)}]
      set net [add_buffer clk_htree_${site}_$stage $net $pin_x $y]
    }
    $iterm connect $net
    lappend partition_taps $net
  }
}

# Local taps: each tap buffer drives the root of its own tree
set local_taps {}
dict for {tap sinks} $tap_sinks {
  set net [dict get $node_net $tap]
  foreach iterm $sinks {
    $iterm connect $net
  }
  lappend local_taps $net
}
puts "[llength $tree_buffers] trunk and H-tree buffers, [llength $local_taps] local taps"

# Legal places for the tree, then held there
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}

# Local trees on the tap nets and on the gated clocks behind them. A clock gate's clock pin is a clock pin
# that no register check uses, and its output carries the gated clock.
set clock_nets {}
set gated_nets {}
foreach net $local_taps {
  lappend clock_nets [$net getName]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      set gated [get_nets -quiet -of_objects $output]
      if {$gated ne ""} {
        lappend gated_nets [[sta::sta_to_db_net $gated] getName]
      }
    }
  }
}
puts "[llength $gated_nets] gated clock nets"
# No dummy loads: the tree builder finds no layout for its dummy inverter and stops (CTS-0118)
clock_tree_synthesis -clk_nets [join [concat $clock_nets $gated_nets]] -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps matched on the placement estimate with the post-route trim's own steps, before the balancing delay reads
# the partition taps: their branches are short, and they came out of routing up to 0.35 ns ahead of the arms' taps
source flow/clock_trim_top.tcl
trim_tap_spread stdout "placement estimate"

# Balancing delay: each local tree is delayed until its registers' mean late arrival meets the partitions' registers'
# mean late arrival, which is the partition tap's arrival plus the partition's mean late latency inside. (The midpoint
# of the view's clock-tree arcs, the earliest early and the latest late arrival, lies about 0.14 ns before that mean
# at the slow corner.) With the top's registers at the partitions' mean, the top's port budgets, which count from
# its own registers, match those of flat timing, which count from every register.
set internal [partition_clock slow late_mean]

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Registers at the leaves below some nets, through buffers, delay cells and clock gates
proc tree_registers {nets} {
  set found {}
  set front $nets
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach pin [get_pins -of_objects $current -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
          lappend found $pin
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next $output_net
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set partition_arrival 0
foreach net $partition_taps {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_arrival [expr {$partition_arrival + [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] / [llength $partition_taps]}]
    }
  }
}
set target [expr {$partition_arrival + $internal}]
puts [format "partition taps at %.3f ns, mean late latency inside %.3f ns, register target %.3f ns (slow)" \
  $partition_arrival $internal $target]

# Latency of the clock's rising edge at a pin. A lock-up latch on an inverted clock sees it as a fall, and its
# rise arrival is half a period later.
proc latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc mean_arrival {pins} {
  set sum 0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A delay cell beside the loads that it takes over from a driver, or none again
proc insert_delay {master name driver loads} {
  lassign [centre_of [[[lindex $loads 0] getInst] getBBox]] x y
  set inst [add_cell $master $name [$driver getNet] $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
  }
  estimate_parasitics -placement
  return $inst
}

proc remove_delay {inst loads driver} {
  set net [[$inst findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [$driver getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

# Each branch below a tap (the tree that the tool built for its registers, each clock gate, each register
# driven straight from the tap) gets its own delay, since a gated branch arrives later by the gate and its tree.
# Cells go from the longest delay down, each kept while the branch's mean stays below the target plus the
# tolerance.
set delay_masters {}
foreach name $::env(HTREE_DELAY_CELLS) {
  lappend delay_masters [$db findMaster $name]
}
set tolerance $::env(HTREE_BALANCE_TOLERANCE)
foreach net $local_taps {
  set tap_name [string map {clk_htree_ "" _clk ""} [$net getName]]
  set tap_driver [driver_of $net]
  set branch 0
  foreach load_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    if {[get_property $load_pin is_register_clock]} {
      set registers [list $load_pin]
    } else {
      set outputs {}
      foreach output [get_pins -of_objects [get_cells -of_objects $load_pin] -filter "direction==output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend outputs $output_net
        }
      }
      set registers [tree_registers $outputs]
    }
    if {[llength $registers] == 0} {
      continue
    }
    set load [sta::sta_to_db_pin $load_pin]
    set driver $tap_driver
    set count 0
    set mean [mean_arrival $registers]
    foreach master $delay_masters {
      while {$mean < $target - $tolerance} {
        set inst [insert_delay $master clk_balance_${tap_name}_${branch}_$count $driver [list $load]]
        set trial [mean_arrival $registers]
        if {$trial > $target + $tolerance} {
          remove_delay $inst [list $load] $driver
          break
        }
        set mean $trial
        set driver [$inst findITerm X]
        incr count
      }
    }
    puts [format "%-12s branch %-3d %4d registers, mean %.3f ns, %d delay cells" $tap_name $branch \
      [llength $registers] $mean $count]
    incr branch
  }
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose

write_db $::env(LEVEL_DIR)/cts.odb
