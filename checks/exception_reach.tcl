package require fileutil

# SETTINGS
foreach name {KIT_DIR REACH_NETLIST REACH_SPEF REACH_SDC REACH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL exception reach: $name is not set"
    exit 1
  }
}
foreach file [list $::env(KIT_DIR)/settings.tcl $::env(REACH_NETLIST) $::env(REACH_SPEF) $::env(REACH_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL exception reach: $file is missing or empty"
    exit 1
  }
}
source $::env(KIT_DIR)/settings.tcl
set mode [file rootname [file tail $::env(REACH_SDC)]]
set examples 3

# VIEWS
# Reach does not depend on the corner, so the slow corner alone is read.
foreach file $liberty(slow) {
  read_liberty $file
}
read_verilog $::env(REACH_NETLIST)
link_design midleton_cal

# EXCEPTIONS AS READ
# Each exception command is recorded with its arguments and the line that set it, then passed on. The call
# is built as a plain list, because the timer reads the calling command's text.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command ::reach_$command
  proc $command {args} [string map [list COMMAND $command] {
    set where "?"
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [dict exists $frame line]} {
        set where "[file tail [dict get $frame file]]:[dict get $frame line]"
        break
      }
    }
    lappend ::exceptions [list COMMAND $args $where]
    uplevel 1 [linsert $args 0 ::reach_COMMAND]
  }]
}
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
read_spef $::env(REACH_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Clock reconvergence pessimism removal is off. With it the timer keeps an arrival for each launching clock pin
# and prunes them, and with 8 threads it kept one or the other of two arrivals under 0.01 ps apart from one search
# to the next. Without it the worst slack of an endpoint comes from its latest arrival (earliest for hold), and
# the search order cannot change it.
sta::set_crpr_enabled 0

set lines {}
set failures {}
lappend lines "exception reach in mode $mode at the slow corner, without clock reconvergence pessimism removal"
lappend lines "netlist $::env(REACH_NETLIST)"
lappend lines "parasitics $::env(REACH_SPEF)"
lappend lines "constraints $::env(REACH_SDC), [llength $exceptions] exceptions"
if {[llength $exceptions] == 0} {
  lappend failures "the constraints set no exception"
}

# CLOCK GATES
# OpenSTA passes no clock through an ASAP7 clock gate whose test input is held at 1, which leaves the gated
# registers untimed in shift. Such inputs are set to 0 here, so that every register is clocked. The gate's
# clock arc is the same either way.
set gate_filter "ref_name=~[join $clock_gate_cells { || ref_name=~}]"
set gate_cells [get_cells -quiet -hierarchical * -filter $gate_filter]
set test_pins {}
foreach pin [get_pins -quiet -of_objects $gate_cells -filter "direction==input"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend test_pins $pin
  }
}
if {[llength $test_pins] > 0} {
  set_case_analysis 0 $test_pins
}
lappend lines "clock gates: [llength $gate_cells], test inputs held at 1 and set to 0: [llength $test_pins]"

sta::with_output_to_variable text {
  check_setup -unconstrained_endpoints
}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> found]} {
  lappend failures "$found endpoints are unconstrained"
}

# Spare flops have their clock pin tied, so they are registers without a clock by design and are counted apart.
sta::with_output_to_variable text {
  check_setup -verbose -no_clock
}
set unclocked {}
set tied_clocks 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied_clocks
  } else {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers have no clock"
}
lappend lines "registers with a tied clock pin: $tied_clocks"

# PROCEDURES
# Worst path to each endpoint, as a dict of endpoint to {slack bounded}
proc worst_paths {delay args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set bounded [$end is_path_delay]
    if {[dict exists $worst $pin]} {
      lassign [dict get $worst $pin] other_slack other_bounded
      set slack [expr {min($slack, $other_slack)}]
      set bounded [expr {$bounded || $other_bounded}]
    }
    dict set worst $pin [list $slack $bounded]
  }
  return $worst
}

