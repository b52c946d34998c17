// Scan-order coefficient buffer
module mdu_scan #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,
    input  wire                cfg_alt_scan,
    input  wire                coef_valid,
    output reg                 coef_ready,
    input  wire [12*LANES-1:0] coef_data,
    input  wire [3:0]          coef_block,
    input  wire [1:0]          coef_mode,
    input  wire                coef_last,
    input  wire                coef_mb_last,
    output reg                 scan_valid,
    input  wire                scan_ready,
    output reg  [12*LANES-1:0] scan_data,
    output reg  [3:0]          scan_block,
    output reg  [1:0]          scan_mode,
    output reg                 scan_last,
    output reg                 scan_mb_last
);

    localparam PHASES    = 8 / LANES;
    localparam BEATS     = 64 / LANES;
    localparam BEAT_BITS = (LANES == 2) ? 5 : (LANES == 4) ? 4 : 3;

    localparam integer         LAST_INDEX = BEATS - 1;
    localparam [BEAT_BITS-1:0] LAST_BEAT = LAST_INDEX[BEAT_BITS-1:0];

    // Scan position of F[v][u] at 6 (8v + u), zigzag and alternate (H.262 section 7.3)
    localparam [64*6-1:0] ZIGZAG = {
        6'd0,  6'd1,  6'd5,  6'd6,  6'd14, 6'd15, 6'd27, 6'd28,
        6'd2,  6'd4,  6'd7,  6'd13, 6'd16, 6'd26, 6'd29, 6'd42,
        6'd3,  6'd8,  6'd12, 6'd17, 6'd25, 6'd30, 6'd41, 6'd43,
        6'd9,  6'd11, 6'd18, 6'd24, 6'd31, 6'd40, 6'd44, 6'd53,
        6'd10, 6'd19, 6'd23, 6'd32, 6'd39, 6'd45, 6'd52, 6'd54,
        6'd20, 6'd22, 6'd33, 6'd38, 6'd46, 6'd51, 6'd55, 6'd60,
        6'd21, 6'd34, 6'd37, 6'd47, 6'd50, 6'd56, 6'd59, 6'd61,
        6'd35, 6'd36, 6'd48, 6'd49, 6'd57, 6'd58, 6'd62, 6'd63
    };

    localparam [64*6-1:0] ALTERNATE = {
        6'd0,  6'd4,  6'd6,  6'd20, 6'd22, 6'd36, 6'd38, 6'd52,
        6'd1,  6'd5,  6'd7,  6'd21, 6'd23, 6'd37, 6'd39, 6'd53,
        6'd2,  6'd8,  6'd19, 6'd24, 6'd34, 6'd40, 6'd50, 6'd54,
        6'd3,  6'd9,  6'd18, 6'd25, 6'd35, 6'd41, 6'd51, 6'd55,
        6'd10, 6'd17, 6'd26, 6'd30, 6'd42, 6'd46, 6'd56, 6'd60,
        6'd11, 6'd16, 6'd27, 6'd31, 6'd43, 6'd47, 6'd57, 6'd61,
        6'd12, 6'd15, 6'd28, 6'd32, 6'd44, 6'd48, 6'd58, 6'd62,
        6'd13, 6'd14, 6'd29, 6'd33, 6'd45, 6'd49, 6'd59, 6'd63
    };

    function automatic integer zigzag_position;
        input integer entry;
        begin
            zigzag_position = {26'd0, ZIGZAG[6*(63-entry) +: 6]};
        end
    endfunction

    function automatic integer alternate_position;
        input integer entry;
        begin
            alternate_position = {26'd0, ALTERNATE[6*(63-entry) +: 6]};
        end
    endfunction

    // The coefficient stream fills one bank while the other is read in scan
    // order. A full fill bank moves to the hold bank as soon as the hold bank
    // has given its last beat, and the first beat of the moved block is read
    // from the fill bank in the same cycle, so blocks leave with no bubble.
    reg [BEAT_BITS-1:0] fill_beat;
    reg                 fill_full;
    reg [6:0]           fill_tags;
    reg                 hold_busy;
    reg [BEATS-1:0]     read_beat;
    reg [6:0]           hold_tags;
    reg                 alternate;

    wire accept = coef_valid & coef_ready;
    wire fill_last = accept & (fill_beat == LAST_BEAT);
    wire transfer = fill_full & ~hold_busy;
    wire output_free = ~scan_valid | scan_ready;
    wire take_fill = output_free & transfer;
    wire take_hold = output_free & hold_busy;
    wire hold_done = take_hold & read_beat[BEATS-1];

    wire fill_full_next = transfer ? 1'b0 : (fill_full | fill_last);
    wire hold_busy_next = transfer | (hold_busy & ~hold_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_beat <= {BEAT_BITS{1'b0}};
            fill_full <= 1'b0;
            fill_tags <= 7'd0;
            hold_busy <= 1'b0;
            read_beat <= {{(BEATS-1){1'b0}}, 1'b1};
            hold_tags <= 7'd0;
            alternate <= 1'b0;
            coef_ready <= 1'b0;
        end else begin
            // Copy the scan order near its multiplexers; it changes only between pictures
            alternate <= cfg_alt_scan;

            fill_full <= fill_full_next;
            hold_busy <= hold_busy_next;
            coef_ready <= ~fill_full_next | ~hold_busy_next;

            if (accept) begin
                fill_beat <= fill_beat + 1'b1;
            end

            if (fill_last) begin
                fill_tags <= {coef_block, coef_mode, coef_mb_last};
            end

            if (transfer) begin
                hold_tags <= fill_tags;
                read_beat <= take_fill ? {{(BEATS-2){1'b0}}, 2'b10} : {{(BEATS-1){1'b0}}, 1'b1};
            end else if (take_hold) begin
                read_beat <= {read_beat[BEATS-2:0], read_beat[BEATS-1]};
            end
        end
    end

    // Check the block framing against the beat count
    always @(posedge clk) begin
        if (accept) begin
            assert (coef_last == (fill_beat == LAST_BEAT))
                else $error("mdu_scan: coef_last disagrees with the beat count");
        end
    end

    // Fill bank, one gated group per beat, F[v][u] at entry 8v + u
    wire [64*12-1:0] fill_bank;

    genvar group;
    genvar lane;
    for (group = 0; group < BEATS; group = group + 1) begin : fill
        localparam integer         BEAT_INDEX = group;
        localparam [BEAT_BITS-1:0] GROUP_BEAT = BEAT_INDEX[BEAT_BITS-1:0];

        wire group_clk;
        reg [LANES*12-1:0] entries;

        mdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (accept & (fill_beat == GROUP_BEAT)),
            .test_enable (scan_enable),
            .gated_clk   (group_clk)
        );

        always @(posedge group_clk) begin
            entries <= coef_data;
        end

        // Beat 8/LANES u + p holds F[LANES p + lane][u]
        for (lane = 0; lane < LANES; lane = lane + 1) begin : place
            assign fill_bank[((LANES*(group%PHASES)+lane)*8+group/PHASES)*12 +: 12] = entries[lane*12 +: 12];
        end
    end

    // Hold bank, gated by rows
    wire [64*12-1:0] hold_bank;

    genvar row;
    for (row = 0; row < 8; row = row + 1) begin : hold
        wire row_clk;
        reg [8*12-1:0] entries;

        mdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (transfer),
            .test_enable (scan_enable),
            .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
            entries <= fill_bank[row*8*12 +: 8*12];
        end

        assign hold_bank[row*8*12 +: 8*12] = entries;
    end

    // Pick each lane's coefficient in scan order: from the hold bank by the
    // one-hot read beat, or beat 0 from the fill bank while it moves
    wire [BEATS-1:0] pick_zigzag = read_beat & {BEATS{~alternate}};
    wire [BEATS-1:0] pick_alternate = read_beat & {BEATS{alternate}};
    reg  [LANES*12-1:0] hold_word;
    reg  [LANES*12-1:0] fill_word;
    integer entry;

    always @(*) begin
        hold_word = {LANES*12{1'b0}};
        fill_word = {LANES*12{1'b0}};
        for (entry = 0; entry < 64; entry = entry + 1) begin
            if (pick_zigzag[zigzag_position(entry) / LANES]) begin
                hold_word[(zigzag_position(entry) % LANES)*12 +: 12] = hold_word[(zigzag_position(entry) % LANES)*12 +: 12] | hold_bank[entry*12 +: 12];
            end
            if (pick_alternate[alternate_position(entry) / LANES]) begin
                hold_word[(alternate_position(entry) % LANES)*12 +: 12] = hold_word[(alternate_position(entry) % LANES)*12 +: 12] | hold_bank[entry*12 +: 12];
            end
            if (~alternate & (zigzag_position(entry) < LANES)) begin
                fill_word[zigzag_position(entry)*12 +: 12] = fill_bank[entry*12 +: 12];
            end
            if (alternate & (alternate_position(entry) < LANES)) begin
                fill_word[alternate_position(entry)*12 +: 12] = fill_bank[entry*12 +: 12];
            end
        end
    end

    // Output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= 1'b0;
            scan_block <= 4'd0;
            scan_mode <= 2'd0;
            scan_last <= 1'b0;
            scan_mb_last <= 1'b0;
        end else if (output_free) begin
            scan_valid <= take_fill | take_hold;
            scan_block <= take_fill ? fill_tags[6:3] : hold_tags[6:3];
            scan_mode <= take_fill ? fill_tags[2:1] : hold_tags[2:1];
            scan_last <= hold_done;
            scan_mb_last <= hold_done & hold_tags[0];
        end
    end

    always @(posedge clk) begin
        if (take_fill | take_hold) begin
            scan_data <= take_fill ? fill_word : hold_word;
        end
    end

endmodule
