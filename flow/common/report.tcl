proc master_kind {master} {
  global tap_cell tie_high tie_low clock_gate_cells
  set name [$master getName]
  if {$name eq $tap_cell} { return tap }
  if {[$master getType] eq "CORE_SPACER"} { return fill }
  if {$name in [list [lindex $tie_high 0] [lindex $tie_low 0]]} { return tie }
  if {[string match $clock_gate_cells $name]} { return clock_gate }
  if {[is_scan_master $master]} { return scan_flop }
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if {$cell eq ""} { return other }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} { return flop }
  return logic
}

proc stage_figures {} {
  global threshold_pattern
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set kinds {}
  set counts [dict create cells 0 tap 0 fill 0 tie 0 clock_gate 0 scan_flop 0 flop 0 buffer 0 inverter 0 logic 0 other 0]
  set cell_area 0.0
  set tap_area 0.0
  set thresholds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      dict set kinds $name [master_kind $master]
    }
    set kind [dict get $kinds $name]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    dict incr counts $kind
    if {$kind eq "tap"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {$kind eq "fill"} {
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {$threshold_pattern ne "" && [regexp $threshold_pattern $name -> flavour]} {
      dict incr thresholds $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
  set figures [dict create \
    core_width_um [format %.2f [expr {[$core dx] / double($unit)}]] \
    core_height_um [format %.2f [expr {[$core dy] / double($unit)}]] \
    core_area_um2 [format %.1f $core_area] \
    cell_area_um2 [format %.1f $cell_area] \
    tap_area_um2 [format %.1f $tap_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $core_area}]]]
  dict for {kind count} $counts {
    dict set figures ${kind}_count $count
  }
  dict for {flavour count} $thresholds {
    dict set figures threshold_${flavour}_pct [format %.1f [expr {100.0 * $count / [dict get $counts cells]}]]
  }
  return $figures
}

# The worst slack in seconds of one scene, late (max) or early (min), or "" where it has no path.
proc scene_slack {scene side} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -format end -group_path_count 1 -digits 6
  }
  set slacks [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text]
  set values [lmap {match slack} $slacks { set slack }]
  if {![llength $values]} {
    return ""
  }
  sta::time_ui_sta [tcl::mathfunc::min {*}$values]
}

# Timing on wires estimated from the placement: with ideal clocks at the slow corner up to placement, and
# from the tree on in every scene, setup at the slow corner and hold at the fast one.
proc report_stage {stage {more {}}} {
  global report_dir timing_scenes
  set figures [dict merge [stage_figures] $more]
  if {$stage ne "floorplan"} {
    if {![llength $timing_scenes]} {
      estimate_parasitics -placement
    }
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
      > $report_dir/$stage.timing.txt
    report_checks -path_delay max -group_path_count 200 -format end > $report_dir/$stage.endpoints.txt
    dict set figures setup_wns_ns [format %.4f [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]]
    dict set figures setup_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    if {[llength $timing_scenes]} {
      report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
        > $report_dir/$stage.hold.txt
      dict set figures hold_wns_ns [format %.4f [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e9}]]
      dict set figures hold_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
      foreach scene $timing_scenes {
        foreach side {max min} name {setup hold} {
          set slack [scene_slack $scene $side]
          if {$slack ne ""} {
            dict set figures ${name}_slack_${scene}_ns [format %.4f [expr {$slack * 1e9}]]
          }
        }
      }
    }
  }
  if {[file exists $report_dir/$stage.drc.rpt]} {
    set file [open $report_dir/$stage.drc.rpt]
    dict set figures drc_markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  set out [open $report_dir/$stage.figures.txt w]
  dict for {name value} $figures {
    puts $out "$name $value"
  }
  close $out
  puts "Figures of $stage: $figures"
}

# CHECKS

