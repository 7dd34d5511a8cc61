source $::env(FLOW_DIR)/common/init.tcl
load_stage route 1
source $kit_dir/eco.tcl

# EXTRACTED TIMING
# Where the kit's slow and fast corners take the capacitance of the rules scaled, each scene reads the
# extraction so scaled.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set file [open $build_dir/final.spef]
set nominal [read $file]
close $file
foreach {corner scale} $rc_corner_scale {
  set count [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "Parasitics: no capacitance unit in $build_dir/final.spef"
  }
  write_report $build_dir/final_$corner.spef $scaled
  foreach mode $timing_modes {
    read_spef -corner ${mode}_$corner $build_dir/final_$corner.spef
  }
}
report_port_registers final $timing_scenes $port_register_window
report_clock_skew > $report_dir/final.clock_skew.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.txt
set_case_analysis 0 [get_ports scan_en]

# POWER GRID
# The drop is estimated at the typical corner, with the timer's default activity, from every strap of the
# top grid layer, which are the block's supply pins.
define_scene func_typical -mode func -liberty $liberty(typical)
read_spef -corner func_typical $build_dir/final.spef
foreach {layer resistance} $grid_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
report_power -scene func_typical > $report_dir/final.power.txt
set drops {}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final.grid_$net.txt
  with_output_to_variable text {
    analyze_power_grid -net $net -corner func_typical -source_type FULL \
      -voltage_file $report_dir/final.voltage_$net.csv
  }
  write_report $report_dir/final.ir_$net.txt $text
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
    error "Power grid: no drop reported for $net"
  }
  dict set drops ir_drop_${net}_pct $drop
}

# FINAL VIEWS
set shared [write_stage_checks final]
if {[llength $shared]} {
  error "Netlist: [llength $shared] names belong to a cell and a net, such as [lrange $shared 0 4]"
}
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
check_placement -verbose
write_route_violations $report_dir/final.drc.rpt
check_antennas -report_file $report_dir/final.antennas.txt
report_stage final $drops
save_stage final
