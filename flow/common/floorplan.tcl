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
# The scan ports get theirs when the chains are stitched. Setup repair after the tree took out the
# buffer of ring_rst_n, whose synchronizer sits near the pin, so the input buffers are kept from repair.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]} {
    $inst setDoNotTouch 1
  }
}

# REGIONS
create_placement_regions
pad_regions

global_connect
write_stage_checks floorplan
report_stage floorplan
save_stage floorplan
