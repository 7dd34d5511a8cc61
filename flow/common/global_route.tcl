source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/regions.tcl
load_stage cts 1
pad_regions
source $kit_dir/eco.tcl

# GLOBAL ROUTE
# Global routing stops with an error on any overflow, so that detailed routing never starts on a
# congested layout. Nets are routed without timing weights: weighted routes kept the bank band's nets
# short across the strap columns and left edges there over their adjusted capacity, and setup met with
# the same margin after the repair below.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/global_route_first.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR ON GLOBAL ROUTES
# A route that leaves no edge over its capacity stores no markers and writes no report, and would report the
# first route's markers, so those are cleared and an empty report stands until the route writes its own.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
write_report $report_dir/global_route.congestion.rpt "no gcell edge over the adjusted capacity\n"
global_route -start_incremental
with_scan_enable_free {
  repair_design {*}$repair_design_options
}
repair_timing -setup {*}$repair_timing_options
repair_timing -hold {*}$repair_hold_options
adopt_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
if {$diode_cell ne ""} {
  repair_antennas $diode_cell -ratio_margin 10
  check_placement -verbose
}

# FILL
filler_placement $fill_cells
check_placement -verbose

global_connect
write_stage_checks global_route
report_port_registers global_route $timing_scenes $port_register_window
report_stage global_route
save_stage global_route
