package require fileutil

source $::env(KIT_DIR)/settings.tcl
set netlist $::env(GATING_NETLIST)
set report_file $::env(GATING_REPORT)
set minimum_share 0.90  ;# at least 90% of flops behind clock gates, from the targets of the block

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(typical) {
  read_liberty $file
}
read_verilog $netlist
link_design midleton_cal

# CLOCK GATE CELLS
# A clock gate is a cell that its Liberty marks as an integrated clock gate, whatever its name.
proc liberty_text {file} {
  if {[file extension $file] eq ".gz"} {
    set channel [open $file rb]
    zlib push gunzip $channel
    set text [read $channel]
    close $channel
    return $text
  }
  return [fileutil::cat $file]
}

set clock_gate_cells {}
foreach file $liberty(typical) {
  set text [liberty_text $file]
  set cell ""
  set pattern {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)|(clock_gating_integrated_cell)\s*:}
  foreach {match name attribute} [regexp -all -inline $pattern $text] {
    if {$name ne ""} {
      set cell $name
    } elseif {$cell ne ""} {
      dict set clock_gate_cells $cell 1
    }
  }
}
if {[dict size $clock_gate_cells] == 0} {
  error "Gating: no integrated clock gate cell in the kit's Liberty files"
}

# TRACE
# From each flop's clock pin up through buffers and inverters to the first cell that is neither. A clock gate
# there gates the flop. A port, another cell or no driver leaves it ungated.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {none ""}
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {[llength $ports] > 0} {
    return [list port [get_full_name [lindex $ports 0]]]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return [list none [get_full_name $net]]
  }
  return [list pin [lindex $drivers 0]]
}

proc clock_source {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $pin] kind found
    if {$kind ne "pin"} {
      return [list $kind $found]
    }
    set instance [get_cells -of_objects $found]
    set cell [get_lib_cells -of_objects $instance]
    set cell_name [get_property $cell name]
    if {[dict exists $::clock_gate_cells $cell_name]} {
      return [list gate [get_full_name $instance]]
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [list cell $cell_name]
    }
    set inputs [get_pins -of_objects $instance -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return [list cell $cell_name]
    }
    set pin [lindex $inputs 0]
  }
  error "Gating: no end to the clock path of [get_full_name $clock_pin]"
}

set clock_pins [all_registers -edge_triggered -clock_pins]
set flops [llength $clock_pins]
if {$flops == 0} {
  error "Gating: no flops in $netlist"
}

set gate_count 0
set gate_cells_used {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {[dict exists $clock_gate_cells $cell]} {
    incr gate_count
    dict incr gate_cells_used $cell
  }
}

set gated 0
set gates_used {}
set ungated_by_source {}
set ungated_by_module {}
foreach clock_pin $clock_pins {
  lassign [clock_source $clock_pin] kind found
  if {$kind eq "gate"} {
    incr gated
    dict incr gates_used $found
    continue
  }
  dict incr ungated_by_source "$kind $found"
  set instance [get_full_name [get_cells -of_objects $clock_pin]]
  regsub {\.[^.]*$} $instance {} module
  if {$module eq $instance} {
    set module (top)
  }
  dict incr ungated_by_module $module
}

# REPORT
set share [expr {double($gated) / $flops}]
set verdict [expr {$share >= $minimum_share ? "PASS" : "FAIL"}]
set lines {}
lappend lines "netlist $::env(GATING_SOURCE)"
lappend lines "clock gate cells: [dict size $clock_gate_cells] in the Liberty files"
lappend lines "clock gate cells of the netlist: [join [lsort [dict keys $gate_cells_used]] {, }]"
lappend lines "clock gates that drive flops: [dict size $gates_used] of $gate_count in the netlist"
lappend lines [format "flops %d, behind clock gates %d, not %d" $flops $gated [expr {$flops - $gated}]]
lappend lines "ungated flops by the driver at the end of their clock path:"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_source] {
  lappend lines [format "  %6d  %s" $count $source]
}
lappend lines "ungated flops by module, at most 20 modules:"
foreach {module count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_module] 0 39] {
  lappend lines [format "  %6d  %s" $count $module]
}
set percent [format %.2f [expr {100.0 * $share}]]
lappend lines [format "gated_flop_pct %s (limit at least %.0f)" $percent [expr {100.0 * $minimum_share}]]
lappend lines "$verdict clock gating: $percent% of $flops flops behind clock gates"
set text "[join $lines \n]\n"
fileutil::writeFile $report_file $text
puts -nonewline $text
if {$verdict ne "PASS"} {
  exit 1
}