# A name that belongs to a cell and to a net makes the written netlist unreadable, and its net loses its
# parasitics. Every net that the flow makes therefore takes its port's name, or its cell's with "_net".
proc shared_names {} {
  set block [ord::get_db_block]
  set shared {}
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      lappend shared [$inst getName]
    }
  }
  return $shared
}

# The four checks that fail CI: endpoints that nothing constrains, constraints that match nothing, supply
# pins that no net reaches and names that a cell and a net share.
proc write_stage_checks {stage} {
  global report_dir
  check_setup -verbose -unconstrained_endpoints > $report_dir/$stage.unconstrained.txt
  set file [open $report_dir/$stage.unconstrained.txt]
  set text [read $file]
  close $file
  set unconstrained 0
  if {[string trim $text] ne "" && ![regexp {(\d+) unconstrained endpoints?} $text -> unconstrained]} {
    error "Checks: the unconstrained endpoints report could not be read"
  }

  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set shared [shared_names]

  set out [open $report_dir/$stage.checks.txt w]
  puts $out "unconstrained_endpoints $unconstrained"
  puts $out "unmatched_constraints [llength $::unmatched_constraints]"
  puts $out "unconnected_supply_pins [llength $unconnected]"
  puts $out "shared_names [llength $shared]"
  foreach line $::unmatched_constraints {
    puts $out "# unmatched: $line"
  }
  foreach pin [lrange $unconnected 0 99] {
    puts $out "# unconnected: $pin"
  }
  foreach name [lrange $shared 0 99] {
    puts $out "# shared: $name"
  }
  close $out
  return $shared
}

proc write_report {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# PORT REGISTERS

# Latency in seconds of each register clock pin of a clock in a scene, midway between early and late
# arrival of the rising edge. Clock gates are no sinks of the tree and are left out.
proc clock_sink_latencies {clock scene} {
  global clock_gate_cells
  set head "($clock ^) r "
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match $clock_gate_cells [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set latencies [get_full_name [get_property $pin instance]] [sta::time_ui_sta [expr {($early + $late) / 2}]]
    }
  }
  return $latencies
}

# Registers that a data port reaches, or that reach one, through logic alone.
proc port_registers {} {
  global untimed_ports
  set registers {}
  foreach port [get_ports *] {
    if {[get_name $port] in $untimed_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set registers [get_full_name [get_property $pin instance]] [get_name $port]
    }
  }
  return $registers
}

# Clock arrival at the port registers against the mean over all registers of their clock, in every scene.
# The window is in seconds, and so is the worst offset returned.
proc report_port_registers {stage scenes window} {
  global report_dir
  set registers [port_registers]
  set out [open $report_dir/$stage.port_registers.txt w]
  puts $out "# clock scene registers mean_ps min_ps max_ps port_registers worst_offset_ps register port"
  set worst 0.0
  foreach clock [lmap object [all_clocks] { get_name $object }] {
    foreach scene $scenes {
      set latencies [clock_sink_latencies $clock $scene]
      if {![dict size $latencies]} {
        continue
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offsets {}
      dict for {name port} $registers {
        if {[dict exists $latencies $name]} {
          lappend offsets [list [expr {abs([dict get $latencies $name] - $mean)}] $name $port]
        }
      }
      set offsets [lsort -real -decreasing -index 0 $offsets]
      lassign [lindex $offsets 0] offset name port
      if {$offset eq ""} {
        set offset 0.0
      }
      set worst [expr {max($worst, $offset)}]
      puts $out [format "%s %s %d %.1f %.1f %.1f %d %.1f %s %s" $clock $scene [llength $values] \
        [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [llength $offsets] [expr {$offset * 1e12}] $name $port]
      foreach entry $offsets {
        if {[lindex $entry 0] > $window} {
          puts $out [format "#   over %.1f ps: %.1f ps %s (%s)" [expr {$window * 1e12}] \
            [expr {[lindex $entry 0] * 1e12}] [lindex $entry 1] [lindex $entry 2]]
        }
      }
    }
  }
  close $out
  return $worst
}
