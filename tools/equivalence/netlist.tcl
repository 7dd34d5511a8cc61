source $::env(KIT_DIR)/settings.tcl

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(slow) {
  read_liberty $file
}

# DESIGN
set source $::env(EQUIVALENCE_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $::env(EQUIVALENCE_TOP)
}
set block [ord::get_db_block]

# SCAN OUTPUTS
# The chains' outputs are stitched after synthesis, while the RTL ties them low, so both sides lose them.
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port in $::env(EQUIVALENCE_REMOVED_OUTPUTS)} {
    odb::dbBTerm_destroy $bterm
  }
}

# SPARE CELLS
# Nothing reads a spare cell, which make check-spares holds on the final layout, so the spares are left out
# of the proof, whose registers are paired one to one and which would find no partner for a spare flop.
set spares 0
foreach inst [$block getInsts] {
  if {[string first spare_ [$inst getName]] == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
  }
}
puts "Equivalence: $spares spare cells left out"

# NAME CLASHES
# Port buffers, shared ties and the scan enable tree give a cell and its output net one name, which
# Verilog refuses in one module. Such a net takes a suffix here.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} {
    continue
  }
  set name "[$inst getName]_net"
  while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    append name _
  }
  $net rename $name
  incr renamed
}
puts "Equivalence: $renamed nets renamed apart from their cells"

# NETLIST
# Taps and fill have no logic.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(EQUIVALENCE_NETLIST)
