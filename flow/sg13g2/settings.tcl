# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set rc_file $platform_dir/setRC.tcl
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# CELLS
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synthesis_dont_use [concat $dont_use {sg13g2_sdf*}]
set clock_gate_cells {sg13g2_*lgcp*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# A tie serves up to the library's fanout limit within 80 um. Every tied pin is an asynchronous reset, and
# a falling neighbour couples a dip onto the net faster than the tie can hold it, so the routed wire of a
# tie net is bounded per pin that it serves (specification, section Ties on reset pins).
set tie_fanout 8
set tie_span 80.0
set tie_wire_per_pin 15.0
# Groups are planned at global placement on a spanning-tree estimate 3 um a pin under the bound, which
# covered the growth up to routing of nine nets in ten. The clock tree stage splits the nets that grew
# further, those whose spanning tree of loads and tie, times the router's detour, is over the bound. The
# router made tie nets up to 6% longer than that tree.
set tie_planned_wire_per_pin 12.0
set tie_detour 1.1
set tap_cell ""
set threshold_pattern ""
set buffer_cell sg13g2_buf_4
set scan_enable_leaf_cell sg13g2_buf_4

# SCAN
# Every flop has a reset pin, and its scan twin keeps it. A flop without a reset has it tied high.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_pins {clock CLK enable SCE input SCD}
set async_reset_pins {RESET_B}
set scan_outputs {Q Q_N}
# The library limits every fanout to eight.
set scan_enable_fanout 8
# The chains keep their placed order. Leaves span up to 100 um here, and taking each leaf's flops in a
# row lengthened the scan wires and left four global-route edges over capacity, for few hold buffers.
set order_scan_by_clock_leaf 0

# ROUTING
set site CoreSite
# Metal1 holds the cells' pins and rails, so signals route from Metal2.
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Global routing keeps more of Metal2 and Metal3 in hand than of the upper layers, for the cells' pin access,
# and eight times the platform's 5% on Metal2. More than that leaves the vertical tracks short across the
# boundary between the accumulator and bank bands (run record "Global-route overflow").
set routing_adjustments {Metal2 0.40 Metal3 0.45 Metal4-Metal5 0.15}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# Sign-off extracts the slow corner with 12% more capacitance than the rules give, and the fast corner
# with 12% less.
set rc_corner_scale {slow 1.12 fast 0.88}
set grid_layer_resistance {}
set diode_cell sg13g2_antennanp
# Decap cells break the kit's Metal1 spacing rule, so only plain fillers fill the rows.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
# Channels of two rows between the bands take the ports' buffers, the glue between units and the trunks
# of the trees.
set channel_height 7.56
# The bank band carries the fetch select's wires and the slots' wires to both neighbour bands along its
# rows. A free site on each side of its cells gives it more rows, and spreads them over the whole band.
set region_padding {banks 1}

# SPARE CELLS
# One group by role, cell and count (specification, section Spare cells). The diode takes an antenna of a rerouted
# net, since a change in metal can place none.
set spare_group {
  flop     sg13g2_sdfrbpq_1 1
  inverter sg13g2_inv_1     3
  nand     sg13g2_nand2_1   2
  nor      sg13g2_nor2_1    2
  aoi      sg13g2_a21oi_1   1
  oai      sg13g2_o21ai_1   1
  mux      sg13g2_mux2_1    1
  xor      sg13g2_xor2_1    1
  buffer   sg13g2_buf_8     1
  diode    sg13g2_antennanp 1
}
# The spare flop's reset is tied high like that of every flop without a reset, on the bounded tie nets.
set spare_tie_high {RESET_B}
# The sample-side group stands in the bank band among CTRL, its clock gate, the RUN request gate and the fetch gate
# of CTRL's next bit. The placer puts CTRL, its gate and the RUN request gate in the band's top rows a sixth of the
# way along, toward the ring node, and the fetch gate lower and further east. The site is the point whose largest
# distance to these is least, 105 um (run record "Release 3.1").
set spare_places {sample_regs {at 0.175 0.78}}
# Largest distance in um from a control point of a new CTRL bit (CTRL, its clock gate, the RUN request gate, the
# fetch gate of the next bit) to a complete group: the reach of the group's x1 gates (specification, Spare cells)
set spare_control_reach 137.4
# Largest distance in um from a register to the nearest complete group, from scripts/spare_reach.tcl
set spare_reach 574.2
