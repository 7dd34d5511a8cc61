# SETTINGS
foreach name {KIT FINAL_DEF TIE_WIRE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL tie wire: $name is not set"
    exit 1
  }
}
set kit $::env(KIT)
set def_file $::env(FINAL_DEF)
set report_file $::env(TIE_WIRE_REPORT)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
foreach file [list $def_file $flow_dir/$kit/settings.tcl] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL tie wire: $file is missing or empty"
    exit 1
  }
}
source $flow_dir/$kit/settings.tcl
if {![info exists tie_wire_per_pin]} {
  puts "FAIL tie wire: $kit sets no tie_wire_per_pin"
  exit 1
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# TIE NETS
# Every net that a tie cell drives, with its load pins
set loads {}
foreach inst [$block getInsts] {
  foreach tie [list $tie_high $tie_low] {
    lassign $tie cell pin
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      incr count [$iterm isInputSignal]
    }
    dict set loads [$net getName] $count
  }
}
if {![dict size $loads]} {
  puts "FAIL tie wire: no net driven by [lindex $tie_high 0] or [lindex $tie_low 0] in $def_file"
  exit 1
}

# ROUTED LENGTH
set length_file $report_file.lengths
file delete $length_file
report_wire_length -net [dict keys $loads] -detailed_route -file $length_file
if {![file readable $length_file]} {
  puts "FAIL tie wire: no wire length report in $length_file"
  exit 1
}
set lengths {}
set unparsed {}
set stream [open $length_file]
gets $stream header
while {[gets $stream line] >= 0} {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] && [dict exists $loads $name]} {
    dict set lengths $name $length
  } else {
    lappend unparsed $line
  }
}
close $stream
file delete $length_file

# BOUND
# A net is over when its routed wire is longer than the bound per pin times its load pins. A net
# without routed wire has not been routed, and fails too.
set over {}
set unrouted {}
set longest ""
set worst_per_pin ""
set report [open $report_file w]
puts $report "net loads routed_um bound_um"
dict for {name count} $loads {
  if {![dict exists $lengths $name]} {
    lappend unrouted $name
    continue
  }
  set length [dict get $lengths $name]
  set bound [expr {$tie_wire_per_pin * $count}]
  puts $report [format "%s %d %.2f %.1f" $name $count $length $bound]
  if {$length <= 0.0} {
    lappend unrouted $name
  } elseif {$length > $bound} {
    lappend over [list $name $length $count]
  }
  if {$longest eq "" || $length > [lindex $longest 1]} {
    set longest [list $name $length $count]
  }
  if {$count > 0 && ($worst_per_pin eq "" || double($length) / $count > [lindex $worst_per_pin 1])} {
    set worst_per_pin [list $name [expr {double($length) / $count}] $count]
  }
}
close $report

set summary [format "%d tie nets of %s, bound %.1f um a load pin" [dict size $loads] $kit $tie_wire_per_pin]
if {$longest ne ""} {
  append summary [format "; longest %s %.1f um on %d pins" {*}$longest]
}
if {$worst_per_pin ne ""} {
  append summary [format "; most wire a pin %s %.1f um a pin on %d pins" {*}$worst_per_pin]
}
set failed 0
if {[llength $unparsed]} {
  puts "FAIL tie wire: [llength $unparsed] lines of the wire length report not read, such as [lindex $unparsed 0]"
  set failed 1
}
if {[llength $unrouted]} {
  puts "FAIL tie wire: [llength $unrouted] tie nets without routed wire, such as [lrange $unrouted 0 4]"
  set failed 1
}
if {[llength $over]} {
  set shown [lmap net [lrange [lsort -real -decreasing -index 1 $over] 0 4] { format "%s %.1f um on %d pins" {*}$net }]
  puts "FAIL tie wire: [llength $over] tie nets over the bound, such as [join $shown {, }]"
  set failed 1
}
puts "[expr {$failed ? "FAIL" : "PASS"}] tie wire: $summary"
exit $failed
