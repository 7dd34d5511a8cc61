source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/regions.tcl
load_stage global_place
pad_regions
source $kit_dir/eco.tcl

# REPAIR
estimate_parasitics -placement
with_scan_enable_free {
  repair_design {*}$repair_design_options
}

# DETAILED PLACEMENT
adopt_new_cells
detailed_placement
improve_placement

# SETUP REPAIR
# With ideal clocks, so that the tree starts from a placement that meets its constraints.
repair_timing -setup {*}$repair_timing_options
adopt_new_cells
detailed_placement
check_placement -verbose

global_connect
write_stage_checks place
report_stage place
save_stage place
