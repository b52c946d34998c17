// Register file
module mdu_regs #(
    parameter LANES = 4
) (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,
    input  wire        clk,
    input  wire        rst_n,
    output wire        pic_start,
    output wire        cfg_p_picture,
    output wire        cfg_alt_scan,
    output wire        cfg_q_scale_type,
    output wire        cfg_intra_vlc,
    output wire [3:0]  cfg_f_code_h,
    output wire [3:0]  cfg_f_code_v,
    output wire [6:0]  cfg_width_mb,
    output wire [6:0]  cfg_height_mb,
    output wire [6:0]  cfg_first_row,
    output wire [6:0]  cfg_row_count,
    output wire [15:0] cfg_rc_target,
    output wire [15:0] cfg_r_inv,
    output wire [15:0] cfg_avg_act,
    output wire        cfg_fixed_enable,
    output wire [4:0]  cfg_fixed_code,
    output wire        rc_full_i_load,
    output wire        rc_full_p_load,
    output wire [23:0] rc_full_wdata,
    input  wire [23:0] rc_full_i,
    input  wire [23:0] rc_full_p,
    input  wire        busy,
    input  wire        pic_done,
    input  wire        vec_err,
    input  wire [31:0] frame_cost,
    input  wire [31:0] field_cost,
    input  wire [31:0] act_sum,
    input  wire [15:0] mb_count,
    output wire        qt_req,
    output wire        qt_write,
    output wire [6:0]  qt_addr,
    output wire [31:0] qt_wdata,
    input  wire        qt_ack,
    input  wire [31:0] qt_rdata
);

    wire        access_req;
    wire        access_write;
    wire [7:0]  access_addr;
    wire [31:0] access_wdata;
    wire        access_ack;
    wire [31:0] access_rdata;
    wire        access_error;
    wire        done_toggle;
    wire        vector_toggle;
    wire        done_seen;
    wire        vector_seen;

    mdu_regs_apb u_apb (
        .pclk          (pclk),
        .apb_rst_n     (apb_rst_n),
        .core_rst_n    (rst_n),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .access_req    (access_req),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .access_ack    (access_ack),
        .access_rdata  (access_rdata),
        .access_error  (access_error),
        .done_toggle   (done_toggle),
        .vector_toggle (vector_toggle),
        .done_seen     (done_seen),
        .vector_seen   (vector_seen)
    );

    mdu_regs_core #(
        .LANES (LANES)
    ) u_core (
        .clk              (clk),
        .rst_n            (rst_n),
        .access_req       (access_req),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_ack       (access_ack),
        .access_rdata     (access_rdata),
        .access_error     (access_error),
        .done_toggle      (done_toggle),
        .vector_toggle    (vector_toggle),
        .done_seen        (done_seen),
        .vector_seen      (vector_seen),
        .pic_start        (pic_start),
        .cfg_p_picture    (cfg_p_picture),
        .cfg_alt_scan     (cfg_alt_scan),
        .cfg_q_scale_type (cfg_q_scale_type),
        .cfg_intra_vlc    (cfg_intra_vlc),
        .cfg_f_code_h     (cfg_f_code_h),
        .cfg_f_code_v     (cfg_f_code_v),
        .cfg_width_mb     (cfg_width_mb),
        .cfg_height_mb    (cfg_height_mb),
        .cfg_first_row    (cfg_first_row),
        .cfg_row_count    (cfg_row_count),
        .cfg_rc_target    (cfg_rc_target),
        .cfg_r_inv        (cfg_r_inv),
        .cfg_avg_act      (cfg_avg_act),
        .cfg_fixed_enable (cfg_fixed_enable),
        .cfg_fixed_code   (cfg_fixed_code),
        .rc_full_i_load   (rc_full_i_load),
        .rc_full_p_load   (rc_full_p_load),
        .rc_full_wdata    (rc_full_wdata),
        .rc_full_i        (rc_full_i),
        .rc_full_p        (rc_full_p),
        .busy             (busy),
        .pic_done         (pic_done),
        .vec_err          (vec_err),
        .frame_cost       (frame_cost),
        .field_cost       (field_cost),
        .act_sum          (act_sum),
        .mb_count         (mb_count),
        .qt_req           (qt_req),
        .qt_write         (qt_write),
        .qt_addr          (qt_addr),
        .qt_wdata         (qt_wdata),
        .qt_ack           (qt_ack),
        .qt_rdata         (qt_rdata)
    );

endmodule
