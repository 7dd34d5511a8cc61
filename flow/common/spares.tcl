# SPARE CELLS
# Each site holds one group of the kit's spare_group, side by side in a row at the centre of its placement region
# or in the region's top rows, where the group joins the region so that legalization keeps it there, or in the
# channel above the region. A kit's spare_places may move a site to another of these places, or to a point of
# the region given as shares of its width and height ("at X Y"). Every
# input is tied: the pins that the kit lists in spare_tie_high go high and all others low, clock pins too, so a
# spare flop stays off the clock tree and off the chains. Each tied pin gets a tie of its own here, as synthesis
# gives every tied pin, and the tie sharing that follows groups them with the region's other tied pins.
# Outputs stay open.
proc is_spare {inst} {
  expr {[string first spare_ [$inst getName]] == 0}
}

proc create_spare_groups {} {
  global spare_sites spare_places spare_group spare_tie_high tie_high tie_low channel_height
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set core [$block getCoreArea]

  set cells {}
  set width 0
  foreach {role cell count} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "Spares: no cell $cell"
    }
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells ${role}_$index $master
      incr width [$master getWidth]
    }
  }

  set created 0
  foreach {site region_name place} $spare_sites {
    if {[info exists spare_places] && [dict exists $spare_places $site]} {
      set place [dict get $spare_places $site]
    }
    lassign $place place x_share y_share
    set region [$block findRegion $region_name]
    set group [$block findGroup $region_name]
    if {$region eq "NULL" || $group eq "NULL" || $place ni {centre top above at}} {
      error "Spares: no region $region_name or no place $place for site $site"
    }
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    if {$place eq "at"} {
      set x [expr {round([$box xMin] + $x_share * [$box dx] - $width / 2.0)}]
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    if {$place eq "centre"} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {$place eq "at"} {
      set y [expr {round([$box yMin] + $y_share * [$box dy])}]
    } elseif {$place eq "top"} {
      set y [expr {[$box yMax] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + round($channel_height * $unit / 2)}]
      set group ""
    }
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    foreach {suffix master} $cells {
      set inst [odb::dbInst_create $block $master spare_${site}_$suffix]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        lassign [expr {$pin in $spare_tie_high ? $tie_high : $tie_low}] tie_cell tie_pin
        set name spare_tie_${site}_${suffix}_[string tolower $pin]
        set tie [odb::dbInst_create $block [$db findMaster $tie_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $tie setLocation [expr {$x - [$master getWidth]}] $y
        $tie setPlacementStatus PLACED
        [$tie findITerm $tie_pin] connect $net
        $iterm connect $net
      }
      incr created
    }
    puts [format "Spares: group %s at (%.2f, %.2f) um in region %s" $site \
      [expr {($x - $width) / double($unit)}] [expr {$y / double($unit)}] $region_name]
  }
  puts "Spares: $created cells in [expr {[llength $spare_sites] / 3}] groups"
}

# Every spare keeps its size and ties through repair, which would otherwise give each tied pin of a free spare a
# tie of its own. The tree builder stops at a clocked register that it may not touch, but it leaves a spare flop
# alone, because the flop's clock pin is tied.
proc hold_spare_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setDoNotTouch $held
    }
  }
}

# Tie nets are split again after the clock tree, which disconnects the spares' tied pins too.
proc with_spares_free {script} {
  hold_spare_cells 0
  uplevel 1 $script
  hold_spare_cells 1
}
