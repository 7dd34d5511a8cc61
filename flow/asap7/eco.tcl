# REPAIR
# Margins are in the library's unit, ps.
set repair_design_options {-slew_margin 10 -cap_margin 10}
# Setup repair keeps 15 ps in hand on placements and 25 ps on routes, so that sign-off's extraction still
# finds the 27.5 ps of release 1.3, and gives the slack beyond it back as area.
set repair_timing_options {-setup_margin 15}
# Hold keeps 10 ps in hand, because sign-off's extraction read the input registers' hold 3 ps below the
# flow's, and the chip's timing of four placed copies reads hold inside a block a few ps worse again, where
# the chip cannot repair it.
set repair_hold_options {-hold_margin 10}
set repair_routed_options {-setup_margin 25 -hold_margin 10}

# PORT REGISTERS
# Sign-off holds registers on port paths within 5% of the period (44 ps) of the mean clock arrival. The
# report marks those beyond 30 ps, to keep room for routing.
set port_register_window 30e-12
