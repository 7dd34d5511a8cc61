# REPAIR
# Margins are in the library's unit, ns.
set repair_design_options {-slew_margin 10 -cap_margin 10}
set repair_timing_options {-setup_margin 0}
set repair_hold_options {-hold_margin 0.03}
# The routed repair extracts at the rules' nominal capacitance, which sign-off raises by 12% at the slow
# corner. On the long wires of the ring's write data and the coefficient read that cost 0.37 to 0.55 ns,
# so the repair keeps 0.6 ns of setup slack in hand.
set repair_routed_options {-setup_margin 0.6 -hold_margin 0.03}

# PORT REGISTERS
# Sign-off holds registers on port paths within 300 ps of the mean clock arrival (2% of the period is
# less). The report marks those beyond 2% of the period, 109 ps, to keep room for routing.
set port_register_window 109e-12
