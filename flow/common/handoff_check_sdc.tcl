source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc [file join [file dirname $::env(SDC)] $mode.sdc]

# NETLIST
foreach file $liberty(slow) {
  read_liberty $file
}
read_verilog $handoff_dir/$top.v
link_design $top

# CONSTRAINTS
# The mode is read as the flow reads it once the tree is built, in a session of its own because the port budgets
# refuse a second input delay with a reference pin on a port. A query that matches nothing is only a warning in
# OpenSTA, so every warning or error that the read prints is taken as a fault.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(?:not found|matched nothing|no objects).*$} $text]
set other [lsearch -all -inline -not -regexp [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text] \
  {not found|matched nothing|no objects}]
if {$failed} {
  lappend other $message
}

# REPORT
set out [open $::env(BUILD_DIR)/reports/handoff_sdc_$mode.checks.txt w]
puts $out "# $sdc read on $top.v with [llength [all_clocks]] clocks"
puts $out "sdc_unmatched [llength $unmatched]"
puts $out "sdc_other_messages [llength $other]"
foreach line [lrange [concat $unmatched $other] 0 19] {
  puts $out "# $line"
}
close $out
if {[llength $unmatched] || [llength $other]} {
  error "Constraints: $sdc gives [llength $unmatched] unmatched objects and [llength $other] other messages on\
    the final netlist, see reports/handoff_sdc_$mode.checks.txt"
}
puts "Constraints $sdc match the final netlist"
