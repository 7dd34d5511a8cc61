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

# Rectilinear spanning tree of the loads and the tie, which stands at their centre unless its pin is
# given. The router made the tie nets of release 2.0 up to 6% longer than this tree, and most of them
# shorter.
proc tie_tree_length {points {centre ""}} {
  set count [llength $points]
  if {$centre eq ""} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double($count)}]
  } else {
    lassign $centre x y
  }
  set distances [lmap point $points { expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)} }]
  set length 0.0
  while {[llength $points]} {
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set length [expr {$length + [lindex $distances $nearest]}]
    lassign [lindex $points $nearest] -> x y
    set points [lreplace $points $nearest $nearest]
    set distances [lreplace $distances $nearest $nearest]
    set index 0
    foreach point $points {
      set step [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$step < [lindex $distances $index]} {
        lset distances $index $step
      }
      incr index
    }
  }
  return $length
}

# Groups grow from the westmost free load by the nearest free load, while the group keeps within
# max_fanout loads, max_span in x and y and max_length per load of estimated tree.
proc tie_clusters {points max_fanout max_span max_length} {
  set free [lsort -integer -index 1 [lsort -integer -index 2 $points]]
  set groups {}
  while {[llength $free]} {
    set group [lrange $free 0 0]
    set free [lrange $free 1 end]
    lassign [lindex $group 0] -> x y
    set distances [lmap point $free { expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)} }]
    while {[llength $group] < $max_fanout && [llength $free]} {
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      set trial [concat $group [lrange $free $nearest $nearest]]
      set xs [lmap point $trial { lindex $point 1 }]
      set ys [lmap point $trial { lindex $point 2 }]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {$span > $max_span || [tie_tree_length $trial] > $max_length * [llength $trial]} {
        break
      }
      set group $trial
      lassign [lindex $free $nearest] -> x y
      set free [lreplace $free $nearest $nearest]
      set distances [lreplace $distances $nearest $nearest]
      set index 0
      foreach point $free {
        set step [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$step < [lindex $distances $index]} {
          lset distances $index $step
        }
        incr index
      }
    }
    lappend groups $group
  }
  return $groups
}

