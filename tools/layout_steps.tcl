# Steps that only the layout tool's own commands can take. The stage scripts under flow/ call them by
# these names, so that another tool needs only its own copy of this file.

# CLOCK TREE
# The tree builder spends skew on data paths unless told otherwise.
proc clock_tree_skew_options {max_skew} {
  list -useful_skew 0 -max_skew $max_skew
}

proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing
}

# HOLD CELLS
# Cells reserved for hold repair are taken by no other step.
proc reserve_for_hold_repair {cells} {
  set_hold_only $cells
}

# ROUTED REPAIR
# Each round extracts, repairs setup, hold and the electrical limits, and routes the changes again. A
# round is kept for any gain, since rounds of small gains were dropped short of the margin.
proc repair_routed {extraction_rules options} {
  repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -all_gains {*}$options
}

# ROUTE CHECK
proc write_route_violations {file} {
  detailed_route -check_only -output_drc $file
}

# AREA AND POWER RECOVERY
# Timed placement and setup repair give the slack beyond their target back as smaller cells and fewer
# buffers.
proc recover_area_on_slack {} {
  set_opt_config -spend_slack 1
}
