set level $::env(LEVEL)
source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corners {slow typical fast}
set faults {}

# Nominal voltage and temperature of a Liberty file
proc operating_point {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set text [read $file 200000]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    error "Liberty: no nominal voltage or temperature in $path"
  }
  list [expr {double($voltage)}] [expr {double($temperature)}]
}

# An arc of the role into the pin, from one of the clocks or from anywhere
proc has_arc {roles pin role clocks} {
  if {![dict exists $roles $pin]} {
    return 0
  }
  foreach arc [dict get $roles $pin] {
    lassign $arc related name
    if {$name eq $role && ($clocks eq "" || $related in $clocks)} {
      return 1
    }
  }
  return 0
}

# LIBRARIES
# Every library is read ahead of the scenes of the corner order, which take no library read later.
foreach file $liberty(slow) {
  read_liberty $file
}
foreach corner $corners {
  read_liberty $handoff_dir/${top}_$corner.lib
}

# NETLIST AND CONSTRAINTS
# Each mode's constraints must read on the final netlist without a warning. The functional mode is read
# as the default one, whose clocks the views are checked against.
read_verilog $handoff_dir/$top.v
link_design $top
foreach mode {func shift} {
  set arguments [expr {$mode eq "func" ? {} : [list -mode $mode]}]
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$arguments $handoff_dir/${top}_$mode.sdc} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    dict lappend faults sdc_$mode $message
  }
  foreach line [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text] {
    dict lappend faults sdc_$mode $line
  }
}

# Clocks, inputs and outputs of the functional mode, by port name
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set directions {}
foreach port [get_ports *] {
  dict set directions [get_full_name $port] [get_property $port direction]
}

# TIMING VIEWS
# Every port is a pin in the same direction, every clock has its tree delays, every data input has setup
# and hold checks and every output a clock-to-output arc. The nominal voltage and temperature are those
# of the corner's cell libraries.
set summary {}
foreach corner $corners {
  set cell [lindex [get_lib_cells -quiet ${top}_${level}_$corner/$top] 0]
  if {$cell eq ""} {
    error "Liberty: ${top}_$corner.lib holds no cell ${top}_${level}_$corner/$top"
  }

  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  dict for {name direction} $directions {
    if {![dict exists $pins $name]} {
      dict lappend faults ${corner}_missing_pins $name
    } elseif {[dict get $pins $name] ne $direction} {
      dict lappend faults ${corner}_pin_directions "$name [dict get $pins $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $directions $name]} {
      dict lappend faults ${corner}_extra_pins $name
    }
  }

  set roles {}
  set arc_count 0
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set related [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend roles [[$arcs to] name] [list $related [$arcs role]]
    incr arc_count
  }
  dict for {name direction} $directions {
    if {$name in $clock_ports} {
      if {![has_arc $roles $name "max clock tree path" {}] || ![has_arc $roles $name "min clock tree path" {}]} {
        dict lappend faults ${corner}_clock_tree $name
      }
    } elseif {$direction eq "input" && $name ni $untimed_ports} {
      if {![has_arc $roles $name setup $clock_ports] || ![has_arc $roles $name hold $clock_ports]} {
        dict lappend faults ${corner}_input_checks $name
      }
    } elseif {$direction eq "output" && ![has_arc $roles $name "Reg Clk to Q" $clock_ports]} {
      dict lappend faults ${corner}_output_arcs $name
    }
  }

  set expected [operating_point [lindex $liberty($corner) 0]]
  set written [operating_point $handoff_dir/${top}_$corner.lib]
  if {$written ne $expected} {
    dict lappend faults ${corner}_operating_point "$written against $expected"
  }
  dict set summary $corner "[dict size $pins] pins, $arc_count arc sets, [lindex $written 0] V, [lindex $written 1] C"
}

# CORNER ORDER
# An unconnected copy of the block is timed with each view in a scene of its own, in a design that
# replaces the netlist. Its longest clock-to-output delay must fall from the slow corner to the fast one.
foreach corner $corners {
  define_scene $corner -liberty $handoff_dir/${top}_$corner.lib
}
set scratch [file tempfile holder]
puts $scratch "module handoff_holder; endmodule"
close $scratch
read_verilog $holder
file delete $holder
link_design handoff_holder
make_instance block ${top}_${level}_slow/$top
set output_delays {}
foreach corner $corners {
  set longest 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
    if {[$edge role] ne "Reg Clk to Q"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set longest [expr {max($longest, [$edge arc_delay $arc [sta::find_scene $corner] max])}]
    }
  }
  dict set output_delays $corner $longest
}
foreach faster [lrange $corners 1 end] slower [lrange $corners 0 end-1] {
  set early [expr {[dict get $output_delays $faster] * 1e12}]
  set late [expr {[dict get $output_delays $slower] * 1e12}]
  if {$early <= 0 || $early >= $late} {
    dict lappend faults corner_order [format "%s %.1f ps against %s %.1f ps" $faster $early $slower $late]
  }
}

# REPORT
set checks {corner_order sdc_func sdc_shift}
foreach corner $corners {
  foreach check {missing_pins extra_pins pin_directions clock_tree input_checks output_arcs operating_point} {
    lappend checks ${corner}_$check
  }
}
set out [open $::env(BUILD_DIR)/reports/handoff_liberty.checks.txt w]
dict for {corner text} $summary {
  puts $out "# ${top}_$corner.lib: $text, longest clock to output\
    [format %.1f [expr {[dict get $output_delays $corner] * 1e12}]] ps"
}
foreach check $checks {
  set found [expr {[dict exists $faults $check] ? [dict get $faults $check] : {}}]
  puts $out "lib_$check [llength $found]"
  foreach item [lrange $found 0 19] {
    puts $out "# $check: $item"
  }
}
close $out
if {[dict size $faults]} {
  error "Timing views: [join [dict keys $faults] {, }] wrong, see reports/handoff_liberty.checks.txt"
}
puts "Timing views of $top match the final netlist"
