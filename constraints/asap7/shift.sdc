# SAMPLE CLOCK
# Both clocks run at the shift rate, 100 MHz, from the tester.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CROSSINGS
# Crossings and reset pins keep the bound of one functional sample period.
set functional_period 889

# TEST CONTROL
# Shift holds scan_en high, which selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
