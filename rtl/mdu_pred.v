// Prediction former
module mdu_pred #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 go_valid,
    output wire                 go_ready,
    input  wire [2:0]           go_slot,
    input  wire                 go_half,
    input  wire [3:0]           go_modes,
    input  wire [62:0]          go_mv,
    input  wire                 window_open,
    input  wire                 refill_first,
    output wire                 front_done,

    input  wire                 win_wr_valid,
    output wire                 win_wr_ready,
    input  wire [2:0]           win_wr_mem,
    input  wire [8:0]           win_wr_addr,
    input  wire [31:0]          win_wr_data,
    input  wire                 win_wr_odd_valid,
    output wire                 win_wr_odd_ready,
    input  wire [2:0]           win_wr_odd_mem,
    input  wire [8:0]           win_wr_odd_addr,
    input  wire [31:0]          win_wr_odd_data,

    output wire                 luma0_rw_en,
    output wire                 luma0_rw_we,
    output wire [3:0]           luma0_rw_mask,
    output wire [8:0]           luma0_rw_addr,
    output wire [31:0]          luma0_rw_wdata,
    input  wire [31:0]          luma0_rw_rdata,
    output wire                 luma0_r_en,
    output wire [8:0]           luma0_r_addr,
    input  wire [31:0]          luma0_r_rdata,

    output wire                 luma1_rw_en,
    output wire                 luma1_rw_we,
    output wire [3:0]           luma1_rw_mask,
    output wire [8:0]           luma1_rw_addr,
    output wire [31:0]          luma1_rw_wdata,
    input  wire [31:0]          luma1_rw_rdata,
    output wire                 luma1_r_en,
    output wire [8:0]           luma1_r_addr,
    input  wire [31:0]          luma1_r_rdata,

    output wire                 luma2_rw_en,
    output wire                 luma2_rw_we,
    output wire [3:0]           luma2_rw_mask,
    output wire [8:0]           luma2_rw_addr,
    output wire [31:0]          luma2_rw_wdata,
    input  wire [31:0]          luma2_rw_rdata,
    output wire                 luma2_r_en,
    output wire [8:0]           luma2_r_addr,
    input  wire [31:0]          luma2_r_rdata,

    output wire                 luma3_rw_en,
    output wire                 luma3_rw_we,
    output wire [3:0]           luma3_rw_mask,
    output wire [8:0]           luma3_rw_addr,
    output wire [31:0]          luma3_rw_wdata,
    input  wire [31:0]          luma3_rw_rdata,
    output wire                 luma3_r_en,
    output wire [8:0]           luma3_r_addr,
    input  wire [31:0]          luma3_r_rdata,

    output wire                 chroma0_rw_en,
    output wire                 chroma0_rw_we,
    output wire [3:0]           chroma0_rw_mask,
    output wire [8:0]           chroma0_rw_addr,
    output wire [31:0]          chroma0_rw_wdata,
    input  wire [31:0]          chroma0_rw_rdata,
    output wire                 chroma0_r_en,
    output wire [8:0]           chroma0_r_addr,
    input  wire [31:0]          chroma0_r_rdata,

    output wire                 chroma1_rw_en,
    output wire                 chroma1_rw_we,
    output wire [3:0]           chroma1_rw_mask,
    output wire [8:0]           chroma1_rw_addr,
    output wire [31:0]          chroma1_rw_wdata,
    input  wire [31:0]          chroma1_rw_rdata,
    output wire                 chroma1_r_en,
    output wire [8:0]           chroma1_r_addr,
    input  wire [31:0]          chroma1_r_rdata,

    output wire                 cur_r_en,
    output wire [7:0]           cur_r_addr,
    input  wire [31:0]          cur_r_rdata,
    input  wire                 cur_rw_en,
    input  wire                 cur_rw_we,
    input  wire [7:0]           cur_rw_addr,
    input  wire [31:0]          cur_rw_wdata,

    output wire                 res_valid,
    input  wire                 res_ready,
    output wire [9*LANES-1:0]   res_data,
    output wire [3:0]           res_block,
    output wire [1:0]           res_mode,
    output wire                 res_last,
    output wire                 res_mb_last
);

    // The ring covers the read latency at the rate the output takes lines
    localparam RING_LINES = (LANES == 2) ? 8 : (LANES == 4) ? 12 : 16;
    localparam INDEX_BITS = (LANES == 2) ? 3 : 4;

    wire start = go_valid && go_ready;

    // Read sequence
    wire        unit_valid;
    wire [1:0]  unit_emit;
    wire [1:0]  unit_combine;
    wire        unit_comp;
    wire [1:0]  line_valid;
    wire [5:0]  line_mem;
    wire [7:0]  line_row;
    wire [9:0]  line_word;
    wire [3:0]  line_offset;
    wire [1:0]  line_hx;
    wire [3:0]  line_vmode;
    wire        line_stream;
    wire        unit_take;

    mdu_pred_units u_units (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .start_slot   (go_slot),
        .start_modes  (go_modes),
        .start_mv     (go_mv),
        .unit_take    (unit_take),
        .unit_valid   (unit_valid),
        .unit_emit    (unit_emit),
        .unit_combine (unit_combine),
        .unit_comp    (unit_comp),
        .line_valid   (line_valid),
        .line_mem     (line_mem),
        .line_row     (line_row),
        .line_word    (line_word),
        .line_offset  (line_offset),
        .line_hx      (line_hx),
        .line_vmode   (line_vmode),
        .line_stream  (line_stream)
    );

    // Window ports
    wire [INDEX_BITS:0] ring_free;
    wire        issue_unit;
    wire [1:0]  issue_emit;
    wire [1:0]  issue_combine;
    wire [1:0]  issue_valid;
    wire [7:0]  issue_port;
    wire [3:0]  issue_offset;
    wire [1:0]  issue_hx;
    wire [3:0]  issue_vmode;
    wire        issue_stream;

    wire [5:0]   mem_r_en;
    wire [53:0]  mem_r_addr;
    wire [5:0]   mem_rw_en;
    wire [5:0]   mem_rw_we;
    wire [53:0]  mem_rw_addr;
    wire [191:0] mem_rw_wdata;

    // Hold the window reads until the refill has written the macroblock's columns
    wire unit_offered = unit_valid && ((LANES != 8) || window_open);

    mdu_pred_ports #(
        .FREE_BITS      (INDEX_BITS + 1),
        .WRITE_CHANNELS ((LANES == 2) ? 1 : 2),
        .WRITE_FIRST    ((LANES == 8) ? 1 : 0)
    ) u_ports (
        .clk              (clk),
        .rst_n            (rst_n),
        .unit_valid       (unit_offered),
        .unit_emit        (unit_emit),
        .unit_combine     (unit_combine),
        .unit_comp        (unit_comp),
        .line_valid       (line_valid),
        .line_mem         (line_mem),
        .line_row         (line_row),
        .line_word        (line_word),
        .line_offset      (line_offset),
        .line_hx          (line_hx),
        .line_vmode       (line_vmode),
        .line_stream      (line_stream),
        .ring_free        (ring_free),
        .refill_first     (refill_first),
        .unit_take        (unit_take),
        .issue_unit       (issue_unit),
        .issue_emit       (issue_emit),
        .issue_combine    (issue_combine),
        .issue_valid      (issue_valid),
        .issue_port       (issue_port),
        .issue_offset     (issue_offset),
        .issue_hx         (issue_hx),
        .issue_vmode      (issue_vmode),
        .issue_stream     (issue_stream),
        .win_wr_valid     (win_wr_valid),
        .win_wr_ready     (win_wr_ready),
        .win_wr_mem       (win_wr_mem),
        .win_wr_addr      (win_wr_addr),
        .win_wr_data      (win_wr_data),
        .win_wr_odd_valid (win_wr_odd_valid),
        .win_wr_odd_ready (win_wr_odd_ready),
        .win_wr_odd_mem   (win_wr_odd_mem),
        .win_wr_odd_addr  (win_wr_odd_addr),
        .win_wr_odd_data  (win_wr_odd_data),
        .mem_r_en         (mem_r_en),
        .mem_r_addr       (mem_r_addr),
        .mem_rw_en        (mem_rw_en),
        .mem_rw_we        (mem_rw_we),
        .mem_rw_addr      (mem_rw_addr),
        .mem_rw_wdata     (mem_rw_wdata)
    );

    // Memory nets
    assign luma0_r_en = mem_r_en[0];
    assign luma1_r_en = mem_r_en[1];
    assign luma2_r_en = mem_r_en[2];
    assign luma3_r_en = mem_r_en[3];
    assign chroma0_r_en = mem_r_en[4];
    assign chroma1_r_en = mem_r_en[5];

    assign luma0_r_addr = mem_r_addr[8:0];
    assign luma1_r_addr = mem_r_addr[17:9];
    assign luma2_r_addr = mem_r_addr[26:18];
    assign luma3_r_addr = mem_r_addr[35:27];
    assign chroma0_r_addr = mem_r_addr[44:36];
    assign chroma1_r_addr = mem_r_addr[53:45];

    assign luma0_rw_en = mem_rw_en[0];
    assign luma1_rw_en = mem_rw_en[1];
    assign luma2_rw_en = mem_rw_en[2];
    assign luma3_rw_en = mem_rw_en[3];
    assign chroma0_rw_en = mem_rw_en[4];
    assign chroma1_rw_en = mem_rw_en[5];

    assign luma0_rw_we = mem_rw_we[0];
    assign luma1_rw_we = mem_rw_we[1];
    assign luma2_rw_we = mem_rw_we[2];
    assign luma3_rw_we = mem_rw_we[3];
    assign chroma0_rw_we = mem_rw_we[4];
    assign chroma1_rw_we = mem_rw_we[5];

    assign luma0_rw_addr = mem_rw_addr[8:0];
    assign luma1_rw_addr = mem_rw_addr[17:9];
    assign luma2_rw_addr = mem_rw_addr[26:18];
    assign luma3_rw_addr = mem_rw_addr[35:27];
    assign chroma0_rw_addr = mem_rw_addr[44:36];
    assign chroma1_rw_addr = mem_rw_addr[53:45];

    assign luma0_rw_wdata = mem_rw_wdata[31:0];
    assign luma1_rw_wdata = mem_rw_wdata[63:32];
    assign luma2_rw_wdata = mem_rw_wdata[95:64];
    assign luma3_rw_wdata = mem_rw_wdata[127:96];
    assign chroma0_rw_wdata = mem_rw_wdata[159:128];
    assign chroma1_rw_wdata = mem_rw_wdata[191:160];

    // Refill words are whole words
    assign luma0_rw_mask = 4'hF;
    assign luma1_rw_mask = 4'hF;
    assign luma2_rw_mask = 4'hF;
    assign luma3_rw_mask = 4'hF;
    assign chroma0_rw_mask = 4'hF;
    assign chroma1_rw_mask = 4'hF;

    wire [191:0] mem_r_rdata = {chroma1_r_rdata, chroma0_r_rdata, luma3_r_rdata,
                                luma2_r_rdata, luma1_r_rdata, luma0_r_rdata};
    wire [191:0] mem_rw_rdata = {chroma1_rw_rdata, chroma0_rw_rdata, luma3_rw_rdata,
                                 luma2_rw_rdata, luma1_rw_rdata, luma0_rw_rdata};

    // Line processors, the first carrying the unit's tags
    wire [79:0] line0_value;
    wire [5:0]  line0_tag;
    wire [79:0] line1_value;

    mdu_pred_line #(
        .TAG_BITS (6)
    ) u_line0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .issue_valid  (issue_valid[0]),
        .issue_port   (issue_port[3:0]),
        .issue_offset (issue_offset[1:0]),
        .issue_hx     (issue_hx[0]),
        .issue_vmode  (issue_vmode[1:0]),
        .issue_stream (issue_stream),
        .issue_tag    ({issue_valid[1], issue_combine, issue_emit, issue_unit}),
        .mem_r_rdata  (mem_r_rdata),
        .mem_rw_rdata (mem_rw_rdata),
        .out_valid    (),
        .out_value    (line0_value),
        .out_tag      (line0_tag)
    );

    mdu_pred_line #(
        .TAG_BITS (1)
    ) u_line1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .issue_valid  (issue_valid[1]),
        .issue_port   (issue_port[7:4]),
        .issue_offset (issue_offset[3:2]),
        .issue_hx     (issue_hx[1]),
        .issue_vmode  (issue_vmode[3:2]),
        .issue_stream (issue_stream),
        .issue_tag    (1'b0),
        .mem_r_rdata  (mem_r_rdata),
        .mem_rw_rdata (mem_rw_rdata),
        .out_valid    (),
        .out_value    (line1_value),
        .out_tag      ()
    );

    // Prediction ring
    wire                  ring_claim;
    wire                  ring_retire;
    wire                  ring_available;
    wire [INDEX_BITS-1:0] ring_index;
    wire [63:0]           ring_line;

    mdu_pred_ring #(
        .LINES      (RING_LINES),
        .INDEX_BITS (INDEX_BITS)
    ) u_ring (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_unit    (line0_tag[0]),
        .in_emit    (line0_tag[2:1]),
        .in_combine (line0_tag[4:3]),
        .in_second  (line0_tag[5]),
        .in_value0  (line0_value),
        .in_value1  (line1_value),
        .reserve    (unit_take ? unit_emit : 2'd0),
        .free       (ring_free),
        .claim      (ring_claim),
        .retire    (ring_retire),
        .available  (ring_available),
        .read_index (ring_index),
        .read_line  (ring_line)
    );

    // Residual output
    mdu_pred_out #(
        .LANES      (LANES),
        .RING_LINES (RING_LINES),
        .INDEX_BITS (INDEX_BITS)
    ) u_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .go_valid       (go_valid),
        .go_ready       (go_ready),
        .go_half        (go_half),
        .go_modes       (go_modes),
        .front_done     (front_done),
        .cur_r_en       (cur_r_en),
        .cur_r_addr     (cur_r_addr),
        .cur_r_rdata    (cur_r_rdata),
        .cur_rw_en      (cur_rw_en),
        .cur_rw_we      (cur_rw_we),
        .cur_rw_addr    (cur_rw_addr),
        .cur_rw_wdata   (cur_rw_wdata),
        .ring_claim     (ring_claim),
        .ring_retire   (ring_retire),
        .ring_available (ring_available),
        .ring_index     (ring_index),
        .ring_line      (ring_line),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_block      (res_block),
        .res_mode       (res_mode),
        .res_last       (res_last),
        .res_mb_last    (res_mb_last)
    );

endmodule
