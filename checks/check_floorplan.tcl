# SETTINGS
foreach name {KIT PLACED_DEF SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set kit $::env(KIT)
set def_file $::env(PLACED_DEF)
set chain_file $::env(SCAN_CHAINS)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
foreach file [list $def_file $chain_file $flow_dir/$kit/settings.tcl] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL setup: $file is missing or empty"
    exit 1
  }
}
source $flow_dir/$kit/settings.tcl

# TARGETS
# The tree and repair added 2 to 4% to the placed cell area in the trial layouts of both kits, so the
# final 62% needs about 56 to 61% here.
set utilization_target 62.0
set utilization_least [expr {$utilization_target / 1.10}]
set utilization_most [expr {$utilization_target / 1.01}]
set aspect_target 1.5
set aspect_tolerance 0.1
set middle_tolerance_pct 5.0
set top_signal_layer [dict get {asap7 M7 sg13g2 Metal5} $kit]
set most_flops_per_chain 400
set chain_count 20
set reset_ports {rst_n ring_rst_n}
set first_stage_pattern *_sync.stage1*

# Edge of each port, by the name before its index
set port_edges {
  clk south rst_n south adc_valid south adc_range south
  adc_p0a south adc_p0b south adc_p1a south adc_p1b south
  dither_p0a south dither_p0b south dither_p1a south dither_p1b south
  out_valid north out_p0 north out_p1 north
  ring_clk west ring_rst_n west ring_in_valid west ring_in_data west ring_out_valid west ring_out_data west
  scan_en east scan_in east scan_out east
}

