package require fileutil
package require json

set started [clock seconds]
set runs {workload frozen idle}

proc value_of {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# INPUTS
# The views, constraints, parasitics and activity are those of the power check, under the same names.
foreach name {KIT_DIR POWER_LAYOUT POWER_SPEF POWER_SDC POWER_ACTIVITY_DIR POWER_BUDGET_REPORT} {
  if {![info exists ::env($name)]} {
    error "Power budget: $name is not set"
  }
}
set layout $::env(POWER_LAYOUT)
set spef $::env(POWER_SPEF)
set activity_dir $::env(POWER_ACTIVITY_DIR)
set report_file $::env(POWER_BUDGET_REPORT)

set inputs [list $::env(KIT_DIR)/settings.tcl $layout $::env(POWER_SDC)]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach run $runs {
  lappend inputs $activity_dir/$run.saif $activity_dir/$run.activity.log
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "Power budget: missing input $file"
  }
}
source $::env(KIT_DIR)/settings.tcl
foreach file [concat [list $tech_lef] $cell_lefs $liberty(typical)] {
  if {![file isfile $file]} {
    error "Power budget: missing kit view $file"
  }
}

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(typical) {
  read_liberty $file
}
read_def $layout

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(POWER_SDC)
source $rc_file
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# CLASSES
# Every cell falls into exactly one class, tried in this order. A cell whose output is on the clock network
# belongs to the tree whatever its name.
set units {u_front u_learner u_output u_sample_regs u_ring_node}
set added_families {
  rebuffer* {^rebuffer\d+$}
  fanout* {^fanout\d+$}
  wire* {^wire\d+$}
  split* {^split\d+$}
  hold* {^hold\d+$}
  max_cap* {^max_cap\d+$}
  load_slew* {^load_slew\d+$}
  input*/output* {^(input|output)\d+$}
  scan_enable* {^scan_enable_}
  scan_in*/scan_out* {^scan_(in|out)_\d+_buffer$}
  remap* {^remap\d+$}
}
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]

proc added_family {name} {
  global added_families
  foreach {family pattern} $added_families {
    if {[regexp $pattern $name]} {
      return $family
    }
  }
  return ""
}

proc cell_kind {cell_name} {
  global clock_gate_cells tie_cells
  if {[string match $clock_gate_cells $cell_name]} {
    return clock_gate
  }
  if {$cell_name in $tie_cells} {
    return tie
  }
  set cell [get_lib_cells -quiet */$cell_name]
  if {$cell eq ""} {
    return physical
  }
  set cell [lindex $cell 0]
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
    return register
  }
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
    return no_output
  }
  return logic
}

set kinds {}
set classes {}
set class_cells {}
set registers {}
set glue_names {}
foreach inst [get_cells *] {
  set cell_name [get_property $inst ref_name]
  if {![dict exists $kinds $cell_name]} {
    dict set kinds $cell_name [cell_kind $cell_name]
  }
  set kind [dict get $kinds $cell_name]
  set name [get_full_name $inst]
  if {$kind eq "physical"} {
    dict incr class_cells physical
    continue
  }
  if {$kind in {clock_gate register tie no_output}} {
    set class $kind
  } elseif {[regexp {^clk(buf|load|inv)} $name]
            || [llength [get_pins -quiet -of_objects $inst -filter "direction==output && is_clock==1"]]} {
    set class clock_buffer
  } elseif {[set family [added_family $name]] ne ""} {
    set class "added $family"
  } elseif {[regexp {^g_half\[(\d+)\]\.g_phase\[(\d+)\]\.u_kernel\.} $name -> half phase]} {
    set class "unit g_half\[$half\].g_phase\[$phase\].u_kernel"
  } elseif {[regexp {^([^.]+)\.} $name -> unit] && $unit in $units} {
    set class "unit $unit"
  } else {
    set class glue
    regsub -all {\d+} [lindex [split $name .] 0] N stem
    dict incr glue_names $stem
  }
  if {$class eq "register"} {
    lappend registers $inst
  }
  lappend classes $inst $class
  dict incr class_cells $class
}
if {[llength $registers] == 0} {
  error "Power budget: no registers in $layout"
}

# Every register pin other than its clock pin is held in the second pass of each run.
set held_pins {}
foreach register $registers {
  lappend held_pins {*}[get_pins -of_objects $register -filter "is_register_clock==0"]
}

