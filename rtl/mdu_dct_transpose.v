// DCT transpose buffer
module mdu_dct_transpose #(
    parameter LANES      = 4,
    parameter PHASE_BITS = (LANES == 2) ? 2 : 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_enable,
    input  wire                  write,
    input  wire [2:0]            write_row,
    input  wire [PHASE_BITS-1:0] write_phase,
    input  wire [LANES*13-1:0]   write_data,
    input  wire [6:0]            write_tags,
    output wire                  write_ready,
    input  wire                  read,
    input  wire [2:0]            read_column,
    output wire                  column_valid,
    output wire [8*13-1:0]       column_data,
    output reg  [6:0]            column_tags
);

    localparam PHASES = 8 / LANES;
    localparam BEATS  = 64 / LANES;

    localparam integer          LAST_INDEX = PHASES - 1;
    localparam [PHASE_BITS-1:0] LAST_PHASE = LAST_INDEX[PHASE_BITS-1:0];

    // The row pass fills one bank while the column pass reads the other. A
    // full fill bank moves to the hold bank as soon as that is free, which
    // can be the edge at which the column pass reads its last column.
    reg       fill_full;
    reg       hold_full;
    reg [6:0] fill_tags;

    wire fill_last = write & (write_row == 3'd7) & (write_phase == LAST_PHASE);
    wire hold_done = read & (read_column == 3'd7);
    wire transfer = fill_full & (~hold_full | hold_done);

    assign write_ready = ~fill_full | transfer;
    assign column_valid = hold_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_full <= 1'b0;
            hold_full <= 1'b0;
            fill_tags <= 7'd0;
            column_tags <= 7'd0;
        end else begin
            if (transfer) begin
                fill_full <= 1'b0;
            end else if (fill_last) begin
                fill_full <= 1'b1;
            end

            if (transfer) begin
                hold_full <= 1'b1;
            end else if (hold_done) begin
                hold_full <= 1'b0;
            end

            if (fill_last) begin
                fill_tags <= write_tags;
            end

            if (transfer) begin
                column_tags <= fill_tags;
            end
        end
    end

    // Fill bank, one gated group per write, T[r][u] at entry 8r + u
    wire [64*13-1:0] fill_bank;

    genvar group;
    for (group = 0; group < BEATS; group = group + 1) begin : fill
        localparam integer          ROW_INDEX = group / PHASES;
        localparam integer          PHASE_INDEX = group % PHASES;
        localparam [2:0]            GROUP_ROW = ROW_INDEX[2:0];
        localparam [PHASE_BITS-1:0] GROUP_PHASE = PHASE_INDEX[PHASE_BITS-1:0];

        wire group_clk;
        reg [LANES*13-1:0] entries;

        mdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (write & (write_row == GROUP_ROW) & (write_phase == GROUP_PHASE)),
            .test_enable (scan_enable),
            .gated_clk   (group_clk)
        );

        always @(posedge group_clk) begin
            entries <= write_data;
        end

        assign fill_bank[group*LANES*13 +: LANES*13] = entries;
    end

    // Hold bank, gated by rows
    genvar row;
    for (row = 0; row < 8; row = row + 1) begin : hold
        wire row_clk;
        reg [8*13-1:0] entries;

        mdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (transfer),
            .test_enable (scan_enable),
            .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
            entries <= fill_bank[row*8*13 +: 8*13];
        end

        // Read one column
        assign column_data[row*13 +: 13] = entries[read_column*13 +: 13];
    end

endmodule
