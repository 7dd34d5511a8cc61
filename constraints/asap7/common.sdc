# CLOCK TREE
# The flow reads the constraints again once the tree is built, and a clock defined anew starts ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CONVERTER INTERFACE
set sample_period [get_property [get_clocks clk] period]
set sample [at_mean_arrival clk]
set_input_delay {*}$sample -max [expr {$sample_period * 40 / 100.0}] [get_ports adc_*]
set_input_delay {*}$sample -min 0 [get_ports adc_*]
set_output_delay {*}$sample -max [expr {$sample_period * 40 / 100.0}] [get_ports dither_*]
set_output_delay {*}$sample -min 0 [get_ports dither_*]

# SAMPLE OUTPUTS
set_output_delay {*}$sample -max [expr {$sample_period * 50 / 100.0}] [get_ports out_*]
set_output_delay {*}$sample -min 0 [get_ports out_*]

# SAMPLE SCAN CHAINS
# The chip's test wiring gets half of the period on each side of the block.
set_input_delay {*}$sample -max [expr {$sample_period * 50 / 100.0}] [get_ports {scan_in[19:1]}]
set_input_delay {*}$sample -min 0 [get_ports {scan_in[19:1]}]
set_output_delay {*}$sample -max [expr {$sample_period * 50 / 100.0}] [get_ports {scan_out[19:1]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[19:1]}]

# RING INTERFACE
# 45% of the 20 ns ring period is the 9 ns that the ring's neighbours take, and shift mode keeps the share.
set ring_period [get_property [get_clocks ring_clk] period]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max [expr {$ring_period * 45 / 100.0}] [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max [expr {$ring_period * 45 / 100.0}] [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# RING SCAN CHAIN
set_input_delay {*}$ring -max [expr {$ring_period * 50 / 100.0}] [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max [expr {$ring_period * 50 / 100.0}] [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

# RESETS
# Both resets assert asynchronously and release through a two-flop reset synchronizer, which absorbs a release near
# the clock edge. Bound the wire from each pin to its synchronizer to one sample period, and time no removal.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Each path between them ends at a two-flop synchronizer, or at a register that a
# synchronized handshake loads while the sender holds its data. Bound each path to one sample period, so that held
# data settles well before the handshake samples it, and time no hold between the two clocks.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
