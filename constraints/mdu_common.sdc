# Constraints common to both modes

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derates
# The SRAM macros have only a typical view, so they get twice the cells' derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Slew limit
# The SRAM address and mask pins carry a Liberty limit of 0.04 ns, the end of the macro's own
# table, which no cell meets. The whole design is held to 0.75 ns instead, half the cells' limit,
# and the macro pins are judged against that.
set_max_transition 0.75 [current_design]
