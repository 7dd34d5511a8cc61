source $::env(KIT_DIR)/settings.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach file $liberty(slow) {
  read_liberty $file
}
set_dont_use $synthesis_dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs
flow_source $rc_file
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Registers keep their names and polarity so that equivalence pairs them, and constant or equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimised across module borders, but every cell keeps the path of its module in its name, so
# that the floorplan's regions find a module's logic with its registers.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top midleton_cal {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The clock gates that the RTL places stay, also those held open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cells"]
set_dont_touch $clock_gates
puts "Clock gates held: [llength $clock_gates]"

synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/synth.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
