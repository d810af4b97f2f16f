# Shortest low time of rst_n that clears each register it reaches, in one mode at the slow corner
# sta -no_splash -exit flow/reset_pulse_probe.tcl, with LIBS (slow), SITE_NETLIST and TOP_NETLIST (the final
# netlists), SPEF (the flat check's flat_slow.spef), MODE and PINS: '*/RESET_B' in shift, where rst_n drives every
# reset tree, and '*reset_sync*/RESET_B' in func. Pins with no arrival are tied high.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SITE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design inishmore_ra
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/inishmore_ra.$::env(MODE).sdc

# Minimum pulse width of RESET_B held low, from the cell's Liberty table against the pin's slew. The table is read
# from the Liberty text, since OpenSTA reports pulse width checks on clock pins only.
proc pulse_table {cell} {
  if {[info exists ::tables($cell)]} {
    return $::tables($cell)
  }
  foreach lib $::env(LIBS) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
      set start [string first "cell ($cell)" $text]
    }
    if {$start < 0} {
      continue
    }
    set pin [string first "pin (\"RESET_B\")" $text $start]
    if {$pin < 0} {
      set pin [string first "pin (RESET_B)" $text $start]
    }
    set width [string first "min_pulse_width" $text $pin]
    set body [string range $text $width [expr {$width + 400}]]
    if {[regexp {index_1\s*\(\s*"([^"]+)"\s*\).*?values\s*\(\s*\\?\s*"([^"]+)"} $body -> slews widths]} {
      set ::tables($cell) [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $widths] ,]]
      return $::tables($cell)
    }
  }
  error "no RESET_B pulse width for $cell"
}

proc interpolate {table slew} {
  lassign $table slews widths
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $widths $i]
  set y1 [lindex $widths [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# A pin's low pulse is the port's, shortened where its falling edge arrives later than its rising one; a
# lengthened pulse gets no credit
set worst 0
set count 0
set worst_pin ""
foreach pin [get_pins -hierarchical $::env(PINS)] {
  set fall [get_property $pin arrival_max_fall]
  set rise [get_property $pin arrival_max_rise]
  if {$fall eq "" || $rise eq "" || $fall eq "INF" || $rise eq "INF" || $fall eq "-INF"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_fall], [get_property $pin slew_max_rise])}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set need [expr {[interpolate [pulse_table $cell] $slew] + max(0.0, $fall - $rise)}]
  incr count
  if {$need > $worst} {
    set worst $need
    set worst_pin [format "%s (%s, slew %.3f ns, falling edge %.3f ns after the rising one)" \
      [get_full_name $pin] $cell $slew [expr {$fall - $rise}]]
  }
}
if {$count == 0} {
  error "no RESET_B pin matching $::env(PINS) is reached from rst_n"
}
puts [format "%s: %d RESET_B pins reached, rst_n must stay low %.3f ns, set by %s" $::env(MODE) $count $worst $worst_pin]
