# OUTLINE
# The routed layout at TAPS 2 holds 570,792 um2 of cells after scan, shared ties, the clock tree and all
# repair, which filled 60.4% of the first outline sized for 62%. The core shrinks by that ratio to
# 919,800 um2: 1175.52 x 782.46 um at 1.5:1 (2,449 sites by 207 rows), inside margins of about 10 um on
# the grid of sites and rows.
initialize_floorplan -site $site \
  -die_area {0 0 1195.68 805.14} \
  -core_area {10.08 11.34 1185.60 793.80}

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take the site pitch across and
# the pin pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# PINS
place_block_pins

# POWER GRID
# Rails on Metal1 are fed by via stacks from the TopMetal1 straps, which are the supply pins. Metal5 runs
# along the rails and joins the TopMetal1 straps across. Each Metal5 strap lies in the middle of a row,
# between two rails, so that the stacks pass beside it, and is 1 um wide: a 2 um strap cut rails off
# their stacks, and one of 0.5 um takes no TopVia1. TopMetal2 is left to the chip.
# The TopMetal1 straps are of the layer's least width, and each stack is two cuts wide and sits on the
# routing tracks, so that the stacks block few Metal2 to Metal5 tracks. Stacks as wide as 3 um straps
# left global routing over its adjusted capacity beside them, and the drop stays far inside its limit.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 36.8 -pitch 75.6 -offset 20.29
add_pdn_stripe -grid core -layer TopMetal1 -width 1.64 -spacing 36.16 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen

# The slot words cross from the bank band into each lane's accumulator band, and global routing left an edge one
# track over beside the stacks at that band's top on some placements (run record "Release 3.0"). Both bands draw
# little current, so their rails keep a stack under every other strap pair only, alternating from rail to rail.
set thinned_stack_regions {banks accumulators_p0a accumulators_p1a accumulators_p0b accumulators_p1b}
