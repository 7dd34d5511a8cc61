source [file join [file dirname [info script]] settings.tcl]

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty(slow) {
  read_liberty $file
}
