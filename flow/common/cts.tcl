source $::env(FLOW_DIR)/common/init.tcl
source $flow_dir/common/regions.tcl
load_stage place
pad_regions
source $kit_dir/eco.tcl

# CLOCK TREE
set regions [lift_regions]
source $kit_dir/clock.tcl
restore_regions $regions
adopt_new_cells
detailed_placement

# SCAN ORDER
if {$order_scan_by_clock_leaf} {
  order_chains_by_clock_leaf $build_dir/scan_chains_placed.tsv $build_dir/scan_chains.tsv
}

# The constraints are read again once the tree stands, so that clocks propagate and port delays count
# from the mean arrival at the registers.
read_timing_scenes
estimate_parasitics -placement
report_port_registers cts_tree $timing_scenes $port_register_window

# SETUP AND HOLD REPAIR
repair_timing -setup {*}$repair_timing_options
repair_timing -hold {*}$repair_hold_options

# TIE WIRE
# Loads that moved since global placement can leave a tie net over its bound. Such nets are split
# before the cells that repair added are placed.
if {[info exists tie_planned_wire_per_pin]} {
  with_spares_free {
    split_long_tie_nets $tie_high $tie_fanout $tie_span
  }
}
adopt_new_cells
detailed_placement

# Legalization moves loads too, so the nets still over their bound are split once more and the new ties
# legalized, for three passes at most.
if {[info exists tie_planned_wire_per_pin]} {
  with_spares_free {
    for {set pass 0} {$pass < 3 && [split_long_tie_nets $tie_high $tie_fanout $tie_span]} {incr pass} {
      detailed_placement
    }

    # Where the rows about a load are full, legalization puts its tie back at the same far site in every pass.
    # Such ties go against their loads and stay there while their neighbours are legalized.
    set held_ties [place_ties_at_loads $tie_high]
    if {[llength $held_ties]} {
      detailed_placement
      foreach inst $held_ties {
        $inst setPlacementStatus PLACED
      }
    }
  }
}
check_placement -verbose

report_port_registers cts $timing_scenes $port_register_window

global_connect
write_stage_checks cts
report_stage cts
save_stage cts
