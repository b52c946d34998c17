# Layout settings

set design mdu
set out_dir $::env(FLOW_OUT)
set revision $::env(REVISION)

# Views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set memories {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_view_dir $::env(MACRO_VIEWS)
set sdc_file $::env(FLOW_SDC)

# Floorplan
# With no sized cell area the outline follows the netlist; a number freezes it.
# Frozen at the cell area of the RTL freeze netlist (commit 5abf084, 2 lanes).
set sized_cell_area 455807
set starting_utilization 0.45
set r2_utilization 0.48
set aspect_ratio 1.6
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_x 5.52
set core_margin_y 5.44
set outline_step_x 0.92

# Macros
# R0 is the DEF's N (read port north), MX its FS (read port south).
set macro_orient {
    u_luma_mem0 R0 u_luma_mem1 R0 u_luma_mem2 R0 u_luma_mem3 R0
    u_chroma_mem0 MX u_chroma_mem1 MX u_cur_mem MX u_quant_mem R0
}
# Top edges sit 0.8 um above a multiple of 6.9 um, where SRAM pins routed cleanly on this kit.
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_gap 60.0
# Width of the channels between neighbouring memories
# Each channel carries a memory's read data from its far edge to the capture registers and the
# refill nets between the strip below and the band above. At 60 um the router led refill nets up
# and down the channel between u_luma_mem0 and u_luma_mem1 and their buffers broke the slew limit
# (run 17); at 80 um they did not (run 19). CHANNEL_GAP sets another width for a trial.
set channel_gap [expr {[info exists ::env(CHANNEL_GAP)] && $::env(CHANNEL_GAP) ne "" ? $::env(CHANNEL_GAP) : 80.0}]
set notch_keepout 60.0
set refill_strip 60.0
set quant_channel 80.0
set quant_notch_strip 100.0
set quant_corner_offset 120.0
set channel_mouth 20.0
set macro_margin 10.0
set quant_margin 20.0
set macro_halo_x 2.76
set macro_halo_y 2.72

# Pins
set pin_layer_vertical met4
set pin_layer_horizontal met3
set pin_depth 1.6
set pin_spacing_tracks 2
set ref_clear_fraction 0.15
set pin_plan {
    {mv_*} {notch_south met4}
    {cur_*} {notch_west met3}
    {ref_*} {south met4}
    {dec_*} {east met3}
    {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq} {west_north met3}
    {test_mode scan_en scan_in* scan_out*} {west_south met3}
    {clk rst_n} {south_middle met4}
}

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 50.0
set strap5_width 4.0
set strap5_pitch 50.0
set supply_pin_length 4.0

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.5
# Sites kept free on each side of a window memory's read-write capture register
set capture_padding 12
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# Scan
set scan_chains 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_fanout 32
set scan_output_buffer sky130_fd_sc_hd__buf_2

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
