source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/regions.tcl
source $::env(ECO_STEPS)
set release_dir $::env(ECO_RELEASE_DIR)
read_db $release_dir/final.odb
apply_design_settings
set_layers
read_timing_scenes
source $kit_dir/eco.tcl
set block [ord::get_db_block]

# START CELLS
# The plain fill cells of the release make room for the new cells and are placed again before routing.
# Other cells with the fill's name prefix, such as the decaps that antenna repair left, stay.
set start_status {}
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_count
  } else {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "ECO: $fill_count fill cells removed, [dict size $start_status] start cells"

# NETLIST UPDATE
# Registers and ports take the signals of the patched netlist. Nets that the update proves equal to
# nets of the layout keep their cells and wires, so only the new logic comes in, and cells that no
# longer drive anything go.
global_route -start_incremental
set changed_nets [take_netlist $::env(ECO_SCAN_NETLIST)]
puts "ECO: $changed_nets nets changed by the netlist update"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells added by the update"

# The update may hang new gates on an input port's own net, which it proves equal to the port buffer's
# output. They move behind the buffer, as every other load of the port.
set moved_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [net_loads $net] {
    if {[dict exists $start_status [[$iterm getInst] getName]] && [is_buffer_master [[$iterm getInst] getMaster]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set inside [[net_driver_of_inst $buffer] getNet]
  foreach iterm [net_loads $net] {
    if {![dict exists $start_status [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $inside
      incr moved_loads
    }
  }
}
puts "ECO: $moved_loads new loads of input ports moved behind the port buffers"

# PLACEMENT OF THE NEW CELLS
# Start cells stay locked until the new cells and the repair's cells are placed and routed.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The update puts new cells near all of their pins, clock and scan enable included. A new cell that shares
# a signal net with start cells is moved to the mean place of those cells, beside the logic that it serves.
# The others, which meet only new cells, take the mean place of their neighbours, a few times over so that
# they settle between their ends.
proc signal_neighbours {inst} {
  global scan_pins
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in [list [dict get $scan_pins clock] [dict get $scan_pins enable] [dict get $scan_pins input]]} {
      continue
    }
    set others [lmap other [$net getITerms] { if {[$other getInst] eq $inst} continue; $other getInst }]
    if {[llength $others] <= 16} {
      lappend neighbours {*}$others
    }
  }
  return $neighbours
}

proc move_to_mean {inst neighbours} {
  if {![llength $neighbours]} {
    return
  }
  set sum_x 0
  set sum_y 0
  foreach other $neighbours {
    lassign [inst_center $other] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / [llength $neighbours] - [$master getWidth] / 2)}] \
    [expr {round($sum_y / [llength $neighbours] - [$master getHeight] / 2)}]
}

set floating {}
foreach inst $added {
  set neighbours [signal_neighbours $inst]
  set anchors [lmap other $neighbours { if {![dict exists $start_status [$other getName]]} continue; set other }]
  if {[llength $anchors]} {
    move_to_mean $inst $anchors
  } else {
    lappend floating $inst
  }
}

# A new register goes beside the gate that drives its data input, so that its capture stays short.
foreach inst $floating {
  if {![is_scan_flop $inst]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [set driver [net_driver [$data getNet]]] ne ""} {
    move_to_mean $inst [list [$driver getInst]]
  }
}
set floating [lmap inst $floating { if {[is_scan_flop $inst]} continue; set inst }]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $floating {
    move_to_mean $inst [signal_neighbours $inst]
  }
}
puts "ECO: [expr {[llength $added] - [llength $floating]}] new cells placed beside start cells, [llength $floating] between new cells"

# New cells get the padding of their module, and each joins the region in which it now stands, so that
# legalization keeps it there.
apply_design_settings
set joined 0
foreach inst $added {
  foreach region [$block getRegions] {
    if {[inside_region $inst $region]} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
puts "ECO: $joined new cells joined the region in which they stand"
detailed_placement
check_placement -verbose

# CLOCK OF NEW REGISTERS
# The update hangs a new register on the clock port's net, at the root of the tree. It moves to a leaf net
# whose clock passes no clock gate, among those that clock a register within reach. Of these it takes the
# latest, because the new registers capture the end of the accumulator's add, whose registers sit behind
# the gates and are clocked later than the free-running ones.
proc ungated_clock_net {net} {
  global clock_gate_cells
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match $clock_gate_cells [$master getName]] || ![is_buffer_master $master] && ![string match -nocase *inv* [$master getName]]} {
      return 0
    }
    set net [[lindex [inst_signal_inputs $cell] 0] getNet]
  }
  return 0
}

set new_flops [lmap inst $added { if {![is_scan_flop $inst]} continue; set inst }]
estimate_parasitics -placement
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm [dict get $scan_pins clock]] getNet]
  if {$net eq "NULL" || ![ungated_clock_net $net]} {
    continue
  }
  set pin [get_pins [string map {\\ {}} [$inst getName]]/[dict get $scan_pins clock]]
  lappend leaf_sinks [list $inst $net [get_property $pin arrival_max_rise] [source_port $net]]
}

