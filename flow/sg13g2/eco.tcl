# REPAIR
# Margins are in the library's unit, ns.
set repair_design_options {-slew_margin 10 -cap_margin 10}
set repair_timing_options {-setup_margin 0}
# Sign-off's hold read at most 24 ps below the flow's at the worst hundred endpoints (run record "Flow timing
# against sign-off, endpoint by endpoint"), so hold keeps 0.03 ns.
set repair_hold_options {-hold_margin 0.03}
# The routed repair extracts with the slow corner's capacitance scale, as sign-off does. Its setup then read at most
# 0.054 ns above sign-off's at sign-off's hundred worst endpoints, and its hold at most 0.036 ns above (run record
# "Release 3.1"), against 0.41 ns of setup on the nominal rules. Setup keeps that and release 1.3's +0.093 ns, the
# level's setup goal, with 0.05 ns in hand.
set repair_routed_options {-setup_margin 0.2 -hold_margin 0.04}

# SCAN ENABLE TREE
# The tree is built at the library's fanout limit and met sign-off's limits as built. Repair with the port free
# would add some 400 buffers to nets within the repair margins, 0.5 points of utilization.
set repair_scan_enable_tree 0

# PORT REGISTERS
# Sign-off holds registers on port paths within 300 ps of the mean clock arrival (2% of the period is
# less). The report marks those beyond 2% of the period, 109 ps, to keep room for routing.
set port_register_window 109e-12
