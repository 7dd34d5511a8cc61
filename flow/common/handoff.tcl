source $::env(FLOW_DIR)/common/init.tcl
load_stage final 1
set handoff_dir $::env(HANDOFF_DIR)

# PARASITICS
# A corner whose capacitance the kit scales has its own extraction, and the others share the nominal one.
foreach corner {slow typical fast} {
  set spef $build_dir/final.spef
  if {[dict exists $rc_corner_scale $corner]} {
    set spef $build_dir/final_$corner.spef
  }
  if {![file exists $spef]} {
    error "Parasitics: $spef is missing"
  }
  file copy -force $spef $handoff_dir/${top}_$corner.spef
}

# LAYOUT AND NETLIST
file copy -force $build_dir/final.gds $handoff_dir/$top.gds
file copy -force $build_dir/final.v $handoff_dir/$top.v

# ABSTRACT
# The block uses every layer up to its top grid layer, so each of them is blocked over the whole outline,
# and the chip reaches the block only at its edge pins and from above its supply straps.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# CONSTRAINTS
# The constraints are written as read on the final netlist, so port delays keep the reference register
# that the flow chose. Driving cells lose their library, so that each file serves every corner.
if {[llength $unmatched_constraints]} {
  error "Constraints match nothing: [join $unmatched_constraints {, }]"
}
foreach mode $timing_modes {
  write_sdc -mode $mode $handoff_dir/${top}_$mode.sdc
  set file [open $handoff_dir/${top}_$mode.sdc]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+} $text set_driving_cell text
  write_report $handoff_dir/${top}_$mode.sdc $text
}
