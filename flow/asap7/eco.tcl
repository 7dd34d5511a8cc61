# REPAIR
# Margins are in the library's unit, ps.
set repair_design_options {-slew_margin 10 -cap_margin 10}
set repair_timing_options {-setup_margin 0}
set repair_hold_options {-hold_margin 5}
set repair_routed_options {-setup_margin 0 -hold_margin 5}

# PORT REGISTERS
# Sign-off holds registers on port paths within 5% of the period (44 ps) of the mean clock arrival. The
# report marks those beyond 30 ps, to keep room for routing.
set port_register_window 30e-12
