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
# Depth kept free of cells at each channel's mouths
# With the Release 1.1 base netlist, cells at 20 um left one met1 track over capacity just past the
# mouth of the first channel in both revisions; at 30 um neither had any.
set channel_mouth 30.0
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

# Spare cells
# The local kits have drives of two and more, so a spare there can drive a change's longer nets
# within the slew limit; the general clusters, which are many, take the smallest cells but a
# buffer of two.
set spare_masters {
    ff sky130_fd_sc_hd__dfrtp_2 mux sky130_fd_sc_hd__mux2_2 nand sky130_fd_sc_hd__nand2_2
    nor sky130_fd_sc_hd__nor2_2 inv sky130_fd_sc_hd__inv_2 buf sky130_fd_sc_hd__buf_4
    diode sky130_fd_sc_hd__diode_2 tie sky130_fd_sc_hd__conb_1
}
set spare_general_masters {
    ff sky130_fd_sc_hd__dfrtp_1 mux sky130_fd_sc_hd__mux2_1 nand sky130_fd_sc_hd__nand2_1
    nor sky130_fd_sc_hd__nor2_1 inv sky130_fd_sc_hd__inv_1 buf sky130_fd_sc_hd__buf_2
    diode sky130_fd_sc_hd__diode_2 tie sky130_fd_sc_hd__conb_1
}
# General clusters on a square grid, so every standard cell lies within about 100 um of one;
# local kits at the register file's access registers and at the scale-code register.
set spare_pitch 125.0
# Clusters stand this far from memories and placement blockages, whose edges carry the pins'
# wires. Legalization moved one set 30 um away into the empty mouth of a channel between window
# memories, which left a met1 track over capacity in the global route there.
set spare_macro_clearance 45.0
# Wires into a memory's pins bend round its corners, where every track over capacity of the
# global route has been seen, so no cluster goes within this of a memory corner.
set spare_corner_keepout 90.0
# A cell farther than the cover radius from every cluster gets a cluster of its own, which stands
# only the tight clearance from the memories; the radius leaves room for legalization.
set spare_cover_radius 90.0
# No spare goes where the global route has no track to spare: beside the mouth of the channel
# between u_luma_mem0 and u_luma_mem1, and in the passage between u_quant_mem and the notch,
# which every wire between the register file and the decision unit takes. Each took met1 tracks
# over capacity with spares in or near it. The cells there are buffers of nets passing through
# and are left out of the general kit's reach. The boxes are in die coordinates, the same in both.
set spare_keepouts {
    840 470 1060 610
    1745 966 1980 1096
}
set spare_tight_clearance 15.0
set spare_tight_corner_keepout 70.0
set spare_tie_fanout 12
set spare_general_kit {ff 1 mux 1 nand 1 nor 1 inv 1 buf 1 diode 1}
# A kit's anchor may move this far from its registers' median to reach a free place
set spare_anchor_reach 300.0
set spare_file_kit {ff 4 mux 6 nand 4 nor 4 inv 3 buf 6 diode 1}
set spare_code_kit {mux 4 nand 3 nor 3 inv 2 buf 4 diode 1}
set spare_file_offsets {-40 -25 40 -25 -40 25 40 25}
set spare_code_offsets {-30 0 30 0}
set spare_register_kits {u_regs.u_core.access_rdata?\[0-7\]?$* u_regs.u_core.access_error$* u_decide.code8?\[0-4\]?$*}
set spare_register_kit {mux 1 nor 1 inv 1 buf 1}
# The register file's anchor is taken from its access registers alone. The read multiplexer pulls
# the read-data and error registers towards the units whose values they return, in the second
# revision across the passage, where the median of both groups would fall.
set spare_register_file {u_regs.u_core.state* u_regs.u_core.addr_copy* u_regs.u_core.write_copy*
    u_regs.u_core.wdata_copy* u_regs.u_core.pic_start*}
set spare_scale_code {u_decide.code8*}
set spare_chains 8
# Legalization and the search for a free place move repeaters up to about 60 um, so they are set
# 170 um apart for at most 250.
set spare_chain_spacing 170.0
# The chains stand 7 um apart, one to a row of the global route's grid, since at 4 um two of them
# crossed each grid edge of the passage above u_quant_mem, which had no track to spare.
set spare_chain_separation 7.0
# The repeaters of one stage are staggered along the path, so their pins do not crowd one spot.
set spare_chain_stagger 3.0
set spare_chain_rise 60.0
# Where a chain passes a keep-out box, a repeater stands this far before and after it.
set spare_chain_box_margin 5.0
set spare_chain_buffer sky130_fd_sc_hd__buf_2
set spare_corridor_spacing 100.0
set spare_corridor_kit {buf 8 inv 2 diode 1}

# Metal change
# No net of a change spans more than this between its driver and a load; farther loads are
# reached through spare buffers as repeaters.
set change_net_reach 240.0
# A spare gate other than a buffer drives a shorter net, and any net of the change at most this
# many pins; more go through a spare buffer.
set change_gate_reach 200.0
set change_light_reach 160.0
# A weak spare (a drive of one, or a NOR) drives only pins this near; farther loads go through a
# buffer within that distance, most often its own cluster's, or within the light reach if none.
set change_weak_reach 60.0
set change_net_fanout 3
# Squares of the grid on which a change's wires are led round the memories
set change_grid 20.0
