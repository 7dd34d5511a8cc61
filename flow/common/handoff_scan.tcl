source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set chain_list $::env(BUILD_DIR)/scan_chains.tsv
set faults {}
file delete $::env(HANDOFF_SCAN)

# CHAIN TABLE
# Lengths and polarity come from the scan test's table of the flow's chain list, clocks and order from the list.
set file [open $::env(HANDOFF_SCAN_TABLE)]
set table [read $file]
close $file
foreach name {chain_length chain_polarity} {
  if {![regexp [string cat $name {\s*\[CHAIN_COUNT\]\s*=\s*'\{([^\}]*)\}}] $table -> values]} {
    error "Scan: no $name in $::env(HANDOFF_SCAN_TABLE)"
  }
  set $name [split [string map {" " ""} $values] ,]
}

set listed {}
set clocks {}
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] chain position clock instance
  dict lappend listed $chain [list $position $instance]
  dict set clocks $chain $clock 1
}
close $file

# NETLIST
foreach file $liberty(slow) {
  read_liberty $file
}
read_verilog $handoff_dir/$top.v
link_design $top

# TRACE
# The scan inputs and scan_out ports reached from a net through buffers and inverters, with the inversions on the
# way. Any other reader is functional logic.
proc successors {net inversions} {
  global scan_pins
  set found {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    if {[string match {scan_out\[*} [get_full_name $port]]} {
      lappend found [list port [get_full_name $port] $inversions]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $pin lib_pin_name] eq [dict get $scan_pins input]} {
      lappend found [list flop $cell $inversions]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend found {*}[successors [get_nets -of_objects $output] \
        [expr {$inversions + [get_property $lib_cell is_inverter]}]]
    }
  }
  return $found
}

# Each chain is followed from its scan_in port, one flop at a time, until it reaches a port. An output named with
# a trailing N drives the complement of the flop's state.
set rows {}
set flop_count 0
for {set chain 0} {$chain < [llength $chain_length]} {incr chain} {
  set sources [list [get_nets -quiet "scan_in\[$chain\]"] 0]
  set flops {}
  set polarity 0
  set end ""
  while {$end eq "" && [llength $flops] <= [llength [dict get $listed $chain]]} {
    set next {}
    foreach {net inversions} $sources {
      if {$net ne "" && $net ne "NULL"} {
        lappend next {*}[successors $net $inversions]
      }
    }
    set readers [llength $next]
    if {$readers != 1} {
      break
    }
    lassign [lindex $next 0] kind object inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend flops [string map {\\ {}} [get_full_name $object]]
    set sources {}
    foreach pin [get_pins -of_objects $object -filter "direction==output"] {
      if {[get_property $pin lib_pin_name] in $scan_outputs} {
        lappend sources [get_nets -quiet -of_objects $pin] [string match *N [get_property $pin lib_pin_name]]
      }
    }
  }
  incr flop_count [llength $flops]

  set order [lmap flop [lsort -integer -index 0 [dict get $listed $chain]] { lindex $flop 1 }]
  set length [lindex $chain_length $chain]
  set listed_polarity [lindex $chain_polarity $chain]
  if {$end eq ""} {
    dict lappend faults broken "chain $chain: $readers scan readers after [llength $flops] flops"
  } elseif {$end ne "scan_out\[$chain\]"} {
    dict lappend faults broken "chain $chain: ends at $end"
  }
  if {[llength $flops] != $length} {
    dict lappend faults length "chain $chain: [llength $flops] flops in the netlist, $length in the list"
  } elseif {$flops ne $order} {
    dict lappend faults order "chain $chain: the netlist's order differs from the list's"
  }
  if {$polarity != $listed_polarity} {
    dict lappend faults polarity "chain $chain: polarity $polarity in the netlist, $listed_polarity in the list"
  }
  if {[dict size [dict get $clocks $chain]] != 1} {
    dict lappend faults clock "chain $chain: clocks [dict keys [dict get $clocks $chain]]"
  }
  lappend rows [list $chain [lindex [dict keys [dict get $clocks $chain]] 0] $length \
    [expr {$listed_polarity ? "inverting" : "non-inverting"}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# REPORT
set out [open $::env(BUILD_DIR)/reports/handoff_scan.checks.txt w]
puts $out "# [llength $rows] chains, $flop_count flops traced from scan_in to scan_out in $top.v"
foreach check {broken length order polarity clock} {
  set found [expr {[dict exists $faults $check] ? [dict get $faults $check] : {}}]
  puts $out "scan_$check [llength $found]"
  foreach item [lrange $found 0 19] {
    puts $out "# $check: $item"
  }
}
close $out
if {[dict size $faults]} {
  error "Scan: [join [dict keys $faults] {, }] wrong, see reports/handoff_scan.checks.txt"
}

# CHAIN LIST
set out [open $::env(HANDOFF_SCAN) w]
puts $out [join {"# chain" clock length polarity scan_in scan_out} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "Scan: [llength $rows] chains of $top.v match the chain list"
