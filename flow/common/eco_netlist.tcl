source $::env(FLOW_DIR)/common/init.tcl
set release_dir $::env(ECO_RELEASE_DIR)

# RELEASED REGISTERS
# Each register of the released netlist keeps the cell that scan replacement and repair gave it, so that
# the netlist update changes no register that the patch leaves alone.
set released_cells {}
set file [open $release_dir/final.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+\(\.} $line -> master name]} {
    dict set released_cells [string map {\\ {}} $name] $master
  }
}
close $file

set chain_rows {}
set file [open $release_dir/scan_chains.tsv]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lappend chain_rows [split $line \t]
}
close $file
if {[llength $chain_rows] == 0} {
  error "Netlist: no chain in $release_dir/scan_chains.tsv"
}

# A cell with other pins than its replacement is replaced as scan replacement does it.
proc replace_cell {inst master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Netlist: no cell $master_name"
  }
  if {[$inst swapMaster $master]} {
    return $inst
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master eco_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set pin [$twin findITerm [[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        error "Netlist: $master_name has no pin [[$iterm getMTerm] getName] for $name"
      }
      $pin connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

# PATCHED NETLIST
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $top
set block [ord::get_db_block]

# Names in the database escape their brackets, and the released files do not.
set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc is_register {master} {
  global scan_pins clock_gate_cells
  expr {[$master findMTerm [dict get $scan_pins clock]] ne "NULL" && ![string match $clock_gate_cells [$master getName]]}
}

set kept 0
set new_registers {}
dict for {name inst} $insts_by_name {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  if {![dict exists $released_cells $name]} {
    lappend new_registers $name
    continue
  }
  set released [dict get $released_cells $name]
  if {$released ne [[$inst getMaster] getName]} {
    dict set insts_by_name $name [replace_cell $inst $released]
  }
  incr kept
}
puts "Netlist: $kept registers keep their released cells, [llength $new_registers] are new"

# New registers take their scan twins here, and join a chain once they are placed.
foreach name $new_registers {
  set inst [dict get $insts_by_name $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    error "Netlist: new register [$inst getName] has no scan twin for $master"
  }
  dict set insts_by_name $name [replace_cell $inst [dict get $scan_twins $master]]
  puts "Netlist: new register $name ([dict get $scan_twins $master])"
}

# Gates of the patched netlist take a suffix, because the update pairs cells by name and a gate of the new
# synthesis may carry the name of an unrelated gate of the layout. Gates are then paired by function only.
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] || [string match $clock_gate_cells [$master getName]]} {
    continue
  }
  $inst rename "[$inst getName]_eco"
  incr renamed
}
puts "Netlist: $renamed gates renamed"

# RELEASED CHAINS
# The chains are stitched in their released order, so that the update finds every scan pin on the
# signal that it already has.
set scan_enable [port_net scan_en]
set chains {}
foreach row $chain_rows {
  lassign $row index position clock name
  if {![dict exists $insts_by_name $name]} {
    error "Netlist: chain $index flop $name is not in the patched netlist"
  }
  dict lappend chains $index [list [dict get $insts_by_name $name]]
}
foreach index [lsort -integer [dict keys $chains]] {
  stitch_chain $index [dict get $chains $index]
  foreach flop [dict get $chains $index] {
    [[lindex $flop 0] findITerm [dict get $scan_pins enable]] connect $scan_enable
  }
}
foreach name $new_registers {
  [[dict get $insts_by_name $name] findITerm [dict get $scan_pins enable]] connect $scan_enable
}

write_verilog $::env(ECO_SCAN_NETLIST)