# OPEN ITEMS
# A miss that signoff/pending lists as check_floorplan/KIT/ITEM with its reason is open, not failed.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  while {[gets $stream line] >= 0} {
    if {[regexp "^check_floorplan/$kit/(\\S+)\\s+(.*\\S)" $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $stream
}

# RESULTS
set passed 0
set failed 0
set open 0
set pending_used {}
proc judge {name ok detail} {
  global pending
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $name] && [llength [regexp -all -inline {\S+} [dict get $pending $name]]] >= 3} {
    incr ::open
    dict set ::pending_used $name 1
    puts "OPEN $name: $detail \[open: [dict get $pending $name]\]"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# The first few names of a list, for a message
proc some {names} {
  if {![llength $names]} {
    return ""
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return ": [join $shown {, }]"
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(slow) {
  read_liberty $file
}
read_def $def_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match -nocase *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] / $unit * [$master getHeight] / $unit}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
  [format "%.1f%% of a %.0f um2 core (target %.0f%%, so %.0f to %.0f%% when placed)" \
    $utilization $core_area $utilization_target $utilization_least $utilization_most]

# ASPECT
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, %.2f:1 (target %.1f:1)" [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] \
    $aspect $aspect_target]

# PIN SIDES
set die [$block getDieArea]
set pin_x {}
set pin_layers {}
set wrong_edge {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  dict set pin_layers $name [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict lappend pin_x $base $x
  if {![dict exists $port_edges $base]} {
    lappend wrong_edge "$name (no edge given)"
  } elseif {[dict get $port_edges $base] ne $edge} {
    lappend wrong_edge "$name on $edge, not [dict get $port_edges $base]"
  }
}
judge pins/placed [expr {![llength $unplaced]}] "[llength $unplaced] ports have no pin shape[some $unplaced]"
judge pins/edges [expr {![llength $wrong_edge]}] "[llength $wrong_edge] pins off their edge[some $wrong_edge]"

# South edge, west to east: half a's converters, then the clock and controls, then half b's.
proc span {ports} {
  global pin_x
  set xs {}
  foreach port $ports {
    if {[dict exists $pin_x $port]} {
      lappend xs {*}[dict get $pin_x $port]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set south_groups {
  {adc_p0a dither_p0a} {adc_p1a dither_p1a} {clk rst_n adc_valid adc_range} {adc_p0b dither_p0b} {adc_p1b dither_p1b}
}
set out_of_order {}
set previous {}
foreach group $south_groups {
  set here [span $group]
  if {![llength $here]} {
    lappend out_of_order "no pins of $group"
  } elseif {[llength $previous] && [lindex $here 0] <= [lindex $previous 1]} {
    lappend out_of_order "$group reaches west of [lindex $previous 2]"
  }
  set previous [concat $here [list $group]]
}
judge pins/south_order [expr {![llength $out_of_order]}] \
  "p0a, p1a, controls, p0b, p1b from west to east[expr {[llength $out_of_order] ? ": [join $out_of_order {; }]" : ""}]"

set die_width [expr {double([$die dx])}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_offset 100.0
if {[dict exists $pin_x clk]} {
  set clock_offset [expr {100.0 * abs([lindex [dict get $pin_x clk] 0] - $middle) / $die_width}]
}
judge pins/clock_middle [expr {$clock_offset <= $middle_tolerance_pct}] \
  [format "clk %.1f%% of the width from the middle (at most %.0f%%)" $clock_offset $middle_tolerance_pct]

set west_output [span out_p0]
set east_output [span out_p1]
set outputs [span {out_p0 out_valid out_p1}]
set output_offset [expr {[llength $outputs] ? 100.0 * abs(([lindex $outputs 0] + [lindex $outputs 1]) / 2.0 - $middle) / $die_width : 100}]
judge pins/north_order [expr {[llength $west_output] && [llength $east_output] && [lindex $west_output 1] < [lindex $east_output 0]
                              && $output_offset <= $middle_tolerance_pct}] \
  [format "out_p0 west of out_p1, the group %.1f%% of the width from the middle (at most %.0f%%)" \
    $output_offset $middle_tolerance_pct]

# ROUTING LAYERS
set tech [ord::get_db_tech]
proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  $layer getRoutingLevel
}
set top_number [layer_number $top_signal_layer]
set layer_faults {}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach name $layers {
    set number [layer_number $name]
    if {$number < 1 || $number > $top_number} {
      lappend layer_faults "$kind layer $name"
    }
  }
}
if {[layer_number [lindex $signal_layers end]] != $top_number} {
  lappend layer_faults "signals end on [lindex $signal_layers end], not $top_signal_layer"
}
dict for {name layer} $pin_layers {
  if {[layer_number $layer] < 1 || [layer_number $layer] > $top_number} {
    lappend layer_faults "pin $name on $layer"
  }
}
judge routing_layers [expr {![llength $layer_faults]}] \
  "signals [join $signal_layers -], clock [join $clock_layers -], pins within $top_signal_layer[some $layer_faults]"

# NETLIST TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The port, or the register output pin, that drives a net through buffers and inverters, and through
# clock gates by their clock pin.
proc source_of {net clock_pin} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set clock_input [$inst findITerm $clock_pin]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {$clock_input ne "NULL" && ![is_register $inst]} {
      set net [$clock_input getNet]
    } else {
      return "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Each net's readers, followed through buffers and inverters.
proc readers_of {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 10000 && [llength $pending]} {incr depth} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[llength [signal_inputs $inst]] == 1 && [llength $outputs] == 1 && ![is_register $inst]} {
        lappend pending [[lindex $outputs 0] getNet]
      } else {
        lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# REGISTERS
set register_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell ne "" && [llength [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      dict set register_masters [$master getName] 1
    }
  }
}
proc is_register {inst} {
  dict exists $::register_masters [[$inst getMaster] getName]
}
# A name read from the DEF keeps the escapes before its brackets, which the chain list lacks.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
}

# SCAN CHAINS
set chains {}
set stream [open $chain_file]
set line_number 0
set unread {}
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 0]]} {
    lappend unread $line_number
    continue
  }
  lassign $fields chain position clock instance cell output
  dict lappend chains $chain [list $instance $output]
}
close $stream
judge chains/read [expr {![llength $unread]}] "[llength $unread] lines of $chain_file unread[some $unread]"

set expected [lmap chain [lsort -integer [dict keys $chains]] { set chain }]
set wanted {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend wanted $chain
}
judge chains/count [expr {$expected eq $wanted}] "chains [lindex $expected 0] to [lindex $expected end], [llength $expected] in all, for scan_in\[0\] to scan_in\[[expr {$chain_count - 1}]\]"

