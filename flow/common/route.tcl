source $::env(FLOW_DIR)/common/init.tcl
load_stage global_route 1
source $kit_dir/eco.tcl

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1]

# ROUTED REPAIR
# Setup, hold and the electrical limits are repaired on extracted wires, and each round is routed again.
with_scan_enable_free {
  repair_routed $extraction_rules $repair_routed_options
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
