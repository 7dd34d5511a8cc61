source $::env(KIT_DIR)/settings.tcl
set inputs $::env(EQUIVALENCE_INPUTS)

foreach file $liberty(slow) {
  read_liberty $file
}
read_rtl -top $::env(EQUIVALENCE_TOP) {*}$::env(RTL_FILES)
remove_ports {*}$::env(EQUIVALENCE_REMOVED_OUTPUTS)
write_reference -findings $inputs/ref.found $inputs/ref.v
