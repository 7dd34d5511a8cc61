source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/regions.tcl

# NETLIST
read_verilog $build_dir/synth/synth.v
link_design $top
apply_design_settings
read_constraints

# SCAN FLOPS
replace_scan_flops

# OUTLINE, PINS, TAPS AND GRID
source $kit_dir/floorplan.tcl
set_layers

# TIE CELLS
# Each tied pin gets a tie cell of its own for global placement, as the synthesized netlist shares one
# across the die. Neighbouring pins share ties once they are placed.
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

# PORT BUFFERS
# The scan ports get theirs when the chains are stitched.
buffer_ports

# REGIONS
create_placement_regions

global_connect
write_stage_checks floorplan
report_stage floorplan
save_stage floorplan
