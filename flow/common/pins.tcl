# Ports along each edge, west to east on the south and north edges and south to north on the west and
# east edges, spread over the given share of the edge. A bus runs from bit 0. clk is the middle pin of
# the south edge, and each scan input sits beside its scan output.
set scan_ports {}
for {set bit 0} {$bit < 20} {incr bit} {
  if {$bit == 10} {
    lappend scan_ports scan_en
  }
  lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set pin_edges [list \
  south {0.03 0.97} {
    adc_p0a dither_p0a adc_p1a dither_p1a
    rst_n adc_valid clk adc_range
    adc_p0b dither_p0b adc_p1b dither_p1b
  } \
  north {0.30 0.70} {out_p0 out_valid out_p1} \
  west {0.25 0.75} {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data} \
  east {0.03 0.97} $scan_ports]

proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit_name [$bterm getName]
    if {[string first "$name\[" $bit_name] == 0
        && [regexp {^\[(\d+)\]$} [string range $bit_name [string length $name] end] -> index]} {
      lappend bits [list $index $bit_name]
    }
  }
  if {![llength $bits]} {
    error "Pins: no port $name"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_block_pins {} {
  global pin_edges pin_layer_horizontal pin_layer_vertical
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($unit)}]
  set y0 [expr {[$die yMin] / double($unit)}]
  set x1 [expr {[$die xMax] / double($unit)}]
  set y1 [expr {[$die yMax] / double($unit)}]
  set placed {}
  foreach {edge share ports} $pin_edges {
    set names [concat {*}[lmap port $ports { port_bits $port }]]
    lassign $share first last
    set count [llength $names]
    set index 0
    foreach name $names {
      set along [expr {$first + ($last - $first) * ($index + 0.5) / $count}]
      switch $edge {
        south { set location [list [expr {$x0 + $along * ($x1 - $x0)}] $y0]; set layer $pin_layer_vertical }
        north { set location [list [expr {$x0 + $along * ($x1 - $x0)}] $y1]; set layer $pin_layer_vertical }
        west { set location [list $x0 [expr {$y0 + $along * ($y1 - $y0)}]]; set layer $pin_layer_horizontal }
        east { set location [list $x1 [expr {$y0 + $along * ($y1 - $y0)}]]; set layer $pin_layer_horizontal }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      lappend placed $name
      incr index
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "Pins: ports without a side: $missing"
  }
}
