# Setup endpoints of a routed layout below a slack, by unit and by class of path, and the worst path of each unit
# split into clock arrivals, clock-to-output, cells, wires and setup, at the slow corner of the func mode.
foreach name {KIT_DIR BUDGET_NETLIST BUDGET_SPEF BUDGET_SDC BUDGET_REPORT} {
  if {![info exists ::env($name)]} {
    error "Budget: $name is not set"
  }
}
foreach file [list $::env(BUDGET_NETLIST) $::env(BUDGET_SPEF) $::env(BUDGET_SDC)] {
  if {![file readable $file]} {
    error "Budget: no file $file"
  }
}
set slack_limit [expr {[info exists ::env(BUDGET_SLACK_MAX)] ? $::env(BUDGET_SLACK_MAX) : 0.0}]

# VIEWS
source $::env(KIT_DIR)/settings.tcl
foreach file $liberty(slow) {
  read_liberty $file
}
read_verilog $::env(BUDGET_NETLIST)
link_design midleton_cal
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)

# UNITS AND CLASSES
# A register's unit is its place in the hierarchy, and its class the register's name without indices.
proc unit_of {name} {
  foreach {pattern unit} {
    {^u_learner\.g_history\[(\d)\]\.} {history $1}
    {^u_learner\.g_half\[(\d)\]\.g_phase\[(\d)\]\.u_lane\.} {learner lane $1.$2}
    {^u_learner\.g_slot\[(\d)\]\.} {bank slot $1}
    {^u_learner\.} {learner}
    {^g_half\[(\d)\]\.g_phase\[(\d)\]\.u_kernel\.} {kernel lane $1.$2}
    {^u_front\.} {front}
    {^u_output\.} {output}
    {^u_sample_regs\.} {sample registers}
    {^u_ring_node\.} {ring node}
  } {
    if {[regexp $pattern $name match first second]} {
      return [string map [list {$1} $first {$2} $second] $unit]
    }
  }
  return top
}

proc class_of {name} {
  if {[regexp {^([^/]+)/} $name match inst]} {
    set name $inst
  }
  regsub {\$_.*$} $name {} name
  regsub -all {\[\d+\]} $name {[]} name
  regsub {^.*\.} $name {} name
  return $name
}

# FAILING ENDPOINTS
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
set by_unit {}
set by_class {}
set worst {}
foreach end $ends {
  set slack [get_property $end slack]
  set to [get_full_name [get_property $end endpoint]]
  set from [get_full_name [get_property $end startpoint]]
  set unit [unit_of $to]
  set class "[class_of $from] > [class_of $to]"
  foreach {table key} [list by_unit $unit by_class "$unit: $class"] {
    set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0 0.0}}]
    lassign $entry count wns tns
    dict set $table $key [list [incr count] [expr {min($wns, $slack)}] [expr {$tns + min($slack, 0.0)}]]
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $end $to [get_property $end endpoint]]
  }
}

set lines {}
lappend lines "# [llength $ends] setup endpoints with slack at most $slack_limit ps"
lappend lines "# unit: endpoints, worst slack ps, total negative slack ps"
foreach key [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $key] count wns tns
  lappend lines [format "unit %-20s %5d %8.1f %9.1f" $key $count $wns $tns]
}
lappend lines "# unit and class (start register > end register)"
foreach key [lsort [dict keys $by_class]] {
  lassign [dict get $by_class $key] count wns tns
  lappend lines [format "class %-70s %5d %8.1f %9.1f" $key $count $wns $tns]
}

# WORST PATH OF EACH UNIT
# The data path alternates between cell arcs, which end on an output pin, and wires, which end on an input pin.
lappend lines "# worst path of each unit, ps: slack launch_clock capture_clock clock_to_q cells levels wires setup uncertainty crpr"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack end to endpoint
  # A path report frees the path ends found before it, so each worst path is found again.
  set end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set start [get_property $end startpoint]
  set previous ""
  set cells 0.0
  set wires 0.0
  set levels 0
  set first_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_arrival eq ""} {
      set first_arrival $arrival
    } elseif {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
      incr levels
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  sta::redirect_string_begin
  set failed [catch {
    report_checks -from $start -to $endpoint -path_delay max -format full_clock_expanded -digits 2
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "Budget: no path report for $to: $message"
  }

  # The launch register's clock pin is the last line before its output, which is the first point of the path.
  set launch ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\S (\S+)/CLK } $line match delay time name]} {
      set launch $time
      break
    }
  }
  if {$launch eq ""} {
    error "Budget: no launch clock pin in the path report for $to:\n$text"
  }
  set clock_to_q [expr {$first_arrival - $launch}]
  set capture {}
  set after_arrival 0
  foreach line [split $text \n] {
    if {[string match {*data arrival time*} $line]} {
      set after_arrival 1
    } elseif {$after_arrival && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)} $line match delay time description]} {
      lappend capture [list $delay $time $description]
    }
  }
  set edge ""
  set uncertainty ""
  set setup ""
  set crpr 0.0
  foreach entry $capture {
    lassign $entry delay time description
    if {$edge eq "" && [string match {clock * edge)} $description]} {
      set edge $time
    } elseif {$description eq "clock uncertainty"} {
      set uncertainty $delay
      set capture_latency [expr {$previous_time - $edge}]
    } elseif {$description eq "clock reconvergence pessimism"} {
      set crpr $delay
    } elseif {$description eq "library setup time"} {
      set setup $delay
    }
    set previous_time $time
  }
  if {$edge eq "" || $uncertainty eq "" || $setup eq ""} {
    error "Budget: unparsed path report for $to:\n$text"
  }
  set network [list {} $launch {} $capture_latency]
  lappend lines [format "path %-20s %7.1f %6.1f %6.1f %6.1f %6.1f %3d %6.1f %6.1f %6.1f %5.1f  %s" $unit $slack \
    [lindex $network 1] [lindex $network 3] $clock_to_q $cells $levels $wires [expr {-$setup}] [expr {-$uncertainty}] \
    $crpr $to]
}

set out [open $::env(BUDGET_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