set on_chains {}
set long {}
set mixed {}
set wrong_clock {}
set broken {}
set sync_ends {}
set unknown {}
set enable_faults {}
dict for {chain flops} $chains {
  if {[llength $flops] > $most_flops_per_chain} {
    lappend long "$chain ([llength $flops])"
  }
  set wanted_clock [expr {$chain == 0 ? "ring_clk" : "clk"}]
  set clocks {}
  set previous "scan_in\[$chain\]"
  foreach flop $flops {
    lassign $flop name output
    if {![dict exists $registers $name]} {
      lappend unknown $name
      continue
    }
    dict incr on_chains $name
    set inst [dict get $registers $name]
    set clock [source_of [[$inst findITerm [dict get $scan_pins clock]] getNet] [dict get $scan_pins clock]]
    dict set clocks $clock 1
    set input [$inst findITerm [dict get $scan_pins input]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [source_of [$input getNet] CLK] ne $previous} {
      lappend broken "chain $chain at $name"
    }
    set enable [$inst findITerm [dict get $scan_pins enable]]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [source_of [$enable getNet] CLK] ne "scan_en"} {
      lappend enable_faults $name
    }
    set previous "$name/$output"
  }
  set last [lindex $flops end]
  if {![dict exists $registers [lindex $last 0]]
      || "scan_out\[$chain\]" ni [readers_of [[[dict get $registers [lindex $last 0]] findITerm [lindex $last 1]] getNet]]} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $clocks] > 1} {
    lappend mixed "$chain ([dict keys $clocks])"
  } elseif {[dict keys $clocks] ne $wanted_clock} {
    lappend wrong_clock "$chain on [dict keys $clocks], not $wanted_clock"
  }
  if {[string match $first_stage_pattern [lindex $flops end 0]]} {
    lappend sync_ends "$chain ends on [lindex $flops end 0]"
  }
}
judge chains/known [expr {![llength $unknown]}] "[llength $unknown] listed flops are no register of the layout[some $unknown]"
judge chains/length [expr {![llength $long]}] "[llength $long] chains over $most_flops_per_chain flops[some $long]"
judge chains/one_domain [expr {![llength $mixed]}] "[llength $mixed] chains mix clocks[some $mixed]"
judge chains/clock [expr {![llength $wrong_clock]}] "chain 0 on ring_clk and the others on clk[some $wrong_clock]"
judge chains/stitched [expr {![llength $broken]}] "[llength $broken] breaks between scan_in, the listed flops and scan_out[some $broken]"
judge chains/scan_enable [expr {![llength $enable_faults]}] "[llength $enable_faults] flops whose scan enable does not come from scan_en[some $enable_faults]"
judge chains/synchronizer_end [expr {![llength $sync_ends]}] "[llength $sync_ends] chains end on a synchronizer's first stage[some $sync_ends]"

set twice {}
dict for {name count} $on_chains {
  if {$count > 1} {
    lappend twice $name
  }
}
judge chains/once [expr {![llength $twice]}] "[llength $twice] flops stand on more than one chain[some $twice]"

# The reset synchronizers are the flops that a reset port reaches at a pin other than the clock.
proc is_reset_synchronizer {inst} {
  global scan_pins reset_ports
  foreach iterm [signal_inputs $inst] {
    if {[[$iterm getMTerm] getName] ne [dict get $scan_pins clock] && [$iterm getNet] ne "NULL"
        && [source_of [$iterm getNet] [dict get $scan_pins clock]] in $reset_ports} {
      return 1
    }
  }
  return 0
}

# Spare flops stand off the chains with their clock pin on a tie-low cell.
proc is_tied_spare {inst} {
  global scan_pins tie_low
  if {[string first spare_ [$inst getName]] != 0} {
    return 0
  }
  set net [[$inst findITerm [dict get $scan_pins clock]] getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq [lindex $tie_low 0]}
}

set off_chain {}
set reset_sync_on_chain {}
set reset_sync_count 0
set spares {}
set spares_on_chain {}
dict for {name inst} $registers {
  set reset_sync [is_reset_synchronizer $inst]
  incr reset_sync_count $reset_sync
  if {[is_tied_spare $inst]} {
    lappend spares $name
    if {[dict exists $on_chains $name]} {
      lappend spares_on_chain $name
    }
  } elseif {$reset_sync && [dict exists $on_chains $name]} {
    lappend reset_sync_on_chain $name
  } elseif {!$reset_sync && ![dict exists $on_chains $name]} {
    lappend off_chain $name
  }
}
judge chains/full_scan [expr {![llength $off_chain]}] \
  "[dict size $on_chains] of [dict size $registers] flops on chains, [llength $spares] spare flops and [llength $off_chain] others off them[some $off_chain]"
judge chains/spares [expr {![llength $spares_on_chain]}] \
  "[llength $spares] spare flops with a tied clock, [llength $spares_on_chain] of them on a chain[some $spares_on_chain]"
judge chains/reset_synchronizers [expr {$reset_sync_count > 0 && ![llength $reset_sync_on_chain]}] \
  "$reset_sync_count reset synchronizer flops, [llength $reset_sync_on_chain] of them on a chain[some $reset_sync_on_chain]"

dict for {item reason} $pending {
  if {![dict exists $pending_used $item]} {
    judge pending/$item 0 "nothing fails under the row check_floorplan/$kit/$item: remove it"
  }
}

puts "$open open in $pending_file"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
