# Highest slew at a register's clock pin, and its register, at each corner of the kit, on the final layout.
source $::env(KIT_DIR)/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach file $liberty($corner) {
  read_liberty $file
}
read_def $build_dir/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  set spef $build_dir/final.spef
}
read_spef $spef

set worst 0.0
set worst_pin ""
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  error "Clock slew: no register clock pin"
}
# Slews are in the time unit of the kit's Liberty, and printed in ps.
set unit [sta::unit_scale time]
puts [format "clock slew, %s corner: highest %.1f ps at %s, over %d register clock pins (%s)" $corner \
  [expr {$worst * $unit * 1e12}] $worst_pin $count [file tail $spef]]
