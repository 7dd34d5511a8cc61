# Data flows from the converter pins on the south edge to the sample outputs in the middle of the north
# edge. A west strip holds the ring node. East of it, bands run from south to north, and the bands that
# belong to one half converter are cut into slices in pin order: p0a and p1a (half a), then p0b and p1b
# (half b). Each region takes the cells whose names start with one of its prefixes, the first region in
# this order that fits, so a module's logic goes with its registers. Cells of no region, such as ports'
# buffers and the glue between units, take the channels between bands and the west edge above and below
# the strip.
# The strip spans the middle quarter of the west edge, inside the ring pins' span, so that it is wide
# enough for its rows' taps and the ring clock's buffers.
set west_strip {ring {u_ring_node.} {0.375 0.625}}

# Each band lists its regions with their shares of the width east of the strip.
set floorplan_bands {
  front {
    front {u_front.} {0.00 1.00}
  }
  history {
    history_a {u_learner.g_history[0].} {0.00 0.50}
    history_b {u_learner.g_history[1].} {0.50 1.00}
  }
  accumulators {
    accumulators_p0a {u_learner.g_half[0].g_phase[0].} {0.00 0.25}
    accumulators_p1a {u_learner.g_half[0].g_phase[1].} {0.25 0.50}
    accumulators_p0b {u_learner.g_half[1].g_phase[0].} {0.50 0.75}
    accumulators_p1b {u_learner.g_half[1].g_phase[1].} {0.75 1.00}
  }
  banks {
    banks {u_learner. u_sample_regs.} {0.00 1.00}
  }
  kernels {
    kernel_p0a {g_half[0].g_phase[0].u_kernel.} {0.00 0.25}
    kernel_p1a {g_half[0].g_phase[1].u_kernel.} {0.25 0.50}
    kernel_p0b {g_half[1].g_phase[0].u_kernel.} {0.50 0.75}
    kernel_p1b {g_half[1].g_phase[1].u_kernel.} {0.75 1.00}
  }
  output {
    output {u_output.} {0.25 0.75}
  }
}

# Spare groups, by site, the region in which each stands, and where: at the region's centre or in its top rows.
# The sites serve the ring node, the sample-side registers of the ring (CTRL and its gate in the bank band, where
# each kit's spare_places sets the group's place), each lane's accumulators with the learner's update and gate
# enables, each kernel lane and the output stage (specification, section Spare cells).
set spare_sites {
  ring        ring             centre
  sample_regs banks            top
  learner_p0a accumulators_p0a centre
  learner_p1a accumulators_p1a centre
  learner_p0b accumulators_p0b centre
  learner_p1b accumulators_p1b centre
  kernel_p0a  kernel_p0a       centre
  kernel_p1a  kernel_p1a       centre
  kernel_p0b  kernel_p0b       centre
  kernel_p1b  kernel_p1b       centre
  output      output           centre
}

# A kit's floorplan may list regions whose rails need fewer grid stacks.
set thinned_stack_regions {}

# Every region is sized for one density, the one at which the bands and the channels between them just
# fill the core's height, and global placement aims at that density too, so that each band is filled
# evenly. The fetch select's padding counts as area of its cells.

proc region_members {} {
  global west_strip floorplan_bands
  set order [lrange $west_strip 0 1]
  dict for {band regions} $floorplan_bands {
    foreach {name prefixes share} $regions {
      lappend order $name $prefixes
    }
  }
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach {name prefixes} $order {
      if {[lsearch -exact [lmap prefix $prefixes { expr {[string first $prefix $inst_name] == 0} }] 1] >= 0} {
        dict lappend members $name $inst
        break
      }
    }
  }
  return $members
}

proc member_area {insts {padding_sites 0}} {
  global fetch_select_padding
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sites [expr {[string first u_sample_regs. [$inst getName]] == 0 ? $fetch_select_padding : $padding_sites}]
    set width [expr {[$master getWidth] + 2 * $sites * [$site getWidth]}]
    set area [expr {$area + $width * double([$master getHeight])}]
  }
  return $area
}

proc region_area {members name} {
  global region_padding
  member_area [dict get $members $name] [expr {[dict exists $region_padding $name] ? [dict get $region_padding $name] : 0}]
}

proc add_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set unit [$block getDbUnitsPerMicron]
  puts [format "Region %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $insts] \
    [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}] [expr {$x0 / $unit}] [expr {$y0 / $unit}]]
}

# The strip's width and each band's height follow from the area of their cells at the one density, found
# by bisection, at which the bands and the channels of channel_height between them fill the core.
proc band_heights {members core density} {
  global west_strip floorplan_bands
  lassign $west_strip strip_name strip_prefixes strip_share
  lassign $strip_share strip_bottom strip_top
  set strip_height [expr {($strip_top - $strip_bottom) * [$core dy]}]
  set strip_width [expr {[region_area $members $strip_name] / $density / $strip_height}]
  set east_width [expr {[$core dx] - $strip_width}]
  set heights {}
  dict for {band regions} $floorplan_bands {
    set height 0.0
    foreach {name prefixes share} $regions {
      lassign $share left right
      set width [expr {($right - $left) * $east_width}]
      set height [expr {max($height, [region_area $members $name] / $density / $width)}]
    }
    dict set heights $band $height
  }
  list $strip_width $heights
}

