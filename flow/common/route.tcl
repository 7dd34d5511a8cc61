source $::env(FLOW_DIR)/common/init.tcl
load_stage global_route 1
source $kit_dir/eco.tcl

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]

# ROUTED REPAIR
# Setup, hold and the electrical limits are repaired on extracted wires, and each round is routed again.
# Where sign-off extracts the slow corner with the rules' capacitance scaled, the repair extracts with the
# same scale, so that its setup slack is read as sign-off reads it.
set repair_rules $extraction_rules
if {[dict exists $rc_corner_scale slow]} {
  set repair_rules $build_dir/repair_slow.rules
  write_scaled_rules $extraction_rules [dict get $rc_corner_scale slow] $repair_rules
}
with_scan_enable_free {
  repair_routed $repair_rules $repair_routed_options
}

# CHECKS
write_route_violations $report_dir/route.drc.rpt
check_antennas -report_file $report_dir/route.antennas.txt
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

global_connect
write_stage_checks route
report_port_registers route $timing_scenes $port_register_window
report_stage route
save_stage route
