# SESSION
set kit $::env(KIT)
set flow_dir $::env(FLOW_DIR)
set kit_dir $flow_dir/$kit
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/common/design.tcl
source $kit_dir/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/ties.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/report.tcl
source $::env(LAYOUT_STEPS)

# Free sites on each side of every cell of the ring's fetch select, and of every other cell of the regions
# that the kit's region_padding lists. The padding of regions holds from the floorplan to global routing,
# and the cells that routed repair adds are placed without it.
set fetch_select_padding 3

proc pad_regions {} {
  global region_padding
  set block [ord::get_db_block]
  dict for {name sites} $region_padding {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "Padding: no region $name"
    }
    set cells {}
    foreach inst [$group getInsts] {
      set cell_name [string map {\\ {}} [$inst getName]]
      if {[string first u_sample_regs. $cell_name] != 0} {
        lappend cells [get_cells [string map {[ \\[ ] \\]} $cell_name]]
      }
    }
    set_placement_padding -instances $cells -left $sites -right $sites
  }
}

# scan_en is held constant in both modes, and the timer gives a constant net no slew, while sign-off limits the slew
# of every net. Where the kit asks for it, repair of slew and capacitance runs with the port free in the main mode,
# where it starts no constrained path.
proc with_scan_enable_free {script} {
  if {!$::repair_scan_enable_tree} {
    uplevel 1 $script
    return
  }
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# Every stage after synthesis times and repairs the same way, so these follow each read of the design.
proc apply_design_settings {} {
  global rc_file dont_use
  source $rc_file
  set_dont_use $dont_use

  # A kit's hold delay cells serve hold repair alone, routed repair's included, so that port buffers, setup
  # repair and the scan_en tree take ordinary buffers.
  if {[info exists ::hold_delay_cells]} {
    set cells [get_lib_cells $::hold_delay_cells]
    if {[llength $cells] == 0} {
      error "Hold repair: no cell matches $::hold_delay_cells"
    }
    unset_dont_use $cells
    reserve_for_hold_repair $cells
  }
  recover_area_on_slack

  # The fetch multiplexer gathers the coefficient read's lane results and the configuration registers into
  # one word, and its wires converge on it from the whole bank band. Three free sites on each side spread
  # its cells.
  set fetch_select [get_cells -quiet u_sample_regs.*]
  if {[llength $fetch_select] == 0} {
    error "Padding: no cell of u_sample_regs"
  }
  set_placement_padding -instances $fetch_select -left $::fetch_select_padding -right $::fetch_select_padding
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Stages up to placement time the functional mode at the slow corner with ideal clocks. From the clock
# tree on, a stage times both modes at the slow and the fast corner.
proc load_stage {name {clock_tree_built 0}} {
  global build_dir
  read_db $build_dir/$name.odb
  apply_design_settings
  set_layers
  if {$clock_tree_built} {
    read_timing_scenes
  } else {
    read_constraints
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# A query that finds nothing is counted, so that a constraint naming nothing fails the check of the stage.
# Without a mode the constraints of the main mode are read into the default one.
set unmatched_constraints {}
proc read_constraints {{clock_tree_built 0} {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_constraints "QUERY $args"
      }
      return $found
    }]
  }
  set ::clock_tree_built $clock_tree_built
  try {
    if {$mode eq ""} {
      read_sdc $::env(SDC)
    } else {
      read_sdc -mode $mode [file join [file dirname $::env(SDC)] $mode.sdc]
    }
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::unchecked_$query ::$query
    }
  }
}

# Scenes of every mode at the slow corner for setup and the fast one for hold, once the tree stands. The
# typical libraries are read too, for a scene of power at the end.
set timing_modes {func shift}
set timing_scenes {}
proc read_timing_scenes {} {
  global liberty timing_modes timing_scenes
  foreach file [concat $liberty(fast) $liberty(typical)] {
    read_liberty $file
  }
  foreach mode $timing_modes {
    read_constraints 1 $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
      lappend timing_scenes ${mode}_$corner
    }
  }
  source $::rc_file
}

# A copy of the extraction rules with every capacitance scaled: each table row is a distance, a coupling and a
# fringe capacitance, and a resistance.
proc write_scaled_rules {rules scale copy} {
  set in [open $rules]
  set out [open $copy w]
  set rows 0
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr rows
    }
    puts $out $line
  }
  close $in
  close $out
  if {$rows == 0} {
    error "Extraction rules: no table row in $rules"
  }
  puts "Extraction rules: $rows rows of $rules scaled by $scale into $copy"
}