proc create_placement_regions {} {
  global west_strip floorplan_bands channel_height
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members [region_members]
  dict for {band regions} $floorplan_bands {
    foreach {name prefixes share} $regions {
      if {![dict exists $members $name]} {
        error "Region $name: no cell name starts with $prefixes"
      }
    }
  }

  set channels [expr {([dict size $floorplan_bands] - 1) * $channel_height * $unit}]
  set low 0.3
  set high 1.0
  for {set step 0} {$step < 40} {incr step} {
    set density [expr {($low + $high) / 2}]
    lassign [band_heights $members $core $density] strip_width heights
    if {[tcl::mathop::+ {*}[dict values $heights]] + $channels > [$core dy]} {
      set low $density
    } else {
      set high $density
    }
  }
  set density $high
  lassign [band_heights $members $core $density] strip_width heights
  if {$density > 0.8} {
    error [format "Regions: the bands need a density of %.3f to fit the core" $density]
  }
  set channel [expr {([$core dy] - [tcl::mathop::+ {*}[dict values $heights]]) / ([dict size $heights] - 1)}]
  puts [format "Regions: density %.3f, channels %.2f um" $density [expr {$channel / $unit}]]

  lassign $west_strip strip_name strip_prefixes strip_share
  lassign $strip_share strip_bottom strip_top
  set east [expr {[$core xMin] + $strip_width}]
  set east_width [expr {[$core xMax] - $east}]
  add_region $strip_name [dict get $members $strip_name] [$core xMin] \
    [expr {[$core yMin] + $strip_bottom * [$core dy]}] $east [expr {[$core yMin] + $strip_top * [$core dy]}]
  set bottom [$core yMin]
  dict for {band regions} $floorplan_bands {
    set top [expr {$bottom + [dict get $heights $band]}]
    foreach {name prefixes share} $regions {
      lassign $share left right
      add_region $name [dict get $members $name] \
        [expr {$east + $left * $east_width}] $bottom [expr {$east + $right * $east_width}] $top
    }
    set bottom [expr {$top + $channel}]
  }

  foreach name $::thinned_stack_regions {
    thin_grid_stacks $name
  }
}

# Inside the region, each rail keeps its via stacks under the outer two straps of its net on the top grid layer
# and under every other strap between them, on the other straps for the next rail of the net. Every rail is then
# fed at both ends and at most two strap pitches apart. A stack is every via and fill of the net that lies on the
# rail under the strap.
proc thin_grid_stacks {name} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "Grid: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  set core_bottom [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }

    # STRAPS OF THE TOP LAYER
    set straps {}
    set top_level 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} {
          continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set straps {}
        }
        if {$level == $top_level} {
          lappend straps [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set last [expr {[llength $straps] - 1}]

    # STACKS ON THE RAILS
    set stacks {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set rail [expr {round(double($y - $core_bottom) / $row_height)}]
        if {abs($y - $core_bottom - $rail * $row_height) > $row_height / 4} {
          continue
        }

        # A rail on the region's edge also feeds the channel, and keeps every stack whole.
        set rail_y [expr {$core_bottom + $rail * $row_height}]
        if {$rail_y <= [$box yMin] || $rail_y >= [$box yMax]} {
          continue
        }
        set index [lsearch -exact [lmap strap $straps {
          lassign $strap left right
          expr {$x >= $left && $x <= $right && [$shape getDX] <= $right - $left}
        }] 1]
        if {$index <= 0 || $index == $last || ($index + $rail / 2) % 2 == 1} {
          continue
        }
        dict set stacks $index,$rail 1
        odb::dbSBox_destroy $shape
      }
    }
    incr removed [dict size $stacks]
  }
  puts "Grid: $removed via stacks taken out under region $name"
}

# The density at which the regions were sized, read back from the regions, for global placement.
proc region_density {} {
  set density 0.0
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set area [expr {[$box dx] * double([$box dy])}]
    set members [dict create [$region getName] [$group getInsts]]
    set density [expr {max($density, [region_area $members [$region getName]] / $area)}]
  }
  return $density
}

# Buffers, clock buffers and cells that repair adds join no region. Each joins the region of the cells that
# it drives, where they all lie in that one and the cell stands inside it, so that legalization keeps it
# beside them and not in a channel. A tree joins from its leaves up, one level a pass. A cell that drives the
# channels or two regions stays free: it would otherwise be dragged across the block into one of them.
proc inside_region {inst region} {
  lassign [inst_center $inst] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc adopt_new_cells {} {
  set adopted 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set group [[$other getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
      }
      if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq ""} {
        continue
      }
      set group [lindex [dict values $groups] 0]
      if {[inside_region $inst [$group getRegion]]} {
        $group addInst $inst
        incr joined
      }
    }
    incr adopted $joined
    if {$joined == 0} {
      break
    }
  }
  puts "Regions: $adopted new cells joined the region of the cells that they drive"
}

# The tree builder keeps its cells out of the regions, which would leave every clock buffer in a channel,
# up to half a band away from its registers. The regions are lifted while the tree is built and set up
# again after it. Each new cell, and each clock gate that the builder moved, joins the region in which it
# then stands, or stays free in a channel.
proc lift_regions {} {
  set lifted {}
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    lappend lifted [list [$region getName] [$group getInsts] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $lifted
}

proc restore_regions {lifted} {
  foreach entry $lifted {
    lassign $entry name insts x0 y0 x1 y1
    set kept {}
    foreach inst $insts {
      lassign [inst_center $inst] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend kept $inst
      }
    }
    add_region $name $kept $x0 $y0 $x1 $y1
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    foreach region [[ord::get_db_block] getRegions] {
      if {[inside_region $inst $region]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Regions: $joined cells of the clock tree joined the region in which they stand"
}