# The points of an exception as options, and the analyses that it changes
proc exception_points {command arguments} {
  set points {}
  set setup 0
  set hold 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set option [lindex $arguments $index]
    switch -- $option {
      -from - -to - -through {
        lappend points $option [lindex $arguments [incr index]]
      }
      -setup {
        set setup 1
      }
      -hold {
        set hold 1
      }
      -ignore_clock_latency - -start - -end - -reset_path {
      }
      -comment {
        incr index
      }
      default {
        if {[string match -* $option]} {
          error "Exception reach: $command $option is not handled"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay {
      set analyses max
    }
    set_min_delay {
      set analyses min
    }
    set_multicycle_path {
      set analyses [expr {$hold ? "min" : "max"}]
    }
    default {
      set analyses [expr {$setup == $hold ? "max min" : ($setup ? "max" : "min")}]
    }
  }
  return [list $points $analyses]
}

proc points_text {points} {
  set words {}
  foreach {option objects} $points {
    lappend words $option [join [lsort [lmap object $objects {get_name $object}]] " "]
  }
  return [join $words " "]
}

# The count, and one endpoint from each of the first few register groups
proc endpoint_text {pins} {
  global examples
  set groups {}
  foreach pin [lsort -dictionary $pins] {
    set group [regsub -all {\[\d+\]} $pin {}]
    if {![dict exists $groups $group] && [dict size $groups] < $examples} {
      dict set groups $group $pin
    }
  }
  set text "[llength $pins] endpoints"
  if {[llength $pins] > 0} {
    append text ", such as [join [dict values $groups] {, }]"
  }
  return $text
}

# SAME-CLOCK TARGETS
# Registers of each clock, with the enables of the clock gates on that clock
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set owner {}
foreach clock $clock_names {
  foreach cell [get_cells -quiet [all_registers -clock $clock]] {
    dict lappend owner [get_full_name $cell] $clock
  }
}
set shared [dict keys [dict filter $owner script {cell clocks} {expr {[llength $clocks] > 1}}]]
if {[llength $shared] > 0} {
  lappend failures "[llength $shared] registers have more than one clock, such as [lindex $shared 0]"
}
foreach clock $clock_names {
  set launch($clock) [all_registers -clock $clock -clock_pins]
  set capture($clock) [all_registers -clock $clock -data_pins]
}
foreach gate $gate_cells {
  set inputs [get_pins -quiet -of_objects $gate -filter "direction==input"]
  set gate_clocks {}
  foreach pin $inputs {
    lappend gate_clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  set gate_clocks [lsort -unique $gate_clocks]
  if {[llength $gate_clocks] == 1} {
    lappend capture($gate_clocks) {*}$inputs
  }
}

proc same_clock_paths {delay} {
  global clock_names launch capture
  set result {}
  foreach clock $clock_names {
    dict set result $clock [worst_paths $delay -from $launch($clock) -to $capture($clock)]
  }
  return $result
}

# WITH EXCEPTIONS
foreach delay {max min} {
  set excepted($delay) [same_clock_paths $delay]
}

# Reach in the setup search, where each bound or multicycle path stands in place
set number 0
foreach exception $exceptions {
  lassign $exception command arguments where
  incr number
  lassign [exception_points $command $arguments] points analyses
  set setup_reach($number) [worst_paths max {*}$points]
  set bounded 0
  dict for {pin figures} $setup_reach($number) {
    incr bounded [lindex $figures 1]
  }
  set setup_bounded($number) $bounded
}

# A timer that times through the synchronizers' asynchronous clear arcs sees further.
sta::set_preset_clr_arcs_enabled 1
set number 0
foreach exception $exceptions {
  lassign $exception command arguments where
  incr number
  lassign [exception_points $command $arguments] points analyses
  set paths [worst_paths max {*}$points]
  set slacks [lmap figures [dict values $paths] {lindex $figures 0}]
  set clear_reach($number) "[dict size $paths] endpoints"
  if {[llength $slacks] > 0} {
    set worst_ns [expr {[tcl::mathfunc::min {*}$slacks] * [sta::unit_scale time] * 1e9}]
    append clear_reach($number) [format ", worst slack %.3f ns" $worst_ns]
  }
}
sta::set_preset_clr_arcs_enabled 0

# WITHOUT EXCEPTIONS
foreach exception $exceptions {
  lassign $exception command arguments where
  lassign [exception_points $command $arguments] points analyses
  set flags [lmap analysis $analyses {expr {$analysis eq "max" ? "-setup" : "-hold"}}]
  unset_path_exceptions {*}$flags {*}$points
}
foreach delay {max min} {
  set plain($delay) [same_clock_paths $delay]
}

# Reach in the hold search, where a hold exception would cut the paths
set number 0
foreach exception $exceptions {
  lassign $exception command arguments where
  incr number
  lassign [exception_points $command $arguments] points analyses
  set hold_reach($number) [worst_paths min {*}$points]
}

# REACH OF EACH EXCEPTION
# A bound reaches the endpoints that the setup search finds on its points, and a hold exception those that
# the hold search finds once it is lifted.
set number 0
set union {}
foreach exception $exceptions {
  lassign $exception command arguments where
  incr number
  lassign [exception_points $command $arguments] points analyses
  set flags [lsearch -all -inline -regexp $arguments {^-(setup|hold|ignore_clock_latency)$}]
  lappend lines ""
  lappend lines "exception $number, $where: [join [concat $command $flags] { }] [points_text $points]"
  set pins {}
  if {"max" in $analyses} {
    set pins [dict keys $setup_reach($number)]
    lappend lines "  setup search: [endpoint_text $pins], $setup_bounded($number) of them under a bound"
  } else {
    lappend lines "  same points in the setup search: [dict size $setup_reach($number)] endpoints"
  }
  if {"min" in $analyses} {
    set hold_pins [dict keys $hold_reach($number)]
    lappend lines "  hold search without it: [endpoint_text $hold_pins]"
    lappend pins {*}$hold_pins
  }
  lappend lines "  setup search with clear arcs timed: $clear_reach($number)"
  set count($number) [llength [lsort -unique $pins]]
  lappend union {*}$pins
}
set union [lsort -unique $union]
lappend lines ""
lappend lines "endpoints reached by any exception: [llength $union]"

# SAME-CLOCK PATHS
foreach clock $clock_names {
  foreach delay {max min} {
    set with [dict get $excepted($delay) $clock]
    set without [dict get $plain($delay) $clock]
    set bounded {}
    set changed {}
    dict for {pin figures} $with {
      lassign $figures slack is_bounded
      if {$is_bounded} {
        lappend bounded $pin
      }
      if {![dict exists $without $pin] || abs($slack - [lindex [dict get $without $pin] 0]) > 1e-6} {
        lappend changed $pin
      }
    }
    dict for {pin figures} $without {
      if {![dict exists $with $pin]} {
        lappend changed $pin
      }
    }
    set changed [lsort -unique $changed]
    set analysis [dict get {max setup min hold} $delay]
    lappend lines [format "%s to %s, %s: %d endpoints, %d under a bound, %d changed by the exceptions" \
      $clock $clock $analysis [dict size $without] [llength $bounded] [llength $changed]]
    if {[dict size $without] == 0} {
      lappend failures "no $analysis path from $clock registers to $clock registers"
    }
    if {[llength $bounded] > 0} {
      lappend failures "$analysis paths from $clock to $clock fall under a bound, such as [lindex $bounded 0]"
    }
    if {[llength $changed] > 0} {
      lappend failures "the exceptions change $analysis paths from $clock to $clock, such as [lindex $changed 0]"
    }
  }
}

# REPORT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "PASS"} {
  set reaches [lmap number [lsort -integer [array names count]] {set count($number)}]
  lappend lines "PASS exception reach, $mode: exceptions reach [join $reaches {, }] endpoints, none a path within one clock"
} else {
  lappend lines "FAIL exception reach, $mode: [llength $failures] failures"
}
set text "[join $lines \n]\n"
fileutil::writeFile $::env(REACH_REPORT) $text
puts -nonewline $text
exit [expr {$verdict eq "PASS" ? 0 : 1}]
