// Forward 8x8 DCT
module mdu_dct #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,
    input  wire                res_valid,
    output reg                 res_ready,
    input  wire [9*LANES-1:0]  res_data,
    input  wire [3:0]          res_block,
    input  wire [1:0]          res_mode,
    input  wire                res_last,
    input  wire                res_mb_last,
    output reg                 coef_valid,
    input  wire                coef_ready,
    output reg  [12*LANES-1:0] coef_data,
    output reg  [3:0]          coef_block,
    output reg  [1:0]          coef_mode,
    output reg                 coef_last,
    output reg                 coef_mb_last
);

    localparam PHASES     = 8 / LANES;
    localparam PHASE_BITS = (LANES == 2) ? 2 : 1;

    localparam integer          LAST_INDEX = PHASES - 1;
    localparam [PHASE_BITS-1:0] LAST_PHASE = LAST_INDEX[PHASE_BITS-1:0];

    // Row assembly, two row buffers so that res_ready can be a register
    reg [8*9-1:0]        row_pels0;
    reg [8*9-1:0]        row_pels1;
    reg [9:0]            row_tags0;
    reg [9:0]            row_tags1;
    reg [1:0]            row_full;
    reg                  input_sel;
    reg [PHASE_BITS-1:0] input_beat;
    reg [2:0]            input_row;

    wire accept = res_valid & res_ready;
    wire row_end = input_beat == LAST_PHASE;
    wire row_filled = accept & row_end;
    wire block_end = row_end & (input_row == 3'd7);

    // Row pass issue, one phase of a row per cycle
    reg                  issue_sel;
    reg [PHASE_BITS-1:0] issue_phase;
    wire                 advance_row;

    wire row_ready = issue_sel ? row_full[1] : row_full[0];
    wire issue = advance_row & (|issue_phase | row_ready);
    wire issue_first = issue & ~|issue_phase;

    wire [1:0] row_full_next;
    wire       input_sel_next = input_sel ^ row_filled;

    assign row_full_next[0] = (row_full[0] & ~(issue_first & ~issue_sel)) | (row_filled & ~input_sel);
    assign row_full_next[1] = (row_full[1] & ~(issue_first & issue_sel)) | (row_filled & input_sel);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_full <= 2'b00;
            input_sel <= 1'b0;
            input_beat <= {PHASE_BITS{1'b0}};
            input_row <= 3'd0;
            res_ready <= 1'b0;
            issue_sel <= 1'b0;
            issue_phase <= {PHASE_BITS{1'b0}};
            row_tags0 <= 10'd0;
            row_tags1 <= 10'd0;
        end else begin
            row_full <= row_full_next;
            input_sel <= input_sel_next;
            res_ready <= ~(input_sel_next ? row_full_next[1] : row_full_next[0]);

            if (accept) begin
                if (row_end) begin
                    input_beat <= {PHASE_BITS{1'b0}};
                    input_row <= input_row + 3'd1;
                end else begin
                    input_beat <= input_beat + 1'b1;
                end
            end

            if (row_filled & ~input_sel) begin
                row_tags0 <= {input_row, res_block, res_mode, res_mb_last};
            end

            if (row_filled & input_sel) begin
                row_tags1 <= {input_row, res_block, res_mode, res_mb_last};
            end

            if (issue) begin
                if (issue_phase == LAST_PHASE) begin
                    issue_phase <= {PHASE_BITS{1'b0}};
                    issue_sel <= ~issue_sel;
                end else begin
                    issue_phase <= issue_phase + 1'b1;
                end
            end
        end
    end

    // Store each beat in place
    integer beat;

    always @(posedge clk) begin
        for (beat = 0; beat < PHASES; beat = beat + 1) begin
            if (accept & ~input_sel & (input_beat == beat[PHASE_BITS-1:0])) begin
                row_pels0[beat*LANES*9 +: LANES*9] <= res_data;
            end
            if (accept & input_sel & (input_beat == beat[PHASE_BITS-1:0])) begin
                row_pels1[beat*LANES*9 +: LANES*9] <= res_data;
            end
        end
    end

    // Check the block framing against the beat count
    always @(posedge clk) begin
        if (accept) begin
            assert (res_last == block_end)
                else $error("mdu_dct: res_last disagrees with the beat count");
            assert (!res_mb_last | res_last)
                else $error("mdu_dct: res_mb_last without res_last");
        end
    end

    // Row pass pipeline: fold, then partial sums, then the transpose write
    reg                  row_fold_valid;
    reg [PHASE_BITS-1:0] row_fold_phase;
    reg [9:0]            row_fold_tags;
    reg                  row_sum_valid;
    reg [PHASE_BITS-1:0] row_sum_phase;
    reg [9:0]            row_sum_tags;
    wire                 transpose_ready;

    assign advance_row = ~row_sum_valid | transpose_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_fold_valid <= 1'b0;
            row_fold_phase <= {PHASE_BITS{1'b0}};
            row_fold_tags <= 10'd0;
            row_sum_valid <= 1'b0;
            row_sum_phase <= {PHASE_BITS{1'b0}};
            row_sum_tags <= 10'd0;
        end else if (advance_row) begin
            row_fold_valid <= issue;
            row_fold_phase <= issue_phase;
            if (issue_first) begin
                row_fold_tags <= issue_sel ? row_tags1 : row_tags0;
            end
            row_sum_valid <= row_fold_valid;
            row_sum_phase <= row_fold_phase;
            row_sum_tags <= row_fold_tags;
        end
    end

    wire [LANES*13-1:0] row_result;

    mdu_dct_engine #(
        .LANES     (LANES),
        .IN_WIDTH  (9),
        .OUT_WIDTH (13),
        .SHIFT     (10)
    ) u_row_engine (
        .clk          (clk),
        .vector       (issue_sel ? row_pels1 : row_pels0),
        .vector_load  (issue_first),
        .sum_load     (advance_row & row_fold_valid),
        .sum_phase    (row_fold_phase),
        .result       (row_result)
    );

    // Transpose
    wire            column_read;
    reg  [2:0]      column_index;
    wire            column_valid;
    wire [8*13-1:0] column_data;
    wire [6:0]      column_tags;

    mdu_dct_transpose #(
        .LANES (LANES)
    ) u_transpose (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .write        (row_sum_valid & transpose_ready),
        .write_row    (row_sum_tags[9:7]),
        .write_phase  (row_sum_phase),
        .write_data   (row_result),
        .write_tags   (row_sum_tags[6:0]),
        .write_ready  (transpose_ready),
        .read         (column_read),
        .read_column  (column_index),
        .column_valid (column_valid),
        .column_data  (column_data),
        .column_tags  (column_tags)
    );

    // Column pass issue: read a column at its first phase
    reg [PHASE_BITS-1:0] column_phase;

    wire advance_column = ~coef_valid | coef_ready;
    wire column_issue = advance_column & (|column_phase | column_valid);
    wire column_issue_last = (column_index == 3'd7) & (column_phase == LAST_PHASE);

    assign column_read = column_issue & ~|column_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_index <= 3'd0;
            column_phase <= {PHASE_BITS{1'b0}};
        end else if (column_issue) begin
            if (column_phase == LAST_PHASE) begin
                column_phase <= {PHASE_BITS{1'b0}};
                column_index <= column_index + 3'd1;
            end else begin
                column_phase <= column_phase + 1'b1;
            end
        end
    end

    // Column pass pipeline: column register, fold, partial sums, output
    reg                  column_load_valid;
    reg [PHASE_BITS-1:0] column_load_phase;
    reg                  column_load_last;
    reg [6:0]            column_load_tags;
    reg [8*13-1:0]       column_pels;
    reg                  column_fold_valid;
    reg [PHASE_BITS-1:0] column_fold_phase;
    reg                  column_fold_last;
    reg [6:0]            column_fold_tags;
    reg                  column_sum_valid;
    reg                  column_sum_last;
    reg [6:0]            column_sum_tags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_load_valid <= 1'b0;
            column_load_phase <= {PHASE_BITS{1'b0}};
            column_load_last <= 1'b0;
            column_load_tags <= 7'd0;
            column_fold_valid <= 1'b0;
            column_fold_phase <= {PHASE_BITS{1'b0}};
            column_fold_last <= 1'b0;
            column_fold_tags <= 7'd0;
            column_sum_valid <= 1'b0;
            column_sum_last <= 1'b0;
            column_sum_tags <= 7'd0;
        end else if (advance_column) begin
            column_load_valid <= column_issue;
            column_load_phase <= column_phase;
            column_load_last <= column_issue_last;
            if (column_read) begin
                column_load_tags <= column_tags;
            end
            column_fold_valid <= column_load_valid;
            column_fold_phase <= column_load_phase;
            column_fold_last <= column_load_last;
            column_fold_tags <= column_load_tags;
            column_sum_valid <= column_fold_valid;
            column_sum_last <= column_fold_last;
            column_sum_tags <= column_fold_tags;
        end
    end

    always @(posedge clk) begin
        if (column_read) begin
            column_pels <= column_data;
        end
    end

    wire [LANES*12-1:0] column_result;

    mdu_dct_engine #(
        .LANES     (LANES),
        .IN_WIDTH  (13),
        .OUT_WIDTH (12),
        .SHIFT     (14)
    ) u_column_engine (
        .clk          (clk),
        .vector       (column_pels),
        .vector_load  (advance_column & column_load_valid & ~|column_load_phase),
        .sum_load     (advance_column & column_fold_valid),
        .sum_phase    (column_fold_phase),
        .result       (column_result)
    );

    // Coefficient output, F[v][u] for v = LANES * phase + lane of column u
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            coef_block <= 4'd0;
            coef_mode <= 2'd0;
            coef_last <= 1'b0;
            coef_mb_last <= 1'b0;
        end else if (advance_column) begin
            coef_valid <= column_sum_valid;
            coef_block <= column_sum_tags[6:3];
            coef_mode <= column_sum_tags[2:1];
            coef_last <= column_sum_last;
            coef_mb_last <= column_sum_last & column_sum_tags[0];
        end
    end

    always @(posedge clk) begin
        if (advance_column & column_sum_valid) begin
            coef_data <= column_result;
        end
    end

endmodule
