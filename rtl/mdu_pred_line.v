// Prediction former line processor
module mdu_pred_line #(
    parameter TAG_BITS = 1
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                issue_valid,
    input  wire [3:0]          issue_port,
    input  wire [1:0]          issue_offset,
    input  wire                issue_hx,
    input  wire [1:0]          issue_vmode,
    input  wire                issue_stream,
    input  wire [TAG_BITS-1:0] issue_tag,

    input  wire [191:0]        mem_r_rdata,
    input  wire [191:0]        mem_rw_rdata,

    output wire                out_valid,
    output reg  [79:0]         out_value,
    output wire [TAG_BITS-1:0] out_tag
);

    localparam VERTICAL_PREVIOUS = 2'd0;
    localparam VERTICAL_DOUBLE = 2'd1;

    // Tag fields: valid, port, offset, hx, vertical mode, stream, pass-through tag
    localparam BITS = 11 + TAG_BITS;

    reg [BITS-1:0] stage2;
    reg [BITS-1:0] stage3;
    reg [BITS-1:0] stage4;
    reg [BITS-1:0] stage5;
    reg [BITS-1:0] stage6;
    reg [BITS-1:0] stage7;
    reg [BITS-1:0] stage8;
    reg                stage9_valid;
    reg [TAG_BITS-1:0] stage9_tag;

    wire [BITS-1:0] stage1 = {issue_tag, issue_stream, issue_vmode, issue_hx, issue_offset, issue_port, issue_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= {BITS{1'b0}};
            stage3 <= {BITS{1'b0}};
            stage4 <= {BITS{1'b0}};
            stage5 <= {BITS{1'b0}};
            stage6 <= {BITS{1'b0}};
            stage7 <= {BITS{1'b0}};
            stage8 <= {BITS{1'b0}};
            stage9_valid <= 1'b0;
            stage9_tag <= {TAG_BITS{1'b0}};
        end else begin
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
            stage5 <= stage4;
            stage6 <= stage5;
            stage7 <= stage6;
            stage8 <= stage7;
            stage9_valid <= stage8[0];
            stage9_tag <= stage8[BITS-1 -: TAG_BITS];
        end
    end

    assign out_valid = stage9_valid;
    assign out_tag = stage9_tag;

    // Pick one word of a port's read data, memory numbers 6 and 7 reading zero
    wire [255:0] r_words = {64'd0, mem_r_rdata};
    wire [255:0] rw_words = {64'd0, mem_rw_rdata};

    function [31:0] port_word;
        input [3:0]   port;
        input [255:0] r_rdata;
        input [255:0] rw_rdata;
        begin
            if (port[0]) begin
                port_word = rw_rdata[32*port[3:1] +: 32];
            end else begin
                port_word = r_rdata[32*port[3:1] +: 32];
            end
        end
    endfunction

    // Gather the line's three words, which arrive in consecutive cycles
    reg [31:0] word0;
    reg [31:0] word0_late;
    reg [31:0] word1;
    reg [95:0] line;

    always @(posedge clk) begin
        word0 <= port_word(stage4[4:1], r_words, rw_words);
        word0_late <= word0;
        word1 <= port_word(stage5[4:1], r_words, rw_words);
        line <= {port_word(stage6[4:1], r_words, rw_words), word1, word0_late};
    end

    // Align nine pels and form horizontal sums (twice the pel without horizontal half-pel)
    wire [1:0] offset = stage7[6:5];
    wire       hx = stage7[7];
    wire [95:0] aligned = line >> {offset, 3'b000};

    reg [71:0] sums;
    integer    pel;

    always @(posedge clk) begin
        for (pel = 0; pel < 8; pel = pel + 1) begin
            if (hx) begin
                sums[9*pel +: 9] <= {1'b0, aligned[8*pel +: 8]} + {1'b0, aligned[8*pel + 8 +: 8]};
            end else begin
                sums[9*pel +: 9] <= {aligned[8*pel +: 8], 1'b0};
            end
        end
    end

    // Add the line above of the same stream, or double for no vertical half-pel
    wire [1:0] vmode = stage8[9:8];
    wire       stream = stage8[10];

    reg [71:0] previous0;
    reg [71:0] previous1;
    wire [71:0] previous = stream ? previous1 : previous0;
    integer     column;

    always @(posedge clk) begin
        for (column = 0; column < 8; column = column + 1) begin
            if (vmode == VERTICAL_PREVIOUS) begin
                out_value[10*column +: 10] <= {1'b0, previous[9*column +: 9]} + {1'b0, sums[9*column +: 9]};
            end else if (vmode == VERTICAL_DOUBLE) begin
                out_value[10*column +: 10] <= {sums[9*column +: 9], 1'b0};
            end else begin
                out_value[10*column +: 10] <= {1'b0, sums[9*column +: 9]};
            end
        end
        if (stage8[0] && !stream) begin
            previous0 <= sums;
        end
        if (stage8[0] && stream) begin
            previous1 <= sums;
        end
    end

endmodule
