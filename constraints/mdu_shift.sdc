# Scan shift constraints

source /opt/signoff/sdc.tcl

# Tester clock
# One 25 MHz clock drives both clock ports while the chains shift.
create_clock -name scan_clk -period 40.0 [get_ports {clk pclk}]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Drivers, loads, derates and macro pin limits
source [file join [file dirname [info script]] mdu_common.sdc]

# Every port, scan ports included
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