# CLOCK SOURCES
# From a register's clock pin up through buffers and inverters to a clock gate, a port or another cell.
proc clock_source {clock_pin} {
  global clock_gate_cells
  set pin $clock_pin
  set stages 0
  while {$stages < 64} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none "" $stages]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $ports]} {
      return [list port [get_full_name [lindex $ports 0]] $stages]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return [list none [get_full_name $net] $stages]
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set cell [get_lib_cells -of_objects $inst]
    if {[string match $clock_gate_cells [get_property $cell name]]} {
      return [list gate [get_full_name $inst] $stages]
    }
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter]) || [llength $inputs] != 1} {
      return [list cell [get_full_name $inst] $stages]
    }
    set pin [lindex $inputs 0]
    incr stages
  }
  error "Power budget: no end to the clock path of [get_full_name $clock_pin]"
}

set sources {}
set ungated {}
set flags {}
foreach register $registers {
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock==1"]
  set source [clock_source [lindex $clock_pin 0]]
  dict set sources $register $source
  if {[lindex $source 0] ne "gate"} {
    lappend ungated $register
  }
  if {[regexp {clamp|sat_held} [get_full_name $register]]} {
    lappend flags $register
  }
}

puts "Power budget: [llength $registers] registers, [llength $flags] flag registers, after [expr {[clock seconds] - $started}] s"

