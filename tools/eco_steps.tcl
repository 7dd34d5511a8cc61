# ECO steps that only the layout tool's own commands can take, called by the ECO scripts under flow/.

# NETLIST UPDATE
# Registers, blocks and ports take the signals of the new netlist. Cells and wires that still serve stay,
# nets that the tool proves equal keep their cells, new cells get a place nearby that is not yet legal, and
# the number of changed nets is returned.
proc take_netlist {netlist} {
  update_netlist $netlist
}
