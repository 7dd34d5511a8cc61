# TIE SHARING

# Splits the loads across their longer side until each group has at most max_fanout loads within
# max_span um in x and y. A group that is over the fanout is cut at a multiple of max_fanout, so that
# the count of groups stays near the least.
proc tie_groups {points max_fanout max_span} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $max_fanout && max($width, $height) <= $max_span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set parts [expr {($count + $max_fanout - 1) / $max_fanout}]
  set cut [expr {$parts > 1 ? $max_fanout * ($parts / 2) : $count / 2}]
  concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_fanout $max_span] \
    [tie_groups [lrange $sorted $cut end] $max_fanout $max_span]
}

# Each tied pin has had a tie cell of its own up to global placement, so that the placer saw no
# net across the die. The ties of one kind are then removed, and their loads, by placement region,
# share new ties in groups from tie_groups, each tie at the centre of its group.
proc share_tie_cells {tie max_fanout max_span} {
  lassign $tie cell pin
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]

  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    lappend ties $inst
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [net_loads $net] {
      set group [[$iterm getInst] getGroup]
      set region [expr {$group eq "NULL" ? "" : [$group getName]}]
      dict lappend loads $region [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }

  foreach inst $ties {
    set net [[$inst findITerm $pin] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  set index 0
  set load_count 0
  dict for {region points} $loads {
    foreach group [tie_groups $points $max_fanout [expr {round($max_span * $unit)}]] {
      set name tie_[string tolower $pin]_[incr index]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm $pin] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
        incr load_count
      }
      if {$region ne ""} {
        [$block findGroup $region] addInst $inst
      }
    }
  }
  puts "Ties: $load_count pins on $cell shared $index ties instead of [llength $ties]"
}
