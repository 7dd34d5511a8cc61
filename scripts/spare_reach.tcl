set kit $::env(KIT)
set period [expr {$::env(PERIOD_NS) * 1e-9}]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/$kit/settings.tcl
source $flow_dir/$kit/eco.tcl
set_thread_count 1

# VIEWS
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(slow) {
  read_liberty $file
}

# BLOCK
# An input port drives the group's buffer, or the spare cell of another role, which drives one spare inverter
# further along the same row.
foreach {role cell count} $spare_group {
  dict set spare_cell $role $cell
}
set driver_role [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : "buffer"}]
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] spare_reach]
set unit [$block getDbUnitsPerMicron]
set longest [dict get {asap7 500.0 sg13g2 5000.0} $kit]
$block setDieArea [odb::new_Rect 0 0 [expr {round(($longest + 20) * $unit)}] [expr {20 * $unit}]]

set buffer [odb::dbInst_create $block [$db findMaster [dict get $spare_cell $driver_role]] spare_buffer]
set load [odb::dbInst_create $block [$db findMaster [dict get $spare_cell inverter]] spare_inverter]
foreach inst [list $buffer $load] {
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}

set source_net [odb::dbNet_create $block source]
set source [odb::dbBTerm_create $source_net source]
$source setIoType INPUT
lassign [[$buffer findITerm A] getAvgXY] found x y
set pin [odb::dbBPin_create $source]
odb::dbBox_create $pin [[$db getTech] findLayer $pin_layer_horizontal] $x $y [expr {$x + 10}] [expr {$y + 10}]
$pin setPlacementStatus PLACED
[$buffer findITerm A] connect $source_net

set detour_net [odb::dbNet_create $block detour]
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $detour_net
    set buffer_out [$iterm getMTerm]
  }
}
[$load findITerm A] connect $detour_net
ord::design_created

# TIMING
# The slew at the buffer's input is the median at the cell inputs of the release 2.2 layouts at the slow corner.
# Sign-off times with 5% of on-chip variation, so the late derate of the constraints applies here too.
source $rc_file
set input_slew [dict get {asap7 68e-12 sg13g2 169e-12} $kit]
set_input_transition [sta::time_sta_ui $input_slew] [get_ports source]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set budget [expr {0.05 * $period}]

proc arrival {pin edge} {
  sta::time_ui_sta [get_property [get_pins $pin] arrival_max_$edge]
}

# Buffer and wire delay of the worse edge, and the far end's slew, with the inverter's input a given
# distance in um from the buffer's output.
proc detour {length} {
  global buffer load unit buffer_out
  lassign [[$buffer findITerm [$buffer_out getName]] getAvgXY] found out_x out_y
  lassign [[$load findITerm A] getAvgXY] found in_x in_y
  $load setLocation [expr {[lindex [$load getLocation] 0] + $out_x + round($length * $unit) - $in_x}] 0
  estimate_parasitics -placement

  set output spare_buffer/[$buffer_out getName]
  set worst {}
  foreach edge {rise fall} {
    set start [arrival spare_buffer/A $edge]
    set cell [expr {[arrival $output $edge] - $start}]
    set wire [expr {[arrival spare_inverter/A $edge] - $start - $cell}]
    if {$worst eq "" || $cell + $wire > [dict get $worst delay]} {
      set worst [dict create delay [expr {$cell + $wire}] cell $cell wire $wire]
    }
  }
  dict set worst slew [sta::time_ui_sta [get_property [get_pins spare_inverter/A] slew_max]]
  return $worst
}

# SLEW LIMIT
# Repair holds every slew the margin of repair_design_options under the library's limit.
detour 1.0
with_output_to_variable checks {
  report_check_types -max_slew -verbose
}
if {![regexp {max slew\s+([0-9.]+)} $checks -> library_limit]} {
  error "Spare reach: unparsed slew check:\n$checks"
}
set slew_limit [expr {[sta::time_ui_sta $library_limit] * (1 - [dict get $repair_design_options -slew_margin] / 100.0)}]

# LENGTH
# The detour costs what its wire adds to the buffer's delay with no wire. The spare gate's own delay is the same
# wherever its group stands.
set no_wire [dict get [detour 0.0] delay]
proc fits {length} {
  global budget slew_limit no_wire
  set result [detour $length]
  expr {[dict get $result delay] - $no_wire <= $budget && [dict get $result slew] <= $slew_limit}
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

if {[fits $longest]} {
  error "Spare reach: $longest um still fits the budget, search further"
}
set low 0.0
set high $longest
while {$high - $low > 0.05} {
  set length [expr {($low + $high) / 2}]
  if {[fits $length]} {
    set low $length
  } else {
    set high $length
  }
}
set result [detour $low]
puts [format "Spare reach %s at %.3f ns: budget %s ps, input slew %s ps, detour %.1f um, distance %.1f um" \
  $kit [expr {$period * 1e9}] [ps $budget] [ps $input_slew] $low [expr {$low / 2}]]
puts [format "  %s %s ps, wire %s ps, %s ps over the driver with no wire (%s ps), far-end slew %s ps against %s ps" \
  [dict get $spare_cell $driver_role] [ps [dict get $result cell]] [ps [dict get $result wire]] \
  [ps [expr {[dict get $result delay] - $no_wire}]] [ps $no_wire] [ps [dict get $result slew]] [ps $slew_limit]]
