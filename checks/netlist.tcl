source $::env(KIT_DIR)/settings.tcl

# The placed layout as a flat netlist, written as the final stage writes its own. Taps and fill have no logic.
read_db $::env(NETLIST_SOURCE)
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(NETLIST_OUTPUT)
