source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)

# VIEWS
# The abstract is read as a library cell beside the routed block that it stands for.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff_dir/$top.lef
read_def $::env(BUILD_DIR)/final.def
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "Abstract: $handoff_dir/$top.lef holds no cell $top"
}
set faults {}

# OUTLINE
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  dict lappend faults class "[$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  dict lappend faults size "[$master getWidth] by [$master getHeight] against [$die dx] by [$die dy]"
}

# TOP GRID LAYER
set grid_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set grid_level [expr {max($grid_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$grid_level == 0} {
  error "Abstract: the block has no supply wiring"
}

# PINS
# Shapes are compared in the cell's own coordinates, which start at the lower left corner of the outline.
proc shapes {boxes x y} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] \
      [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
  }]
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set ports $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    dict lappend faults missing_pins $name
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    dict lappend faults pin_types "$name [$mterm getIoType] [$mterm getSigType]"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set expected [shapes $boxes [$die xMin] [$die yMin]]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set written [shapes $boxes 0 0]
  if {$written ne $expected} {
    dict lappend faults pin_shapes $name
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getRoutingLevel] != $grid_level} {
        dict lappend faults supply_layer "$name [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach mterm [$master getMTerms] {
  if {![dict exists $ports [$mterm getName]]} {
    dict lappend faults extra_pins [$mterm getName]
  }
}

# OBSTRUCTIONS
# Every routing layer up to the top grid layer is blocked, and nothing is blocked outside the outline.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > 0} {
    dict set blocked [$layer getRoutingLevel] 1
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die dx] || [$box yMax] > [$die dy]} {
    dict lappend faults obstructions_outside [$layer getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level <= $grid_level && ![dict exists $blocked $level]} {
    dict lappend faults unblocked_layers [$layer getName]
  }
}

# REPORT
set unit [$block getDbUnitsPerMicron]
set out [open $::env(BUILD_DIR)/reports/handoff_lef.checks.txt w]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
puts $out "# $top.lef: $width by $height um, [llength [$master getMTerms]] pins,\
  [llength [$master getObstructions]] obstructions"
set checks {class size missing_pins extra_pins pin_types pin_shapes supply_layer unblocked_layers obstructions_outside}
foreach check $checks {
  set found [expr {[dict exists $faults $check] ? [dict get $faults $check] : {}}]
  puts $out "lef_$check [llength $found]"
  foreach item [lrange $found 0 19] {
    puts $out "# $check: $item"
  }
}
close $out
if {[dict size $faults]} {
  error "Abstract: [join [dict keys $faults] {, }] wrong, see reports/handoff_lef.checks.txt"
}
puts "Abstract $top.lef matches the routed block"
