# OUTLINE
# The routed layout at TAPS 2 holds 3,789 um2 of cells after scan, ties, the clock tree and all repair,
# which filled 61.0% of the first outline sized for 62%. The core shrinks by that ratio to 6,144 um2:
# 96.012 x 63.99 um at 1.5:1 (1,778 sites by 237 rows), inside 0.54 um margins.
initialize_floorplan -site $site \
  -die_area {0 0 97.092 65.07} \
  -core_area {0.54 0.54 96.552 64.53}
source $platform_dir/openRoad/make_tracks.tcl

# PINS
place_block_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# Rails on M1 and M2 are fed by via stacks from the M9 straps, which are the supply pins. The thin rails
# carry most of the drop, so the M9 straps stand in pairs of both nets every 7.56 um (14 rows), as many
# pairs as fit across the core, with the outer pairs the same distance inside both edges. With each
# net's straps 24 um apart VDD dropped 11% at the typical corner, and 1.8% with pairs every 10.8 um.
# One pair fewer left 5.8 um of rail beyond the outer straps, and VSS dropped 2.3% in the flow's
# estimate. The M9 straps are 0.64 um wide, and M9 straps wider than 0.5 um need 0.5 um apart. M8 runs
# along the rails and joins the M9 straps across. Each M8 strap is narrow and lies midway between two
# rails, so that the stacks pass beside it: a strap over a rail cuts the rails of the other net off their
# stacks, and one nearer a rail breaks the cut spacing to its stack.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 2.62 -pitch 5.4 -offset 4.185
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_width 0.64
set strap_spacing 0.6
set strap_pairs [expr {int(($core_width - $strap_width - $strap_spacing) / 7.56) + 1}]
set strap_offset [expr {($core_width - ($strap_pairs - 1) * 7.56 - $strap_width - $strap_spacing) / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 7.56 -offset $strap_offset

# The default cut arrays break the via spacing of the deck above M6, so the stacks take a wider pitch.
# Stacks as wide as the straps took a fifth of the vertical tracks on M3, M5 and M7 and left global routing
# over its adjusted capacity where the bank band's wires cross the strap columns. Each stack is therefore
# three cuts wide and sits on the routing tracks, which raised the flow's drop estimate from 1.1% to 1.3%.
# Two cuts routed no better and gave 1.7%.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 3 -ongrid {M3 M4 M5 M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# The grid encloses the V5 cut of each stack on all four sides, and then fills the M6 pads of V5 and V6 out to
# one bar 54 nm tall. A bar that wide needs 72 nm to the next wire, so it closed the M6 tracks on both sides of it
# across every strap, where the bank band's wires ran short of horizontal tracks. The V5 pads take the kit's own
# enclosure instead, none across M6, so that the M6 pad of each stack is one track tall and needs no fill.
foreach via [[ord::get_db_block] getVias] {
  if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "V5"} {
    set params [$via getViaParams]
    $params setYTopEnclosure 0
    $via setViaParams $params
  }
}
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getWireShapeType] eq "DRCFILL" && [[$shape getTechLayer] getName] eq "M6"} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}

# The bank band draws the least current of the bands, and its rails dropped 0.5% against 1.3% in the kernel
# band, while its wires along the band still ran short of M4 tracks beside the stacks. Its rails therefore keep
# a stack under every other strap pair only, alternating from rail to rail, once the band is placed.
set thinned_stack_regions {banks}
