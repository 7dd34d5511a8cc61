# REPAIR
# Margins are in the library's unit, ps. Sign-off's extraction read each of the worst hundred setup endpoints at
# least 0.7 ps above the flow's final figure, and hold at most 1.8 ps below it (run record "Flow timing against
# sign-off, endpoint by endpoint"). Routed repair therefore keeps the level's setup goal less 0.7 ps in hand,
# which is release 1.3's +27.5 ps for the released level and zero for the 1.25 GHz grade, and gives the slack
# beyond it back as area. Placements keep 15 ps for their unrouted wires.
set repair_design_options {-slew_margin 10 -cap_margin 10}
set repair_timing_options {-setup_margin 15}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set setup_goal [dict get {{} 27.5 fast 0.0} $grade]
set routed_setup_margin [expr {max(0.0, $setup_goal - 0.7)}]

# The chip's timing of four placed copies reads hold inside a block a few ps worse than the block alone, where
# the chip cannot repair it, so sign-off must read at least 10 ps (design review R5-2). Sign-off's hold reads up to
# 1.8 ps below the flow's final figure, so routed repair keeps 12 ps. The earlier stages keep 10 ps, because
# routed repair has the last word.
set repair_hold_options {-hold_margin 10}
set repair_routed_options [list -setup_margin $routed_setup_margin -hold_margin 12]

# SCAN ENABLE TREE
# Repair reaches the scan_en tree only with the port free, and left alone it once had an INVx1 drive 37 um of
# the tree at 0.43 ns, over the kit's 0.32 ns.
set repair_scan_enable_tree 1

# PORT REGISTERS
# Sign-off holds registers on port paths within 5% of the period (44 ps) of the mean clock arrival. The
# report marks those beyond 30 ps, to keep room for routing.
set port_register_window 30e-12
