set kit $::env(KIT)
source $::env(FLOW_DIR)/common/design.tcl
source $::env(KIT_DIR)/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
read_db $::env(BUILD_DIR)/final.odb
foreach file $liberty($corner) {
  read_liberty $file
}

# FUNCTIONAL CONSTRAINTS
# The driving cells are left out, since the model would count the clock port's driver into every arc.
set file [open $handoff_dir/${top}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_driving_cell }]
close $file
set scratch [file tempfile constraints]
puts $scratch [join $lines \n]
close $scratch
read_sdc $constraints
file delete $constraints

# PARASITICS
read_spef $handoff_dir/${top}_$corner.spef
report_parasitic_annotation

# TIMING MODEL
write_timing_model -library_name ${top}_${kit}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