# POWER PER RUN
set scene [sta::cmd_scene]
set figures {}
foreach run $runs {
  set saif $activity_dir/$run.saif
  with_output_to_variable reading [list read_saif -scope midleton_cal_tb/dut $saif]
  with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp {Annotated (\d+) pin activities} $reading -> annotated]
      || ![regexp {saif\s+(\d+)} $annotation -> from_saif]
      || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "Power budget: unparsed activity annotation for $run:\n$reading\n$annotation"
  }
  if {$annotated == 0 || $annotated != $from_saif + $missing} {
    error "Power budget: $run gives activity to $annotated of [expr {$from_saif + $missing}] pins"
  }
  set log [fileutil::cat $activity_dir/$run.activity.log]
  if {![regexp -line {^activity: window ([0-9.]+) to ([0-9.]+) ns} $log -> from to]} {
    error "Power budget: no window in $activity_dir/$run.activity.log"
  }
  dict set figures $run window "$from to $to ns"

  with_output_to_variable text {
    report_power -digits 9 -format json
  }
  if {[catch {json::json2dict $text} groups] || ![dict exists $groups Total total]} {
    error "Power budget: unparsed power report for $run"
  }
  foreach group {Total Clock Sequential Combinational Macro Pad} {
    dict set figures $run group $group [dict get $groups $group total]
  }

  # Full activity
  set dynamic {}
  set leakage 0.0
  set sum 0.0
  set clock_origins {}
  foreach {inst class} $classes {
    lassign [sta::instance_power $inst $scene] internal switching leak total
    dict set dynamic $class [expr {[value_of $dynamic $class 0.0] + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
    set sum [expr {$sum + $total}]
    dict set figures $run instance $inst [list $internal $switching $leak]
  }
  foreach register $registers {
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock==1"] 0]
    lassign [get_property $clock_pin activity] density duty origin
    dict incr clock_origins $origin
    dict set figures $run clock_density $register $density
  }
  dict set figures $run dynamic $dynamic
  dict set figures $run leakage $leakage
  dict set figures $run sum $sum
  dict set figures $run clock_origins $clock_origins

  # Data held
  # Each register keeps its clock pin's activity and every other pin's duty from the run, at no transitions. Its
  # internal power is then the clock pin's own, with the Liberty's conditions on the other pins weighed as
  # in the run. The duty is read back with three decimals.
  # Every duty is read before the first is set, because each setting starts the propagation anew.
  set duties [lmap pin $held_pins {lindex [get_property $pin activity] 1}]
  foreach pin $held_pins duty $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  set clock_pin_power 0.0
  set worst_switching 0.0
  set worst_leakage 0.0
  foreach register $registers {
    lassign [sta::instance_power $register $scene] internal switching leak total
    lassign [dict get $figures $run instance $register] - - full_leak
    set clock_pin_power [expr {$clock_pin_power + $internal}]
    set worst_switching [expr {max($worst_switching, $switching)}]
    set worst_leakage [expr {max($worst_leakage, abs($leak - $full_leak))}]
    dict set figures $run clock_pin $register $internal
  }
  unset_power_activity -pins $held_pins
  dict set figures $run clock_pin_power $clock_pin_power
  dict set figures $run held_switching $worst_switching
  dict set figures $run held_leakage $worst_leakage
  puts "Power budget: $run done after [expr {[clock seconds] - $started}] s"
}

# TABLE
# Rows carry dynamic power, internal and switching, and the leakage of every cell stands in one row of its own.
proc milliwatts {watts} {
  format %.4f [expr {1000.0 * $watts}]
}

proc row_values {label cells values} {
  global runs figures
  set text [format "%-40s %6s" $label $cells]
  foreach run $runs {
    set value [dict get $values $run]
    set total [dict get $figures $run group Total]
    append text [format " %9s %6.2f" [milliwatts $value] [expr {100.0 * $value / $total}]]
  }
  return $text
}

proc class_power {run class} {
  global figures
  value_of [dict get $figures $run dynamic] $class 0.0
}

proc class_values {class} {
  global runs
  set values {}
  foreach run $runs {
    dict set values $run [class_power $run $class]
  }
  return $values
}

set register_clock_pins {}
set register_rest {}
foreach run $runs {
  set clock_pin [dict get $figures $run clock_pin_power]
  dict set register_clock_pins $run $clock_pin
  dict set register_rest $run [expr {[class_power $run register] - $clock_pin}]
}

set lines {}
lappend lines "layout $layout"
lappend lines "parasitics $parasitics"
set directories [lsort -unique [lmap file $liberty(typical) {file dirname $file}]]
lappend lines "typical corner, [llength $liberty(typical)] Liberty files in [join $directories {, }]"
foreach run $runs {
  lappend lines "activity $run: $activity_dir/$run.saif, window [dict get $figures $run window]"
}
lappend lines ""
lappend lines "Dynamic power (internal and switching) by class, and the leakage of all cells in one row, in mW and"
lappend lines "as a share of the run's total."
lappend lines ""
set heading [format "%-40s %6s" class cells]
set units_line [format "%-40s %6s" "" ""]
foreach run $runs {
  append heading [format " %16s" $run]
  append units_line [format " %9s %6s" mW %]
}
lappend lines $heading $units_line

set table_sum {}
set table_rows 0
proc table_row {label cells values} {
  global lines table_sum table_rows runs
  incr table_rows
  lappend lines [row_values $label $cells $values]
  foreach run $runs {
    dict set table_sum $run [expr {[value_of $table_sum $run 0.0] + [milliwatts [dict get $values $run]]}]
  }
}

proc subtotal_row {label values} {
  global lines
  lappend lines [row_values $label "" $values]
}

proc add_values {args} {
  global runs
  set values {}
  foreach run $runs {
    set value 0.0
    foreach item $args {
      set value [expr {$value + [dict get $item $run]}]
    }
    dict set values $run $value
  }
  return $values
}

lappend lines "CLOCK TREE"
set buffers [class_values clock_buffer]
set gates [class_values clock_gate]
table_row "  clock buffers and inverters" [value_of $class_cells clock_buffer 0] $buffers
table_row "  clock gates" [value_of $class_cells clock_gate 0] $gates
table_row "  register clock pins (estimate)" [value_of $class_cells register 0] $register_clock_pins
subtotal_row "  subtotal" [add_values $buffers $gates $register_clock_pins]

lappend lines "REGISTERS"
table_row "  registers apart from the clock pin" [value_of $class_cells register 0] $register_rest

lappend lines "COMBINATIONAL LOGIC BY UNIT"
set unit_classes {}
foreach unit $units {
  lappend unit_classes "unit $unit"
  if {$unit eq "u_learner"} {
    foreach half {0 1} {
      foreach phase {0 1} {
        lappend unit_classes "unit g_half\[$half\].g_phase\[$phase\].u_kernel"
      }
    }
  }
}
lappend unit_classes glue
set logic {}
foreach class $unit_classes {
  set label [expr {$class eq "glue" ? "top-level glue" : [string range $class 5 end]}]
  set values [class_values $class]
  table_row "  $label" [value_of $class_cells $class 0] $values
  lappend logic $values
}
subtotal_row "  subtotal" [add_values {*}$logic]

lappend lines "BUFFERS AND GATES ADDED BY SYNTHESIS AND REPAIR"
set added {}
set absent {}
foreach {family pattern} $added_families {
  set class "added $family"
  if {![dict exists $class_cells $class]} {
    lappend absent $family
    continue
  }
  set values [class_values $class]
  table_row "  $family" [dict get $class_cells $class] $values
  lappend added $values
}
if {[llength $added]} {
  subtotal_row "  subtotal" [add_values {*}$added]
}

lappend lines "TIE, FILL AND ANTENNA CELLS"
table_row "  tie cells" [value_of $class_cells tie 0] [class_values tie]
if {[dict exists $class_cells no_output]} {
  table_row "  cells without outputs" [dict get $class_cells no_output] [class_values no_output]
}

lappend lines "LEAKAGE"
set leakage {}
foreach run $runs {
  dict set leakage $run [dict get $figures $run leakage]
}
table_row "  all cells" [expr {[llength $classes] / 2}] $leakage

# CHECKS
# The rows must add up to the analysis' own total, so that no cell is missed or counted twice. The analysis
# sums in single precision, which leaves its total a few parts in a million off the cells' sum, so 0.01% is
# allowed there.
set totals {}
foreach run $runs {
  dict set totals $run [dict get $figures $run group Total]
}
set sums {}
foreach run $runs {
  dict set sums $run [dict get $figures $run sum]
}
lappend lines ""
lappend lines [row_values "report_power total" "" $totals]
lappend lines [row_values "sum of the cells" "" $sums]
set check_line [format "%-40s %6s" "sum of the rows above, as printed" ""]
set verdict PASS
set tolerance [expr {0.5e-4 * ($table_rows + 1)}]
foreach run $runs {
  set printed [dict get $table_sum $run]
  set difference [expr {$printed - [milliwatts [dict get $sums $run]]}]
  append check_line [format " %9.4f %6s" $printed [format %+.4f $difference]]
  if {abs($difference) > $tolerance} {
    set verdict FAIL
  }
  if {abs([dict get $sums $run] - [dict get $totals $run]) > 1e-4 * [dict get $totals $run]} {
    set verdict FAIL
  }
}
lappend lines $check_line
lappend lines [format "The second figure of the last line is the rows' difference from the sum of the cells in mW, allowed %.4f." $tolerance]
lappend lines "The sum of the cells may differ from the report_power total by at most 0.01%, because the analysis"
lappend lines "adds up in single precision."
lappend lines ""
lappend lines "CHECKS"
foreach run $runs {
  set groups [dict get $figures $run group]
  set clock_cells [expr {[class_power $run clock_buffer] + [class_power $run clock_gate]}]
  set register_cells [class_power $run register]
  set other_cells 0.0
  foreach class [dict keys [dict get $figures $run dynamic]] {
    if {$class ni {clock_buffer clock_gate register}} {
      set other_cells [expr {$other_cells + [class_power $run $class]}]
    }
  }
  set leak_by_kind {clock 0.0 register 0.0 other 0.0}
  foreach {inst class} $classes {
    set kind [expr {$class in {clock_buffer clock_gate} ? "clock" : $class eq "register" ? "register" : "other"}]
    lassign [dict get $figures $run instance $inst] - - leak
    dict set leak_by_kind $kind [expr {[dict get $leak_by_kind $kind] + $leak}]
  }
  set group_sum 0.0
  foreach group {Clock Sequential Combinational Macro Pad} {
    set group_sum [expr {$group_sum + [dict get $groups $group]}]
  }
  lappend lines [format "%-8s sum of the cells %s mW, report_power total %s mW, its groups add to %s mW" $run \
    [milliwatts [dict get $figures $run sum]] [milliwatts [dict get $groups Total]] [milliwatts $group_sum]]
  lappend lines [format "%-8s clock tree cells %s mW against the Clock group %s mW" "" \
    [milliwatts [expr {$clock_cells + [dict get $leak_by_kind clock]}]] [milliwatts [dict get $groups Clock]]]
  lappend lines [format "%-8s registers %s mW against the Sequential group %s mW" "" \
    [milliwatts [expr {$register_cells + [dict get $leak_by_kind register]}]] [milliwatts [dict get $groups Sequential]]]
  lappend lines [format "%-8s other cells %s mW against the Combinational group %s mW" "" \
    [milliwatts [expr {$other_cells + [dict get $leak_by_kind other]}]] [milliwatts [dict get $groups Combinational]]]
  set origins [lmap {origin count} [dict get $figures $run clock_origins] {format "%d from %s" $count $origin}]
  lappend lines [format "%-8s register clock pin activity: %s" "" [join $origins {, }]]
  lappend lines [format "%-8s data held: largest register switching %.3g W, largest leakage change %.3g W" "" \
    [dict get $figures $run held_switching] [dict get $figures $run held_leakage]]
}
set stems [lrange [lsort -stride 2 -index 1 -integer -decreasing $glue_names] 0 11]
lappend lines "top-level glue by name: [join [lmap {stem count} $stems {format "%s %d" $stem $count}] {, }]"
if {[llength $absent]} {
  lappend lines "no cells named [join $absent {, }]"
}
lappend lines "physical cells without power: [value_of $class_cells physical 0]"

# REGISTER CLOCK PINS
lappend lines ""
set method {
The register clock pin row is an estimate, because the analysis reports no power by pin. Each run is
analysed twice. The second pass keeps every register's clock pin activity and gives its other pins no
transitions, at their duty from the run (read back with three decimals). A register's internal power in
that pass is its clock pin's internal power, with the Liberty's conditions on the other pins weighed as
in the run, and its switching is zero. The row "registers apart from the clock pin" is the registers'
dynamic power less that figure. The clock pins' capacitance switches in the clock buffers' row, whose
nets it loads.}
lappend lines {*}[split [string trim $method] \n]

# UNGATED AND FLAG REGISTERS
proc microwatts {watts} {
  format %.3f [expr {1.0e6 * $watts}]
}

lappend lines ""
lappend lines "REGISTERS NOT BEHIND A CLOCK GATE"
set by_source {}
foreach register $ungated {
  lassign [dict get $sources $register] kind found
  dict incr by_source "$kind $found"
}
lappend lines "[llength $ungated] of [llength $registers] registers: [join [lmap {source count} $by_source {format "%d from %s" $count $source}] {, }]"
foreach run $runs {
  set clock_pin 0.0
  set rest 0.0
  foreach register $ungated {
    lassign [dict get $figures $run instance $register] internal switching
    set pin_power [dict get $figures $run clock_pin $register]
    set clock_pin [expr {$clock_pin + $pin_power}]
    set rest [expr {$rest + $internal + $switching - $pin_power}]
  }
  lappend lines [format "%-8s clock pins %s mW, apart from the clock pin %s mW" $run [milliwatts $clock_pin] [milliwatts $rest]]
}

lappend lines ""
lappend lines "SATURATION FLAG REGISTERS (names containing clamp or sat_held)"
lappend lines "Clock rate is the register's clock pin toggle rate over two. Power is dynamic, in uW, as clock pin plus the rest."
set heading [format "%-60s %-18s %-8s %-28s" register cell clock source]
foreach run $runs {
  append heading [format " %-26s" "$run MHz / uW"]
}
lappend lines $heading
set flag_sums {}
foreach register $flags {
  set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock==1"] 0]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  lassign [dict get $sources $register] kind found stages
  set source [expr {$kind eq "gate" ? "gate $found" : "$kind $found, $stages buffers"}]
  set line [format "%-60s %-18s %-8s %-28s" [get_full_name $register] [get_property $register ref_name] \
    [join $clocks ,] $source]
  foreach run $runs {
    lassign [dict get $figures $run instance $register] internal switching
    set pin_power [dict get $figures $run clock_pin $register]
    set rest [expr {$internal + $switching - $pin_power}]
    set rate [expr {[dict get $figures $run clock_density $register] / 2.0e6}]
    append line [format " %7.1f %8s + %7s" $rate [microwatts $pin_power] [microwatts $rest]]
    dict set flag_sums $run [expr {[value_of $flag_sums $run 0.0] + $internal + $switching}]
  }
  lappend lines $line
}
set line [format "%-60s %-18s %-8s %-28s" "[llength $flags] flag registers, dynamic total" "" "" ""]
foreach run $runs {
  set value [value_of $flag_sums $run 0.0]
  append line [format " %12s uW %6.3f%%   " [microwatts $value] [expr {100.0 * $value / [dict get $totals $run]}]]
}
lappend lines $line

lappend lines ""
lappend lines "$verdict power budget: the rows add up to the sum of the cells and to the report_power total of every run"
set text "[join $lines \n]\n"
fileutil::writeFile $report_file $text
puts -nonewline $text
puts "power budget: [expr {[clock seconds] - $started}] s"
if {$verdict ne "PASS"} {
  exit 1
}
