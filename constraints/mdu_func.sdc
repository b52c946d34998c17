# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The tester alone raises test_mode and scan_en; in operation both are tied low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drivers, loads, derates and macro pin limits
source [file join [file dirname [info script]] mdu_common.sdc]

# Motion-vector record and current pels, notch edges
set core [at_mean_arrival clk]
set notch_inputs [get_ports {mv_valid mv_data[*] cur_valid cur_data[*]}]
set notch_outputs [get_ports {mv_ready cur_ready}]
set_input_delay {*}$core -max 4.7 $notch_inputs
set_input_delay {*}$core -min 0.0 $notch_inputs
set_output_delay {*}$core -max 4.7 $notch_outputs
set_output_delay {*}$core -min 0.0 $notch_outputs

# Reference refill, south edge
set refill_inputs [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -max 7.3 $refill_inputs
set_input_delay {*}$core -min 0.0 $refill_inputs
set_output_delay {*}$core -max 7.3 [get_ports ref_ready]
set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

# Decision record, east edge
set record_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 6.0 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 6.0 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# Resets, test controls and scan data
set other_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 4.0 $other_inputs
set_input_delay {*}$core -min 0.0 $other_inputs
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# APB3, west edge
set bus [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$bus -max 9.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 9.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs
set_input_delay {*}$bus -max 4.0 [get_ports presetn]
set_input_delay {*}$bus -min 0.0 [get_ports presetn]

# Crossings between clk and pclk
# Each crossing is a two-flop synchronizer or a word held stable while its synchronized request
# is seen, so no timed relation exists. The bound of one core period keeps a held word ahead of
# its request, and hold is not checked across.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn assert at once and are released through reset synchronizers, so their paths
# get the same bound as a crossing and no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
