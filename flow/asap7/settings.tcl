# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl

# Synthesis and repair choose each cell's threshold by slack, so LVT and SLVT go only where timing needs
# them, and most cells and flops are RVT (the specification gives the mix of the signed-off layout). The
# clock script names LVT buffers for the tree. SLVT stays under a quarter of the cells.
set thresholds {LVT RVT SLVT}
set cell_lefs {}
foreach vt $thresholds {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

foreach {corner suffix} {slow SS typical TT fast FF} {
  set liberty($corner) {}
  foreach vt $thresholds {
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  }
}

# CELLS
# Fractional drive strengths crowd the pins, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
# The kit's hold buffer is a delay cell of fractional drive, which only hold repair may use. It takes 0.0583 um2
# against the 0.0729 um2 of a BUFx2 and gives more delay, and cut the grade's hold buffer area by a fifth (run record
# "Spare cells in the base layers").
set hold_delay_cells {HB1xp67_ASAP7_75t_*}
set synthesis_dont_use [concat $dont_use {SDF*_ASAP7*}]
set clock_gate_cells {ICG*_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_fanout 8
set tie_span 5.0
set tap_cell TAPCELL_ASAP7_75t_L
set threshold_pattern {_ASAP7_75t_(SL|L|R)$}
set buffer_cell BUFx4_ASAP7_75t_L
# scan_en is held constant in both modes, so the leaves of its tree need only the smallest buffer, and each drives
# 32 loads within the slew limit (266 ps at the slow corner against 320 ps). Leaves of 16 made a tree of 316 buffers
# that only the repair which gives slack back thinned, so the 1.25 GHz grade kept all of them. The trunk's longer
# wires keep the larger buffer.
set scan_enable_leaf_cell BUFx2_ASAP7_75t_L

# SCAN
# Each flop takes the scan cell of the same drive and threshold. Both keep the data inverted on QN.
set scan_twins {}
foreach tag {L R SL} {
  foreach {flop scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} {
    lappend scan_twins ${flop}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag
  }
}
set scan_pins {clock CLK enable SE input SI}
set async_reset_pins {RESETN SETN}
set scan_outputs {QN}
set scan_enable_fanout 32
# Once the tree stands, each chain takes the flops of one clock leaf in a row, which halved the hold
# buffers on scan paths. Leaves span at most 20 um here.
set order_scan_by_clock_leaf 1

# ROUTING
set site asap7sc7p5t
# M1 holds the cells' pins and rails, so signals route from M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Global routing keeps a quarter of each layer's tracks in hand, as the platform does.
set routing_adjustments {M2-M7 0.25}
set extraction_rules $platform_dir/rcx_patterns.rules
set rc_corner_scale {}
# The kit's LEF gives M8 and M9 no resistance, so the drop analysis takes the extraction rules' values.
set grid_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set diode_cell ""
# Plain fillers fill every row beside the taps, each gap with the threshold of its neighbours.
set fill_cells {}
foreach tag {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# PLACEMENT
# Channels of five rows between the bands take the ports' buffers, the glue between units and the trunks
# of the trees.
set channel_height 1.35
# The bank band carries the fetch select's wires and the slots' wires to both neighbour bands along its
# rows. Two free sites on each side of its cells give it more rows, and spread them over the whole band.
set region_padding {banks 2}

# SPARE CELLS
# One group by role, cell and count (specification, section Spare cells). The library has no two-input
# multiplexer, so an AO22 with one of the group's inverters on its select stands for one.
set spare_group {
  flop     SDFHx1_ASAP7_75t_R  1
  inverter INVx1_ASAP7_75t_L   5
  nand     NAND2x1_ASAP7_75t_L 2
  nor      NOR2x1_ASAP7_75t_L  2
  aoi      AOI21x1_ASAP7_75t_L 1
  oai      OAI21x1_ASAP7_75t_L 1
  mux      AO22x1_ASAP7_75t_L  1
  xor      XOR2x1_ASAP7_75t_L  1
  buffer   BUFx8_ASAP7_75t_L   1
}
set spare_tie_high {}
# The channels are five rows tall here, so the sample-side group stands in the channel above the bank band rather
# than in the band's top rows. In the band it left the grade's clock tree with 105 more buffers and the layout at
# 62.07% (run record "Spare cells in the base layers").
set spare_places {sample_regs above}
# Largest distance in um from a register to the nearest complete group at each grade's period, from
# scripts/spare_reach.tcl (specification, Spare cells)
set spare_reach 60.2
set spare_reach_fast 56.2