# A tie of master drives the loads of group from their centre, in the placement region of that name.
proc add_tie {master pin name group region} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
  foreach point $group {
    [lindex $point 0] connect $net
  }
  if {$region ne ""} {
    [$block findGroup $region] addInst $inst
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each tied pin has had a tie cell of its own up to global placement, so that the placer saw no
# net across the die. The ties of one kind are then removed, and their loads, by placement region,
# share new ties in groups, each tie at the centre of its group. Where the kit plans the wire per
# tied pin (tie_planned_wire_per_pin), the groups are clustered from the pins' places and held to it;
# otherwise tie_groups splits them.
proc share_tie_cells {tie max_fanout max_span} {
  global tie_planned_wire_per_pin
  lassign $tie cell pin
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set bounded [info exists tie_planned_wire_per_pin]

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
      set place [expr {$bounded ? [pin_center $iterm] : [inst_center [$iterm getInst]]}]
      dict lappend loads $region [list $iterm {*}$place]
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
  set longest 0.0
  dict for {region points} $loads {
    if {$bounded} {
      set groups [tie_clusters $points $max_fanout [expr {round($max_span * $unit)}] \
        [expr {$tie_planned_wire_per_pin * $unit}]]
    } else {
      set groups [tie_groups $points $max_fanout [expr {round($max_span * $unit)}]]
    }
    foreach group $groups {
      add_tie $master $pin tie_[string tolower $pin]_[incr index] $group $region
      incr load_count [llength $group]
      if {$bounded} {
        set longest [expr {max($longest, [tie_tree_length $group] / $unit)}]
      }
    }
  }
  puts "Ties: $load_count pins on $cell shared $index ties instead of [llength $ties]"
  if {$bounded} {
    puts [format "Ties: longest estimated tree %.1f um" $longest]
  }
}

# Every tie of master that drives a net, with the net's loads as points and whether the net's spanning tree from the
# tie's pin, over the router's detour, is longer than the bound; and the highest number that ends a tie's name.
proc measure_tie_nets {master pin} {
  global tie_wire_per_pin tie_detour
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set index 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set number 0
    regexp {_([0-9]+)$} [$inst getName] -> number
    set index [expr {max($index, $number)}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points [lmap iterm [net_loads $net] { list $iterm {*}[pin_center $iterm] }]
    set length [tie_tree_length $points [pin_center [$inst findITerm $pin]]]
    lappend nets $inst $points [expr {$length * $tie_detour > $tie_wire_per_pin * $unit * [llength $points]}]
  }
  list $index $nets
}

# Detailed placement and the clock tree move some loads far from where their tie was planned. A tie net
# whose spanning tree, over the router's detour, is longer than the bound is split again by
# tie_clusters, each new tie at the centre of its group. A net of one load so gets its tie placed again,
# at the load, which the placement that follows legalized nearer than the tie had been.
proc split_long_tie_nets {tie max_fanout max_span} {
  global tie_wire_per_pin tie_planned_wire_per_pin tie_detour
  lassign $tie cell pin
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]

  lassign [measure_tie_nets $master $pin] index nets
  set long {}
  set short {}
  foreach {inst points over} $nets {
    if {$over} {
      lappend long $inst $points
    } elseif {[llength $points] < $max_fanout} {
      dict set short $inst $points
    }
  }

  set count 0
  set joined 0
  foreach {inst points} $long {
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "" : [$group getName]}]
    set net [[$inst findITerm $pin] getNet]

    # A single load where the tie cannot be legalized near it joins the nearest tie of its region that stays
    # within the bound with it.
    if {[llength $points] == 1} {
      set best ""
      set best_length 0
      dict for {other other_points} $short {
        if {[$other getGroup] ne $group} {
          continue
        }
        set trial [concat $other_points $points]
        set length [tie_tree_length $trial [pin_center [$other findITerm $pin]]]
        if {$length * $tie_detour <= $tie_wire_per_pin * $unit * [llength $trial]
            && ($best eq "" || $length < $best_length)} {
          set best $other
          set best_length $length
        }
      }
      if {$best ne ""} {
        set load [lindex $points 0 0]
        $load disconnect
        $load connect [[$best findITerm $pin] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict lappend short $best [lindex $points 0]
        if {[llength [dict get $short $best]] >= $max_fanout} {
          dict unset short $best
        }
        incr joined
        continue
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    foreach group [tie_clusters $points $max_fanout [expr {round($max_span * $unit)}] \
      [expr {$tie_planned_wire_per_pin * $unit}]] {
      add_tie $master $pin tie_[string tolower $pin]_[incr index] $group $region
      incr count
    }
  }
  puts "Ties: [expr {[llength $long] / 2}] nets of $cell over the bound, $joined loads joined another tie, the\
    others split into $count ties"
  return [expr {[llength $long] / 2}]
}

# A tie that legalization keeps far from its loads, because the rows around them are full, is replaced by a tie
# against each load, in the load's row on the side of its pin, and held there as FIRM while the cells that it
# overlaps are legalized around it. The ties so placed are returned, so that they can be released after that.
proc place_ties_at_loads {tie} {
  lassign $tie cell pin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set core [$block getCoreArea]

  lassign [measure_tie_nets $master $pin] index nets
  set long {}
  foreach {inst points over} $nets {
    if {$over} {
      lappend long $inst
    }
  }

  set placed {}
  set taken {}
  foreach inst $long {
    set net [[$inst findITerm $pin] getNet]
    set loads [net_loads $net]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net

    foreach load $loads {
      set owner [$load getInst]
      set box [$owner getBBox]
      set y [$box yMin]
      set pin_x [lindex [pin_center $load] 0]
      set group [$owner getGroup]
      set limits [list [$core xMin] [$core xMax]]
      if {$group ne "NULL"} {
        set area [lindex [[$group getRegion] getBoundaries] 0]
        set limits [list [expr {max([$core xMin], [$area xMin])}] [expr {min([$core xMax], [$area xMax])}]]
      }
      set sides [expr {$pin_x - [$box xMin] <= [$box xMax] - $pin_x ? {west east} : {east west}}]
      set x ""
      foreach side $sides {
        set trial [expr {$side eq "west" ? [$box xMin] - $width : [$box xMax]}]
        set free [expr {$trial >= [lindex $limits 0] && $trial + $width <= [lindex $limits 1]}]
        foreach span [dict get [dict merge [dict create $y {}] $taken] $y] {
          if {$trial < [lindex $span 1] && $trial + $width > [lindex $span 0]} {
            set free 0
          }
        }
        if {$free} {
          set x $trial
          break
        }
      }
      if {$x eq ""} {
        puts "Ties: no place against [$owner getName]"
        set x [$box xMax]
      }
      dict lappend taken $y [list $x [expr {$x + $width}]]

      set name tie_[string tolower $pin]_[incr index]
      set new [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new setOrient [expr {[$owner getOrient] in {R0 MY} ? "R0" : "MX"}]
      $new setLocation $x $y
      $new setPlacementStatus FIRM
      [$new findITerm $pin] connect $new_net
      $load connect $new_net
      lappend placed $new
    }
  }
  puts "Ties: [llength $long] nets of $cell still over the bound, [llength $placed] ties placed against their loads"
  return $placed
}
