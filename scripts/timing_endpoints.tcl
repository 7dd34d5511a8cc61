set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
foreach name {KIT_DIR ENDPOINTS_LAYOUT ENDPOINTS_SPEF ENDPOINTS_SDC_DIR ENDPOINTS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Endpoints: $name is not set"
  }
}
# The kit's settings name their own loop variables, so they are read ahead of the inputs.
source $::env(KIT_DIR)/settings.tcl
set layout $::env(ENDPOINTS_LAYOUT)
set spef $::env(ENDPOINTS_SPEF)
set sdc_dir $::env(ENDPOINTS_SDC_DIR)
set report_file $::env(ENDPOINTS_REPORT)
set corner [setting ENDPOINTS_CORNER slow]
set mode [setting ENDPOINTS_MODE func]
set count [setting ENDPOINTS_COUNT 100]
set parasitics_first [setting ENDPOINTS_PARASITICS_FIRST 0]
set_thread_count [setting ENDPOINTS_THREADS 1]

if {$corner ni {slow fast typical}} {
  error "Endpoints: corner $corner is none of slow, fast and typical"
}
if {$parasitics_first ni {0 1}} {
  error "Endpoints: ENDPOINTS_PARASITICS_FIRST is $parasitics_first, not 0 or 1"
}
if {![string is integer -strict $count] || $count < 1} {
  error "Endpoints: ENDPOINTS_COUNT is $count, not a positive count"
}
# One corner alone is read and timed, as sign-off does. The final stage reads every corner into one session,
# which OpenROAD (26Q2) cannot repeat here: a scene of a session with several takes the port delays without
# their reference pin. Another set of Liberty files, such as sign-off's own copies, can stand for the corner's.
if {[info exists ::env(ENDPOINTS_LIBERTY)] && $::env(ENDPOINTS_LIBERTY) ne ""} {
  set liberty($corner) $::env(ENDPOINTS_LIBERTY)
}

set inputs [concat [list $layout $spef $sdc_dir/$mode.sdc $tech_lef] $cell_lefs]
lappend inputs {*}$liberty($corner)
foreach file $inputs {
  if {![file isfile $file]} {
    error "Endpoints: missing input $file"
  }
}

# VIEWS
# Liberty warnings of timing groups from output ports are many and harmless.
suppress_message STA 1212
suppress_message STA 1111
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty($corner) {
  read_liberty $file
}
read_def $layout

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival, which the SDC picks from the
# timing as it stands when it is read. The final stage reads it before any extraction, and sign-off reads
# its parasitics first, so either order can be chosen. The parasitics are read after the SDC in either case.
if {$parasitics_first} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set scene [lindex [sta::scenes] 0]
set references [lsort [lmap key [array names ::clock_arrival::chosen] { lindex [split $key ,] end }]]

# PARASITICS
read_spef $spef
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  error "Endpoints: unparsed annotation report:\n$annotation"
}
if {$partial > 0} {
  error "Endpoints: $partial drivers are partly annotated by $spef, which belongs to another layout"
}

# ENDPOINTS
# Worst path of each endpoint over all path groups, setup and recovery as one side and hold and removal as the
# other. Times are written in ps whatever the library's unit.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc worst_ends {scene side count} {
  set worst {}
  foreach end [sta::find_timing_paths -scenes $scene -path_delay $side -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [$end slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $end]
    }
  }
  return [lrange [lsort -real -index 1 [lmap {pin entry} $worst { list $pin [lindex $entry 0] [lindex $entry 1] }]] \
            0 [expr {$count - 1}]]
}

set out [open $report_file.partial w]
puts $out [join {check endpoint slack_ps arrival_ps required_ps launch_ps capture_latency_ps \
                   library_margin_ps startpoint} \t]
foreach side {max min} check {setup hold} {
  set ends [worst_ends $scene $side $count]
  if {[llength $ends] == 0} {
    error "Endpoints: no $check path in scene $scene"
  }
  dict set worst $check [ps [lindex $ends 0 1]]
  # The launch time is the arrival at the path's first pin: the clock latency at a register's clock pin, or
  # the input delay with its reference pin's latency at a port.
  foreach entry $ends {
    lassign $entry pin slack end
    set start [get_property $end startpoint]
    set launch [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
    puts $out [join [list $check $pin [ps $slack] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
                       [ps $launch] [ps [$end target_clk_delay]] [ps [$end margin]] [get_full_name $start]] \t]
  }
}
close $out
file rename -force $report_file.partial $report_file

puts "Reference pins of the port delays: $references"
puts [format "Endpoints of %s, %s corner, mode %s, %s: worst setup %s ps, worst hold %s ps, %d unannotated drivers, %d s" \
        [file tail $layout] $corner $mode [file tail $spef] \
        [dict get $worst setup] [dict get $worst hold] $unannotated [expr {[clock seconds] - $started}]]
