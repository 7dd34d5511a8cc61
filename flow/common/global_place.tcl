source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/regions.tcl
load_stage floorplan
pad_regions

# GLOBAL PLACEMENT
# Another seed gives another placement that the flow could equally have made.
set seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -density [region_density] -random_seed $seed

# SPARE CELLS
create_spare_groups

# TIE CELLS
share_tie_cells $tie_high $tie_fanout $tie_span
share_tie_cells $tie_low $tie_fanout $tie_span

# SCAN CHAINS
stitch_scan_chains $build_dir/scan_chains_placed.tsv
file copy -force $build_dir/scan_chains_placed.tsv $build_dir/scan_chains.tsv
build_scan_enable_tree scan_en $scan_enable_leaf_cell $buffer_cell $scan_enable_fanout
adopt_new_cells
hold_spare_cells 1

global_connect
write_stage_checks global_place
report_stage global_place
save_stage global_place
