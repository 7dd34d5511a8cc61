set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set runs {workload frozen idle}
set load_points {workload "full load" frozen "learner frozen" idle idle}
file delete $::env(HANDOFF_POWER)

proc text_of {path} {
  if {![file exists $path]} {
    error "Power file: $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# One line of a report, which must be there, split into its fields
proc figure {text pattern source} {
  set fields [regexp -inline -line "^$pattern\$" $text]
  if {![llength $fields]} {
    error "Power file: no line '$pattern' in $source"
  }
  lrange $fields 1 end
}

# POWER
set source $::env(POWER_REPORT)
set power [text_of $source]
lassign [figure $power {netlist (\S+) on (\S+)} $source] netlist layout
if {$netlist ne "$build_dir/final.v" || $layout ne "$build_dir/final.def"} {
  error "Power file: $source was made on $netlist and $layout, not on the final layout"
}
lassign [figure $power {parasitics (.*)} $source] parasitics
if {$parasitics ne "extracted"} {
  error "Power file: $source has parasitics $parasitics"
}
lassign [figure $power {(typical corner, .*)} $source] libraries

set faults {}
foreach run $runs {
  lassign [figure $power "power_${run}_mw (\[0-9.\]+)" $source] power_mw
  lassign [figure $power "activity_${run}_window_ns (\[0-9.\]+) (\[0-9.\]+)" $source] from to
  lassign [figure $power "activity_${run}_pins (\\d+) (\\d+)" $source] annotated pins
  if {$pins == 0 || $annotated != $pins} {
    lappend faults "$run activity on $annotated of $pins pins"
  }
  set share 1.0
  set limit ""
  if {$run ne "workload"} {
    lassign [figure $power "power_${run}_share (\[0-9.\]+)" $source] share
    lassign [figure $power "power_${run}_limit (\[0-9.\]+)" $source] limit
    if {$share > $limit} {
      lappend faults [format "%s at %.1f%% of full load, over %.0f%%" $run [expr {100 * $share}] \
        [expr {100 * $limit}]]
    }
  }
  dict set figures $run [list $power_mw $share $limit $from $to $annotated $pins]
}
if {![regexp -line {^PASS power: } $power]} {
  lappend faults "no PASS verdict in $source"
}

# CLOCK GATING
set source $::env(GATING_REPORT)
set gating [text_of $source]
lassign [figure $gating {netlist (\S+)} $source] gated_netlist
if {$gated_netlist ne "$build_dir/final.v"} {
  error "Power file: $source was made on $gated_netlist, not on the final netlist"
}
lassign [figure $gating {flops (\d+), behind clock gates (\d+), not \d+} $source] flops gated
lassign [figure $gating {gated_flop_pct ([0-9.]+) \(limit at least ([0-9.]+)\)} $source] gated_pct gated_limit
if {$gated_pct < $gated_limit} {
  lappend faults "$gated_pct% of flops behind clock gates, under $gated_limit%"
}
if {![regexp -line {^PASS clock gating: } $gating]} {
  lappend faults "no PASS verdict in $source"
}
if {[llength $faults]} {
  error "Power file: [join $faults {, }]"
}

# LAYOUT COMMIT
# The commit is the checkout's. Each tracked file that a stamp of the layout or of the two checks lists is compared
# with the committed and the current file, so that a layout or figures made from other content are named.
set commit [exec git rev-parse HEAD]
set tracked {}
foreach path [split [exec git ls-files] \n] {
  dict set tracked $path 1
}
set stamped {}
foreach {user stamps} [list layout $::env(HANDOFF_LAYOUT_STAMPS) checks $::env(HANDOFF_CHECK_STAMPS)] {
  foreach stamp $stamps {
    foreach line [split [text_of $stamp] \n] {
      if {[regexp {^([0-9a-f]{32})  (.+)$} $line -> md5 path] && [dict exists $tracked $path]} {
        dict set stamped $path $user $md5
      }
    }
  }
}
set notes {}
foreach path [lsort [dict keys $stamped]] {
  if {[catch {exec git show HEAD:$path | md5sum} committed]} {
    set committed ""
  }
  set committed [lindex $committed 0]
  set current [expr {[file exists $path] ? [lindex [exec md5sum $path] 0] : ""}]
  dict for {user used} [dict get $stamped $path] {
    if {$used eq $committed && $current ne $committed} {
      lappend notes "$path is changed in the work tree, and the $user used the committed file"
    } elseif {$used ne $committed && $used eq $current} {
      lappend notes "$path is changed in the work tree, and the $user used the changed file"
    } elseif {$used ne $committed} {
      lappend notes "$path differs from the commit, and the $user used neither the committed nor the current file"
    }
  }
}
if {![llength $notes]} {
  lappend notes "every input of the layout and of the checks ([dict size $stamped] files) is as committed"
}

# FILE
set lines {}
lappend lines "midleton_cal on $level: standard-cell power and clock gating"
lappend lines ""
lappend lines "commit $commit"
foreach note $notes {
  lappend lines "  $note"
}
lappend lines "netlist $netlist on $layout, parasitics $parasitics"
lappend lines $libraries
lappend lines ""
set row "%-15s %9s %7s %6s   %-10s  %-14s  %s"
lappend lines [format $row "load point" "power mW" share limit "bench test" "window ns" "pins annotated"]
foreach run $runs {
  lassign [dict get $figures $run] power_mw share limit from to annotated pins
  lappend lines [format $row [dict get $load_points $run] [format %.3f $power_mw] \
    [format %.1f%% [expr {100 * $share}]] [expr {$limit eq "" ? "-" : [format %.0f%% [expr {100 * $limit}]]}] \
    $run "[format %.0f $from] to [format %.0f $to]" \
    "$annotated of $pins ([format %.1f%% [expr {100.0 * $annotated / $pins}]])"]
}
lappend lines ""
lappend lines [format "flops behind clock gates %d of %d, %.2f%% (limit at least %.0f%%)" $gated $flops $gated_pct \
  $gated_limit]
lappend lines ""
lappend lines "Figures from $::env(POWER_REPORT) and $::env(GATING_REPORT)."

set file [open $::env(HANDOFF_POWER).new w]
puts $file [join $lines \n]
close $file
file rename -force $::env(HANDOFF_POWER).new $::env(HANDOFF_POWER)
puts [join $lines \n]