# Of the leaves that clock the twelve nearest such registers, the latest is taken.
set nearest_sinks 12
foreach flop $new_flops {
  set clock_pin [$flop findITerm [dict get $scan_pins clock]]
  set root_port [source_port [$clock_pin getNet]]
  lassign [inst_center $flop] x y
  set candidates {}
  foreach sink $leaf_sinks {
    lassign $sink inst net arrival port
    if {$port ne $root_port} {
      continue
    }
    lassign [inst_center $inst] ix iy
    lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $net $arrival]
  }
  if {![llength $candidates]} {
    error "ECO: no ungated clock leaf on $root_port for [$flop getName]"
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$nearest_sinks - 1}]]
  lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] distance net arrival
  $clock_pin disconnect
  $clock_pin connect $net
  puts "ECO: [$flop getName] clocked from [$net getName], arrival [format %.1f $arrival], [format %.1f [expr {double($distance) / [$block getDbUnitsPerMicron]}]] um away"
}

# SCAN CHAIN
# A new register goes into a chain of its clock, ahead of the nearest flop whose scan enable leaf has room
# for one more load, and takes that leaf. The chain list is written anew with the lengths that follow.
set chain_rows {}
set file [open $release_dir/scan_chains.tsv]
set chain_header [gets $file]
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $file

foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set nearest ""
  set nearest_distance Inf
  foreach row $chain_rows {
    lassign $row index position clock name
    if {$clock ne [clock_port_of $flop]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "ECO: chain $index flop $name is not in the layout"
    }
    set enable_net [[$inst findITerm [dict get $scan_pins enable]] getNet]
    if {[llength [net_loads $enable_net]] >= $scan_enable_fanout} {
      continue
    }
    lassign [inst_center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $row $inst]
    }
  }
  if {$nearest eq ""} {
    error "ECO: no chain on the clock of [$flop getName] has a scan enable leaf with room"
  }
  lassign $nearest row next
  lassign $row index position clock name
  set next_input [$next findITerm [dict get $scan_pins input]]
  set input_net [$next_input getNet]
  $next_input disconnect
  [$flop findITerm [dict get $scan_pins input]] connect $input_net
  $next_input connect [[scan_output_iterm $flop] getNet]
  set enable [$flop findITerm [dict get $scan_pins enable]]
  set old_enable [$enable getNet]
  $enable disconnect
  $enable connect [[$next findITerm [dict get $scan_pins enable]] getNet]
  if {$old_enable ne "NULL"} {
    remove_unread_drivers $old_enable
  }
  set flop_name [string map {\\ {}} [$flop getName]]
  set rows {}
  foreach other $chain_rows {
    lassign $other other_index other_position
    if {$other_index == $index && $other_position >= $position} {
      lset other 1 [expr {$other_position + 1}]
    }
    lappend rows $other
    if {$other_index == $index && $other_position == $position} {
      set output [[[scan_output_iterm $flop] getMTerm] getName]
      set rows [linsert $rows end-1 [list $index $position $clock $flop_name [[$flop getMaster] getName] $output]]
    }
  }
  set chain_rows $rows
  puts "ECO: $flop_name joins chain $index at position $position, ahead of $name ([format %.1f [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]] um away)"
}
set file [open $build_dir/scan_chains.tsv w]
puts $file $chain_header
foreach row $chain_rows {
  puts $file [join $row \t]
}
close $file

# REPAIR OF THE NEW LOGIC
# Start cells are held as they are, so that repair sizes and buffers only the new cells and their nets, and
# legalization moves only what repair added.
set start_cells [lmap inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} continue
  string map {\\ {}} [$inst getName]
}]
set_dont_touch [get_cells $start_cells]
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup {*}$repair_timing_options
repair_timing -hold {*}$repair_hold_options

set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach region [$block getRegions] {
    if {[inside_region $inst $region]} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
detailed_placement
unset_dont_touch [get_cells $start_cells]
puts "ECO: $joined cells of the repair joined the region in which they stand"

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
filler_placement $fill_cells
check_placement -verbose
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]

# The router moves neighbours for pin access unless they are locked, so start cells get their own status
# back only now.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect

# CHANGE LIST
# The start cells that the update swept, and the cells that the ECO added, for the frozen comparison.
set removed [lsort [lmap name [dict keys $start_status] {
  if {[$block findInst $name] ne "NULL"} continue
  string map {\\ {}} $name
}]]
set added [lsort [lmap inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
  string map {\\ {}} [$inst getName]
}]]
write_report $report_dir/eco.changes.txt \
  "removed [llength $removed]\n[join $removed \n]\nadded [llength $added]\n[join $added \n]\n"
puts "ECO: [llength $removed] start cells removed, [llength $added] cells added"

write_route_violations $report_dir/route.drc.rpt
check_antennas -report_file $report_dir/route.antennas.txt
report_stage route
save_stage route
