set level $::env(LEVEL)
source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
read_db $::env(BUILD_DIR)/final.odb
foreach file $liberty($corner) {
  read_liberty $file
}

# FUNCTIONAL CONSTRAINTS
# The driving cells are left out, since the model would count the clock port's driver into every arc.
set file [open $handoff_dir/${top}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_driving_cell }]
close $file
set scratch [file tempfile constraints]
puts $scratch [join $lines \n]
close $scratch
read_sdc $constraints
file delete $constraints

# PARASITICS
# Every driven net must carry its extracted wire at this corner. A driver that is the only pin of its net, or has
# no net at all (an unread adder carry on ASAP7), has no wire in the layout, so the extraction leaves it out.
read_spef $handoff_dir/${top}_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)} $annotation -> count listed]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]
    || [llength [regexp -all -inline {\S+} $listed]] != $count} {
  error "Parasitics: unparsed annotation report at the $corner corner:\n$annotation"
}
set missing {}
set no_wire {}
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "Parasitics: unannotated driver $name is no pin of the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || [llength $net] == 0} {
    lappend no_wire "$name, no net"
  } elseif {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    lappend no_wire "$name, only pin of [get_full_name $net]"
  } else {
    lappend missing "$name, net [get_full_name $net]"
  }
}

set out [open $::env(BUILD_DIR)/reports/handoff_parasitics_$corner.checks.txt w]
puts $out "# ${top}_$corner.spef: $count drivers unannotated, [llength $no_wire] of them without a wire"
puts $out "spef_unannotated_nets [llength $missing]"
puts $out "spef_partially_annotated_nets $partial"
foreach item [concat [lrange $missing 0 19] [lmap pin [lrange $no_wire 0 19] { string cat "no wire: " $pin }]] {
  puts $out "# $item"
}
close $out
if {[llength $missing] || $partial} {
  error "Parasitics: [llength $missing] unannotated and $partial partly annotated nets at the $corner corner,\
    see reports/handoff_parasitics_$corner.checks.txt"
}

# TIMING MODEL
write_timing_model -library_name ${top}_${level}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
