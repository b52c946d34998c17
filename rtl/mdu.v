// Macroblock mode decision unit
module mdu #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        mv_valid,
    output wire        mv_ready,
    input  wire [63:0] mv_data,

    input  wire        cur_valid,
    output wire        cur_ready,
    input  wire [31:0] cur_data,

    input  wire        ref_valid,
    output wire        ref_ready,
    input  wire [63:0] ref_data,

    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [63:0] dec_data,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Unit nets
    wire core_rst_n;
    wire apb_rst_n;
    wire scan_enable;
    wire pic_start;
    wire cfg_p_picture;
    wire cfg_alt_scan;
    wire cfg_q_scale_type;
    wire cfg_intra_vlc;
    wire [3:0] cfg_f_code_h;
    wire [3:0] cfg_f_code_v;
    wire [6:0] cfg_width_mb;
    wire [6:0] cfg_height_mb;
    wire [6:0] cfg_first_row;
    wire [6:0] cfg_row_count;
    wire [15:0] cfg_rc_target;
    wire [15:0] cfg_r_inv;
    wire [15:0] cfg_avg_act;
    wire cfg_fixed_enable;
    wire [4:0] cfg_fixed_code;
    wire rc_full_i_load;
    wire rc_full_p_load;
    wire [23:0] rc_full_wdata;
    wire qt_req;
    wire qt_write;
    wire [6:0] qt_addr;
    wire [31:0] qt_wdata;
    wire win_wr_valid;
    wire [2:0] win_wr_mem;
    wire [8:0] win_wr_addr;
    wire [31:0] win_wr_data;
    wire win_wr_odd_valid;
    wire win_wr_odd_ready;
    wire [2:0] win_wr_odd_mem;
    wire [8:0] win_wr_odd_addr;
    wire [31:0] win_wr_odd_data;
    wire [12:0] refill_cols;
    wire cur_rw_en;
    wire cur_rw_we;
    wire [3:0] cur_rw_mask;
    wire [7:0] cur_rw_addr;
    wire [31:0] cur_rw_wdata;
    wire cur_in_done;
    wire [15:0] cur_in_act;
    wire vec_err;
    wire mv_in_valid;
    wire [62:0] mv_in_record;
    wire [3:0] mv_in_removed;
    wire busy;
    wire pic_done;
    wire seq_start;
    wire [12:0] seq_mb_total;
    wire seq_mv_pop;
    wire ctx_valid;
    wire [6:0] ctx_mb_x;
    wire [6:0] ctx_mb_y;
    wire ctx_row_first;
    wire ctx_stripe_last;
    wire [7:0] ctx_removed;
    wire [62:0] ctx_mv;
    wire [15:0] ctx_act;
    wire go_valid;
    wire [2:0] go_slot;
    wire go_half;
    wire [3:0] go_modes;
    wire [62:0] go_mv;
    wire go_ready;
    wire front_done;
    wire window_open;
    wire refill_first;
    wire win_wr_ready;
    wire luma0_rw_en;
    wire luma0_rw_we;
    wire [3:0] luma0_rw_mask;
    wire [8:0] luma0_rw_addr;
    wire [31:0] luma0_rw_wdata;
    wire luma0_r_en;
    wire [8:0] luma0_r_addr;
    wire luma1_rw_en;
    wire luma1_rw_we;
    wire [3:0] luma1_rw_mask;
    wire [8:0] luma1_rw_addr;
    wire [31:0] luma1_rw_wdata;
    wire luma1_r_en;
    wire [8:0] luma1_r_addr;
    wire luma2_rw_en;
    wire luma2_rw_we;
    wire [3:0] luma2_rw_mask;
    wire [8:0] luma2_rw_addr;
    wire [31:0] luma2_rw_wdata;
    wire luma2_r_en;
    wire [8:0] luma2_r_addr;
    wire luma3_rw_en;
    wire luma3_rw_we;
    wire [3:0] luma3_rw_mask;
    wire [8:0] luma3_rw_addr;
    wire [31:0] luma3_rw_wdata;
    wire luma3_r_en;
    wire [8:0] luma3_r_addr;
    wire chroma0_rw_en;
    wire chroma0_rw_we;
    wire [3:0] chroma0_rw_mask;
    wire [8:0] chroma0_rw_addr;
    wire [31:0] chroma0_rw_wdata;
    wire chroma0_r_en;
    wire [8:0] chroma0_r_addr;
    wire chroma1_rw_en;
    wire chroma1_rw_we;
    wire [3:0] chroma1_rw_mask;
    wire [8:0] chroma1_rw_addr;
    wire [31:0] chroma1_rw_wdata;
    wire chroma1_r_en;
    wire [8:0] chroma1_r_addr;
    wire cur_r_en;
    wire [7:0] cur_r_addr;
    wire res_valid;
    wire [9*LANES-1:0] res_data;
    wire [3:0] res_block;
    wire [1:0] res_mode;
    wire res_last;
    wire res_mb_last;
    wire res_ready;
    wire coef_valid;
    wire [12*LANES-1:0] coef_data;
    wire [3:0] coef_block;
    wire [1:0] coef_mode;
    wire coef_last;
    wire coef_mb_last;
    wire coef_ready;
    wire scan_valid;
    wire [12*LANES-1:0] scan_data;
    wire [3:0] scan_block;
    wire [1:0] scan_mode;
    wire scan_last;
    wire scan_mb_last;
    wire scan_ready;
    wire scale_ready;
    wire lvl_valid;
    wire [12*LANES-1:0] lvl_data;
    wire [3:0] lvl_block;
    wire [1:0] lvl_mode;
    wire lvl_last;
    wire lvl_mb_last;
    wire qt_ack;
    wire [31:0] qt_rdata;
    wire quant_rw_en;
    wire quant_rw_we;
    wire [3:0] quant_rw_mask;
    wire [7:0] quant_rw_addr;
    wire [31:0] quant_rw_wdata;
    wire quant_r_en;
    wire [7:0] quant_r_addr;
    wire cost_valid;
    wire [1:0] cost_mode;
    wire [15:0] cost_frame;
    wire [15:0] cost_field;
    wire [5:0] cbp_frame;
    wire [5:0] cbp_field;
    wire [31:0] cost_dc;
    wire cost_mb_last;
    wire [23:0] rc_full_i;
    wire [23:0] rc_full_p;
    wire [31:0] frame_cost;
    wire [31:0] field_cost;
    wire [31:0] act_sum;
    wire [15:0] mb_count;
    wire ctx_ready;
    wire scale_valid;
    wire [16:0] scale_recip;
    wire [1:0] scale_passes;
    wire [62:0] hdr_mv;
    wire hdr_row_first;
    wire hdr_quant;
    wire [31:0] hdr_pmv;
    wire [23:0] hdr_dc_pred;
    wire rec_valid;
    wire [63:0] rec_data;
    wire rec_ready;
    wire rec_moved;
    wire rec_moved_last;

    // Memory read data
    wire [31:0] luma0_rw_rdata;
    wire [31:0] luma0_r_rdata;
    wire [31:0] luma1_rw_rdata;
    wire [31:0] luma1_r_rdata;
    wire [31:0] luma2_rw_rdata;
    wire [31:0] luma2_r_rdata;
    wire [31:0] luma3_rw_rdata;
    wire [31:0] luma3_r_rdata;
    wire [31:0] chroma0_rw_rdata;
    wire [31:0] chroma0_r_rdata;
    wire [31:0] chroma1_rw_rdata;
    wire [31:0] chroma1_r_rdata;
    wire [31:0] cur_rw_rdata;
    wire [31:0] cur_r_rdata;
    wire [31:0] quant_rw_rdata;
    wire [31:0] quant_r_rdata;

    // Resets and scan enable

    mdu_test #(
        .LANES (LANES)
    ) u_test (
        .clk (clk),
        .pclk (pclk),
        .rst_n (rst_n),
        .presetn (presetn),
        .test_mode (test_mode),
        .scan_en (scan_en),
        .core_rst_n (core_rst_n),
        .apb_rst_n (apb_rst_n),
        .scan_enable (scan_enable)
    );

    mdu_regs #(
        .LANES (LANES)
    ) u_regs (
        .pclk (pclk),
        .apb_rst_n (apb_rst_n),
        .psel (psel),
        .penable (penable),
        .pwrite (pwrite),
        .paddr (paddr),
        .pwdata (pwdata),
        .prdata (prdata),
        .pready (pready),
        .pslverr (pslverr),
        .irq (irq),
        .clk (clk),
        .rst_n (core_rst_n),
        .pic_start (pic_start),
        .cfg_p_picture (cfg_p_picture),
        .cfg_alt_scan (cfg_alt_scan),
        .cfg_q_scale_type (cfg_q_scale_type),
        .cfg_intra_vlc (cfg_intra_vlc),
        .cfg_f_code_h (cfg_f_code_h),
        .cfg_f_code_v (cfg_f_code_v),
        .cfg_width_mb (cfg_width_mb),
        .cfg_height_mb (cfg_height_mb),
        .cfg_first_row (cfg_first_row),
        .cfg_row_count (cfg_row_count),
        .cfg_rc_target (cfg_rc_target),
        .cfg_r_inv (cfg_r_inv),
        .cfg_avg_act (cfg_avg_act),
        .cfg_fixed_enable (cfg_fixed_enable),
        .cfg_fixed_code (cfg_fixed_code),
        .rc_full_i_load (rc_full_i_load),
        .rc_full_p_load (rc_full_p_load),
        .rc_full_wdata (rc_full_wdata),
        .rc_full_i (rc_full_i),
        .rc_full_p (rc_full_p),
        .busy (busy),
        .pic_done (pic_done),
        .vec_err (vec_err),
        .frame_cost (frame_cost),
        .field_cost (field_cost),
        .act_sum (act_sum),
        .mb_count (mb_count),
        .qt_req (qt_req),
        .qt_write (qt_write),
        .qt_addr (qt_addr),
        .qt_wdata (qt_wdata),
        .qt_ack (qt_ack),
        .qt_rdata (qt_rdata)
    );

    mdu_refill #(
        .LANES (LANES)
    ) u_refill (
        .clk (clk),
        .rst_n (core_rst_n),
        .ref_valid (ref_valid),
        .ref_ready (ref_ready),
        .ref_data (ref_data),
        .seq_start (seq_start),
        .seq_mb_total (seq_mb_total),
        .cfg_p_picture (cfg_p_picture),
        .cfg_width_mb (cfg_width_mb),
        .front_done (front_done),
        .win_wr_valid (win_wr_valid),
        .win_wr_ready (win_wr_ready),
        .win_wr_mem (win_wr_mem),
        .win_wr_addr (win_wr_addr),
        .win_wr_data (win_wr_data),
        .win_wr_odd_valid (win_wr_odd_valid),
        .win_wr_odd_ready (win_wr_odd_ready),
        .win_wr_odd_mem (win_wr_odd_mem),
        .win_wr_odd_addr (win_wr_odd_addr),
        .win_wr_odd_data (win_wr_odd_data),
        .refill_cols (refill_cols)
    );

    mdu_cur_in #(
        .LANES (LANES)
    ) u_cur_in (
        .clk (clk),
        .rst_n (core_rst_n),
        .cur_valid (cur_valid),
        .cur_ready (cur_ready),
        .cur_data (cur_data),
        .cur_rw_en (cur_rw_en),
        .cur_rw_we (cur_rw_we),
        .cur_rw_mask (cur_rw_mask),
        .cur_rw_addr (cur_rw_addr),
        .cur_rw_wdata (cur_rw_wdata),
        .seq_start (seq_start),
        .seq_mb_total (seq_mb_total),
        .front_done (front_done),
        .cur_in_done (cur_in_done),
        .cur_in_act (cur_in_act)
    );

    mdu_mv_in #(
        .LANES (LANES)
    ) u_mv_in (
        .clk (clk),
        .rst_n (core_rst_n),
        .mv_valid (mv_valid),
        .mv_ready (mv_ready),
        .mv_data (mv_data),
        .seq_start (seq_start),
        .seq_mb_total (seq_mb_total),
        .cfg_p_picture (cfg_p_picture),
        .cfg_width_mb (cfg_width_mb),
        .cfg_height_mb (cfg_height_mb),
        .cfg_first_row (cfg_first_row),
        .vec_err (vec_err),
        .mv_in_valid (mv_in_valid),
        .mv_in_record (mv_in_record),
        .mv_in_removed (mv_in_removed),
        .seq_mv_pop (seq_mv_pop)
    );

    mdu_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk (clk),
        .rst_n (core_rst_n),
        .pic_start (pic_start),
        .cfg_p_picture (cfg_p_picture),
        .cfg_width_mb (cfg_width_mb),
        .cfg_first_row (cfg_first_row),
        .cfg_row_count (cfg_row_count),
        .busy (busy),
        .pic_done (pic_done),
        .rec_moved_last (rec_moved_last),
        .seq_start (seq_start),
        .seq_mb_total (seq_mb_total),
        .cur_in_done (cur_in_done),
        .cur_in_act (cur_in_act),
        .mv_in_valid (mv_in_valid),
        .mv_in_record (mv_in_record),
        .mv_in_removed (mv_in_removed),
        .seq_mv_pop (seq_mv_pop),
        .refill_cols (refill_cols),
        .ctx_valid (ctx_valid),
        .ctx_ready (ctx_ready),
        .ctx_mb_x (ctx_mb_x),
        .ctx_mb_y (ctx_mb_y),
        .ctx_row_first (ctx_row_first),
        .ctx_stripe_last (ctx_stripe_last),
        .ctx_removed (ctx_removed),
        .ctx_mv (ctx_mv),
        .ctx_act (ctx_act),
        .go_valid (go_valid),
        .go_ready (go_ready),
        .go_slot (go_slot),
        .go_half (go_half),
        .go_modes (go_modes),
        .go_mv (go_mv),
        .window_open (window_open),
        .refill_first (refill_first)
    );

    mdu_pred #(
        .LANES (LANES)
    ) u_pred (
        .clk (clk),
        .rst_n (core_rst_n),
        .go_valid (go_valid),
        .go_ready (go_ready),
        .go_slot (go_slot),
        .go_half (go_half),
        .go_modes (go_modes),
        .go_mv (go_mv),
        .window_open (window_open),
        .refill_first (refill_first),
        .front_done (front_done),
        .win_wr_valid (win_wr_valid),
        .win_wr_ready (win_wr_ready),
        .win_wr_mem (win_wr_mem),
        .win_wr_addr (win_wr_addr),
        .win_wr_data (win_wr_data),
        .win_wr_odd_valid (win_wr_odd_valid),
        .win_wr_odd_ready (win_wr_odd_ready),
        .win_wr_odd_mem (win_wr_odd_mem),
        .win_wr_odd_addr (win_wr_odd_addr),
        .win_wr_odd_data (win_wr_odd_data),
        .luma0_rw_en (luma0_rw_en),
        .luma0_rw_we (luma0_rw_we),
        .luma0_rw_mask (luma0_rw_mask),
        .luma0_rw_addr (luma0_rw_addr),
        .luma0_rw_wdata (luma0_rw_wdata),
        .luma0_rw_rdata (luma0_rw_rdata),
        .luma0_r_en (luma0_r_en),
        .luma0_r_addr (luma0_r_addr),
        .luma0_r_rdata (luma0_r_rdata),
        .luma1_rw_en (luma1_rw_en),
        .luma1_rw_we (luma1_rw_we),
        .luma1_rw_mask (luma1_rw_mask),
        .luma1_rw_addr (luma1_rw_addr),
        .luma1_rw_wdata (luma1_rw_wdata),
        .luma1_rw_rdata (luma1_rw_rdata),
        .luma1_r_en (luma1_r_en),
        .luma1_r_addr (luma1_r_addr),
        .luma1_r_rdata (luma1_r_rdata),
        .luma2_rw_en (luma2_rw_en),
        .luma2_rw_we (luma2_rw_we),
        .luma2_rw_mask (luma2_rw_mask),
        .luma2_rw_addr (luma2_rw_addr),
        .luma2_rw_wdata (luma2_rw_wdata),
        .luma2_rw_rdata (luma2_rw_rdata),
        .luma2_r_en (luma2_r_en),
        .luma2_r_addr (luma2_r_addr),
        .luma2_r_rdata (luma2_r_rdata),
        .luma3_rw_en (luma3_rw_en),
        .luma3_rw_we (luma3_rw_we),
        .luma3_rw_mask (luma3_rw_mask),
        .luma3_rw_addr (luma3_rw_addr),
        .luma3_rw_wdata (luma3_rw_wdata),
        .luma3_rw_rdata (luma3_rw_rdata),
        .luma3_r_en (luma3_r_en),
        .luma3_r_addr (luma3_r_addr),
        .luma3_r_rdata (luma3_r_rdata),
        .chroma0_rw_en (chroma0_rw_en),
        .chroma0_rw_we (chroma0_rw_we),
        .chroma0_rw_mask (chroma0_rw_mask),
        .chroma0_rw_addr (chroma0_rw_addr),
        .chroma0_rw_wdata (chroma0_rw_wdata),
        .chroma0_rw_rdata (chroma0_rw_rdata),
        .chroma0_r_en (chroma0_r_en),
        .chroma0_r_addr (chroma0_r_addr),
        .chroma0_r_rdata (chroma0_r_rdata),
        .chroma1_rw_en (chroma1_rw_en),
        .chroma1_rw_we (chroma1_rw_we),
        .chroma1_rw_mask (chroma1_rw_mask),
        .chroma1_rw_addr (chroma1_rw_addr),
        .chroma1_rw_wdata (chroma1_rw_wdata),
        .chroma1_rw_rdata (chroma1_rw_rdata),
        .chroma1_r_en (chroma1_r_en),
        .chroma1_r_addr (chroma1_r_addr),
        .chroma1_r_rdata (chroma1_r_rdata),
        .cur_r_en (cur_r_en),
        .cur_r_addr (cur_r_addr),
        .cur_r_rdata (cur_r_rdata),
        .cur_rw_en (cur_rw_en),
        .cur_rw_we (cur_rw_we),
        .cur_rw_addr (cur_rw_addr),
        .cur_rw_wdata (cur_rw_wdata),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data (res_data),
        .res_block (res_block),
        .res_mode (res_mode),
        .res_last (res_last),
        .res_mb_last (res_mb_last)
    );

    mdu_dct #(
        .LANES (LANES)
    ) u_dct (
        .clk (clk),
        .rst_n (core_rst_n),
        .scan_enable (scan_enable),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data (res_data),
        .res_block (res_block),
        .res_mode (res_mode),
        .res_last (res_last),
        .res_mb_last (res_mb_last),
        .coef_valid (coef_valid),
        .coef_ready (coef_ready),
        .coef_data (coef_data),
        .coef_block (coef_block),
        .coef_mode (coef_mode),
        .coef_last (coef_last),
        .coef_mb_last (coef_mb_last)
    );

    mdu_scan #(
        .LANES (LANES)
    ) u_scan (
        .clk (clk),
        .rst_n (core_rst_n),
        .scan_enable (scan_enable),
        .cfg_alt_scan (cfg_alt_scan),
        .coef_valid (coef_valid),
        .coef_ready (coef_ready),
        .coef_data (coef_data),
        .coef_block (coef_block),
        .coef_mode (coef_mode),
        .coef_last (coef_last),
        .coef_mb_last (coef_mb_last),
        .scan_valid (scan_valid),
        .scan_ready (scan_ready),
        .scan_data (scan_data),
        .scan_block (scan_block),
        .scan_mode (scan_mode),
        .scan_last (scan_last),
        .scan_mb_last (scan_mb_last)
    );

    mdu_quant #(
        .LANES (LANES)
    ) u_quant (
        .clk (clk),
        .rst_n (core_rst_n),
        .busy (busy),
        .cfg_alt_scan (cfg_alt_scan),
        .scan_valid (scan_valid),
        .scan_ready (scan_ready),
        .scan_data (scan_data),
        .scan_block (scan_block),
        .scan_mode (scan_mode),
        .scan_last (scan_last),
        .scan_mb_last (scan_mb_last),
        .scale_valid (scale_valid),
        .scale_ready (scale_ready),
        .scale_recip (scale_recip),
        .scale_passes (scale_passes),
        .lvl_valid (lvl_valid),
        .lvl_data (lvl_data),
        .lvl_block (lvl_block),
        .lvl_mode (lvl_mode),
        .lvl_last (lvl_last),
        .lvl_mb_last (lvl_mb_last),
        .qt_req (qt_req),
        .qt_write (qt_write),
        .qt_addr (qt_addr),
        .qt_wdata (qt_wdata),
        .qt_ack (qt_ack),
        .qt_rdata (qt_rdata),
        .quant_rw_en (quant_rw_en),
        .quant_rw_we (quant_rw_we),
        .quant_rw_mask (quant_rw_mask),
        .quant_rw_addr (quant_rw_addr),
        .quant_rw_wdata (quant_rw_wdata),
        .quant_rw_rdata (quant_rw_rdata),
        .quant_r_en (quant_r_en),
        .quant_r_addr (quant_r_addr),
        .quant_r_rdata (quant_r_rdata)
    );

    mdu_bitcnt #(
        .LANES (LANES)
    ) u_bitcnt (
        .clk (clk),
        .rst_n (core_rst_n),
        .cfg_p_picture (cfg_p_picture),
        .cfg_intra_vlc (cfg_intra_vlc),
        .cfg_f_code_h (cfg_f_code_h),
        .cfg_f_code_v (cfg_f_code_v),
        .lvl_valid (lvl_valid),
        .lvl_data (lvl_data),
        .lvl_block (lvl_block),
        .lvl_mode (lvl_mode),
        .lvl_last (lvl_last),
        .lvl_mb_last (lvl_mb_last),
        .scale_valid (scale_valid),
        .scale_ready (scale_ready),
        .hdr_mv (hdr_mv),
        .hdr_pmv (hdr_pmv),
        .hdr_row_first (hdr_row_first),
        .hdr_quant (hdr_quant),
        .hdr_dc_pred (hdr_dc_pred),
        .cost_valid (cost_valid),
        .cost_mode (cost_mode),
        .cost_frame (cost_frame),
        .cost_field (cost_field),
        .cbp_frame (cbp_frame),
        .cbp_field (cbp_field),
        .cost_dc (cost_dc),
        .cost_mb_last (cost_mb_last)
    );

    mdu_decide #(
        .LANES (LANES)
    ) u_decide (
        .clk (clk),
        .rst_n (core_rst_n),
        .pic_start (pic_start),
        .cfg_p_picture (cfg_p_picture),
        .cfg_q_scale_type (cfg_q_scale_type),
        .cfg_rc_target (cfg_rc_target),
        .cfg_r_inv (cfg_r_inv),
        .cfg_avg_act (cfg_avg_act),
        .cfg_fixed_enable (cfg_fixed_enable),
        .cfg_fixed_code (cfg_fixed_code),
        .rc_full_i_load (rc_full_i_load),
        .rc_full_p_load (rc_full_p_load),
        .rc_full_wdata (rc_full_wdata),
        .rc_full_i (rc_full_i),
        .rc_full_p (rc_full_p),
        .frame_cost (frame_cost),
        .field_cost (field_cost),
        .act_sum (act_sum),
        .mb_count (mb_count),
        .ctx_valid (ctx_valid),
        .ctx_ready (ctx_ready),
        .ctx_mb_x (ctx_mb_x),
        .ctx_mb_y (ctx_mb_y),
        .ctx_row_first (ctx_row_first),
        .ctx_stripe_last (ctx_stripe_last),
        .ctx_removed (ctx_removed),
        .ctx_mv (ctx_mv),
        .ctx_act (ctx_act),
        .cost_valid (cost_valid),
        .cost_mode (cost_mode),
        .cost_frame (cost_frame),
        .cost_field (cost_field),
        .cbp_frame (cbp_frame),
        .cbp_field (cbp_field),
        .cost_dc (cost_dc),
        .cost_mb_last (cost_mb_last),
        .scale_valid (scale_valid),
        .scale_ready (scale_ready),
        .scale_recip (scale_recip),
        .scale_passes (scale_passes),
        .hdr_mv (hdr_mv),
        .hdr_row_first (hdr_row_first),
        .hdr_quant (hdr_quant),
        .hdr_pmv (hdr_pmv),
        .hdr_dc_pred (hdr_dc_pred),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec_data (rec_data),
        .rec_moved (rec_moved),
        .lvl_valid (lvl_valid),
        .lvl_mb_last (lvl_mb_last)
    );

    mdu_out #(
        .LANES (LANES)
    ) u_out (
        .clk (clk),
        .rst_n (core_rst_n),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec_data (rec_data),
        .dec_valid (dec_valid),
        .dec_ready (dec_ready),
        .dec_data (dec_data),
        .rec_moved (rec_moved),
        .rec_moved_last (rec_moved_last)
    );

    mdu_sram_512x32 u_luma_mem0 (
        .clk      (clk),
        .rw_en    (luma0_rw_en),
        .rw_we    (luma0_rw_we),
        .rw_mask  (luma0_rw_mask),
        .rw_addr  (luma0_rw_addr),
        .rw_wdata (luma0_rw_wdata),
        .rw_rdata (luma0_rw_rdata),
        .r_en     (luma0_r_en),
        .r_addr   (luma0_r_addr),
        .r_rdata  (luma0_r_rdata)
    );

    mdu_sram_512x32 u_luma_mem1 (
        .clk      (clk),
        .rw_en    (luma1_rw_en),
        .rw_we    (luma1_rw_we),
        .rw_mask  (luma1_rw_mask),
        .rw_addr  (luma1_rw_addr),
        .rw_wdata (luma1_rw_wdata),
        .rw_rdata (luma1_rw_rdata),
        .r_en     (luma1_r_en),
        .r_addr   (luma1_r_addr),
        .r_rdata  (luma1_r_rdata)
    );

    mdu_sram_512x32 u_luma_mem2 (
        .clk      (clk),
        .rw_en    (luma2_rw_en),
        .rw_we    (luma2_rw_we),
        .rw_mask  (luma2_rw_mask),
        .rw_addr  (luma2_rw_addr),
        .rw_wdata (luma2_rw_wdata),
        .rw_rdata (luma2_rw_rdata),
        .r_en     (luma2_r_en),
        .r_addr   (luma2_r_addr),
        .r_rdata  (luma2_r_rdata)
    );

    mdu_sram_512x32 u_luma_mem3 (
        .clk      (clk),
        .rw_en    (luma3_rw_en),
        .rw_we    (luma3_rw_we),
        .rw_mask  (luma3_rw_mask),
        .rw_addr  (luma3_rw_addr),
        .rw_wdata (luma3_rw_wdata),
        .rw_rdata (luma3_rw_rdata),
        .r_en     (luma3_r_en),
        .r_addr   (luma3_r_addr),
        .r_rdata  (luma3_r_rdata)
    );

    mdu_sram_512x32 u_chroma_mem0 (
        .clk      (clk),
        .rw_en    (chroma0_rw_en),
        .rw_we    (chroma0_rw_we),
        .rw_mask  (chroma0_rw_mask),
        .rw_addr  (chroma0_rw_addr),
        .rw_wdata (chroma0_rw_wdata),
        .rw_rdata (chroma0_rw_rdata),
        .r_en     (chroma0_r_en),
        .r_addr   (chroma0_r_addr),
        .r_rdata  (chroma0_r_rdata)
    );

    mdu_sram_512x32 u_chroma_mem1 (
        .clk      (clk),
        .rw_en    (chroma1_rw_en),
        .rw_we    (chroma1_rw_we),
        .rw_mask  (chroma1_rw_mask),
        .rw_addr  (chroma1_rw_addr),
        .rw_wdata (chroma1_rw_wdata),
        .rw_rdata (chroma1_rw_rdata),
        .r_en     (chroma1_r_en),
        .r_addr   (chroma1_r_addr),
        .r_rdata  (chroma1_r_rdata)
    );

    mdu_sram_256x32 u_cur_mem (
        .clk      (clk),
        .rw_en    (cur_rw_en),
        .rw_we    (cur_rw_we),
        .rw_mask  (cur_rw_mask),
        .rw_addr  (cur_rw_addr),
        .rw_wdata (cur_rw_wdata),
        .rw_rdata (cur_rw_rdata),
        .r_en     (cur_r_en),
        .r_addr   (cur_r_addr),
        .r_rdata  (cur_r_rdata)
    );

    mdu_sram_256x32 u_quant_mem (
        .clk      (clk),
        .rw_en    (quant_rw_en),
        .rw_we    (quant_rw_we),
        .rw_mask  (quant_rw_mask),
        .rw_addr  (quant_rw_addr),
        .rw_wdata (quant_rw_wdata),
        .rw_rdata (quant_rw_rdata),
        .r_en     (quant_r_en),
        .r_addr   (quant_r_addr),
        .r_rdata  (quant_r_rdata)
    );

    // Scan chains are stitched in the layout; the outputs are tied low until then
    assign scan_out = 8'h00;

endmodule
