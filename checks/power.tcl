package require fileutil
package require json

source $::env(KIT_DIR)/settings.tcl
set layout $::env(POWER_LAYOUT)
set spef $::env(POWER_SPEF)
set activity_dir $::env(POWER_ACTIVITY_DIR)
set report_file $::env(POWER_REPORT)

# Limits of the targets of the block, as shares of the power at full load
set limits {frozen 0.70 idle 0.15}
set runs {workload frozen idle}

# VIEWS
# Power is taken at the typical corner alone.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(typical) {
  read_liberty $file
}
read_def $layout

# CONSTRAINTS AND PARASITICS
# A routed layout has its tree and its extraction. A placed one has no tree yet, so its clocks stay ideal and its
# wires are estimated from the placement.
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(POWER_SDC)
source $rc_file
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# A net named like a cell loses its extracted wire, because the SPEF reader takes its nodes for that cell's pins.
set block [ord::get_db_block]
set clashing_nets 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr clashing_nets
  }
}

# POWER PER RUN
# Every pin must take its activity from the run, so that a netlist other than the layout's cannot pass.
proc power_of {run} {
  global activity_dir
  set saif $activity_dir/$run.saif
  if {![file exists $saif]} {
    error "Power: no activity for $run ($saif)"
  }
  # The capture runs its body in a frame of its own, where this procedure's variables are unknown.
  with_output_to_variable reading [list read_saif -scope midleton_cal_tb/dut $saif]
  with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp {Annotated (\d+) pin activities} $reading -> annotated]
      || ![regexp {saif\s+(\d+)} $annotation -> from_saif]
      || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "Power: unparsed activity annotation for $run:\n$reading\n$annotation"
  }
  set pins [expr {$from_saif + $missing}]
  if {$annotated == 0 || $annotated != $pins} {
    error "Power: $run gives activity to $annotated of $pins pins"
  }
  set log [fileutil::cat $activity_dir/$run.activity.log]
  if {![regexp -line {^activity: window ([0-9.]+) to ([0-9.]+) ns} $log -> from to]} {
    error "Power: no window in $activity_dir/$run.activity.log"
  }
  report_power -digits 4 > $activity_dir/$run.power.txt
  with_output_to_variable text {
    report_power -digits 6 -format json
  }
  if {[catch {json::json2dict $text} groups] || ![dict exists $groups Total total]} {
    error "Power: unparsed power report for $run"
  }
  set figures [dict create pins $annotated all_pins $pins from $from to $to]
  foreach {group key} {Total total Clock clock Sequential sequential Combinational combinational} {
    dict set figures $key [expr {1000.0 * [dict get $groups $group total]}]
  }
  foreach kind {internal switching leakage} {
    dict set figures $kind [expr {1000.0 * [dict get $groups Total $kind]}]
  }
  return $figures
}

set results {}
foreach run $runs {
  dict set results $run [power_of $run]
}

# REPORT
set full_load [dict get $results workload total]
if {!($full_load > 0)} {
  error "Power: no power at full load"
}
set directories [lsort -unique [lmap file $liberty(typical) {file dirname $file}]]
set lines {}
lappend lines "netlist $::env(POWER_SOURCES)"
lappend lines "parasitics $parasitics"
lappend lines "typical corner, [llength $liberty(typical)] Liberty files in [join $directories {, }]"
if {$clashing_nets > 0} {
  lappend lines "$clashing_nets nets are named like a cell, and the SPEF reader drops their wires"
}
set row "%-9s %9s %9s %9s %9s %9s %9s %9s  %s"
lappend lines [format $row run total_mw clock_mw seq_mw comb_mw switch_mw leak_mw share limit]
set verdict PASS
set shares {}
foreach run $runs {
  set figures [dict get $results $run]
  set share [expr {[dict get $figures total] / $full_load}]
  dict set shares $run $share
  set limit -
  if {[dict exists $limits $run]} {
    set limit [format %.2f [dict get $limits $run]]
    if {$share > [dict get $limits $run]} {
      set verdict FAIL
    }
  }
  set values [lmap key {total clock sequential combinational switching leakage} {
    format %.4f [dict get $figures $key]
  }]
  lappend lines [format $row $run {*}$values [format %.3f $share] $limit]
}
foreach run $runs {
  lappend lines [format "power_%s_mw %.4f" $run [dict get $results $run total]]
}
foreach run {frozen idle} {
  lappend lines [format "power_%s_share %.3f" $run [dict get $shares $run]]
  lappend lines [format "power_%s_limit %.2f" $run [dict get $limits $run]]
}
foreach run $runs {
  set figures [dict get $results $run]
  lappend lines "activity_${run}_window_ns [dict get $figures from] [dict get $figures to]"
  lappend lines "activity_${run}_pins [dict get $figures pins] [dict get $figures all_pins]"
}
set summary [format "full load %.3f mW, frozen %.1f%% (limit %.0f%%), idle %.1f%% (limit %.0f%%)" $full_load \
  [expr {100.0 * [dict get $shares frozen]}] [expr {100.0 * [dict get $limits frozen]}] \
  [expr {100.0 * [dict get $shares idle]}] [expr {100.0 * [dict get $limits idle]}]]
lappend lines "$verdict power: $summary"
set text "[join $lines \n]\n"
fileutil::writeFile $report_file $text
puts -nonewline $text
if {$verdict ne "PASS"} {
  exit 1
}
