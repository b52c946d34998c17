// Quantizer
module mdu_quant #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                busy,
    input  wire                cfg_alt_scan,

    input  wire                scan_valid,
    output reg                 scan_ready,
    input  wire [12*LANES-1:0] scan_data,
    input  wire [3:0]          scan_block,
    input  wire [1:0]          scan_mode,
    input  wire                scan_last,
    input  wire                scan_mb_last,

    input  wire                scale_valid,
    output reg                 scale_ready,
    input  wire [16:0]         scale_recip,
    input  wire [1:0]          scale_passes,

    output reg                 lvl_valid,
    output wire [12*LANES-1:0] lvl_data,
    output reg  [3:0]          lvl_block,
    output reg  [1:0]          lvl_mode,
    output reg                 lvl_last,
    output reg                 lvl_mb_last,

    input  wire                qt_req,
    input  wire                qt_write,
    input  wire [6:0]          qt_addr,
    input  wire [31:0]         qt_wdata,
    output reg                 qt_ack,
    output reg  [31:0]         qt_rdata,

    output reg                 quant_rw_en,
    output reg                 quant_rw_we,
    output wire [3:0]          quant_rw_mask,
    output reg  [7:0]          quant_rw_addr,
    output reg  [31:0]         quant_rw_wdata,
    input  wire [31:0]         quant_rw_rdata,
    output reg                 quant_r_en,
    output reg  [7:0]          quant_r_addr,
    input  wire [31:0]         quant_r_rdata
);

    localparam BEATS = 64 / LANES;
    localparam BEAT_BITS = (LANES == 2) ? 5 : ((LANES == 4) ? 4 : 3);
    localparam [BEAT_BITS-1:0] LAST_BEAT = {BEAT_BITS{1'b1}};

    // Accepted beats
    wire take = scan_valid && scan_ready;
    wire take_mb_end = take && scan_mb_last;
    wire intra_in = (scan_mode == 2'd0);

    reg [BEAT_BITS-1:0] beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= {BEAT_BITS{1'b0}};
        end else if (!busy) begin
            beat <= {BEAT_BITS{1'b0}};
        end else if (take) begin
            beat <= scan_last ? {BEAT_BITS{1'b0}} : beat + 1'b1;
        end
    end

    // Scale of the running macroblock
    wire scale_take = scale_valid && scale_ready;

    reg [16:0] recip;
    reg [1:0]  mb_passes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_ready <= 1'b1;
            recip <= 17'd0;
            mb_passes <= 2'd0;
        end else begin
            if (scale_take) begin
                scale_ready <= 1'b0;
                recip <= scale_recip;
                mb_passes <= scale_passes;
            end else if (take_mb_end) begin
                scale_ready <= 1'b1;
            end
        end
    end

    wire mb_active_next = scale_take || (!scale_ready && !take_mb_end);

    // Reciprocal source, by lane count
    wire [16*LANES-1:0] weights;
    wire                weights_ready_next;
    wire                fetch_rw_en;
    wire [7:0]          fetch_rw_addr;
    wire                fetch_r_en;
    wire [7:0]          fetch_r_addr;

    generate
        if (LANES == 8) begin : g_copy

            // Copy the picture's two active tables into registers
            reg [5:0]    load_count;
            reg          load0;
            reg          load1;
            reg          load2;
            reg [4:0]    word0;
            reg [4:0]    word1;
            reg [4:0]    word2;
            reg          loaded;
            reg [1023:0] intra_table;
            reg [1023:0] inter_table;

            wire load_issue = busy && !load_count[5];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_count <= 6'd0;
                    load0 <= 1'b0;
                    load1 <= 1'b0;
                    load2 <= 1'b0;
                    loaded <= 1'b0;
                end else if (!busy) begin
                    load_count <= 6'd0;
                    load0 <= 1'b0;
                    load1 <= 1'b0;
                    load2 <= 1'b0;
                    loaded <= 1'b0;
                end else begin
                    if (load_issue) begin
                        load_count <= load_count + 6'd1;
                    end
                    load0 <= load_issue;
                    load1 <= load0;
                    load2 <= load1;
                    if (load2 && (word2 == 5'd31)) begin
                        loaded <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                word0 <= load_count[4:0];
                word1 <= word0;
                word2 <= word1;
            end

            // Word j holds scan positions 2j and 2j + 1
            always @(posedge clk) begin
                if (load2) begin
                    intra_table[32*word2 +: 32] <= quant_r_rdata;
                    inter_table[32*word2 +: 32] <= quant_rw_rdata;
                end
            end

            genvar lane;
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pick
                wire [5:0] position = {beat, 3'd0} + lane;
                assign weights[16*lane +: 16] = intra_in ? intra_table[16*position +: 16] : inter_table[16*position +: 16];
            end

            assign weights_ready_next = loaded && busy;
            assign fetch_r_en = load_issue;
            assign fetch_r_addr = {2'b00, cfg_alt_scan, load_count[4:0]};
            assign fetch_rw_en = load_issue;
            assign fetch_rw_addr = {2'b01, cfg_alt_scan, load_count[4:0]};

        end else begin : g_fetch

            // Fetch reciprocals ahead of the beats, in the order the passes will come. The
            // macroblock's pass count arrives with its scale, always before the fetch reaches
            // the end of that macroblock's intra pass.
            localparam WORDS = LANES / 2;

            reg [BEAT_BITS-1:0]  fetch_beat;
            reg [3:0]            fetch_block;
            reg [1:0]            fetch_pass;
            reg                  fetch0;
            reg                  fetch1;
            reg                  fetch2;
            reg                  intra0;
            reg                  intra1;
            reg                  intra2;
            reg [2:0]            fifo_count;
            reg [1:0]            fifo_write;
            reg [1:0]            fifo_read;
            reg [16*LANES:0]     fifo_entry [0:3];

            wire [16*LANES-1:0] fetched;
            wire       fetch_intra = (fetch_pass == 2'd0);
            wire [1:0] fetch_table = {!fetch_intra, cfg_alt_scan};
            wire [2:0] outstanding = fifo_count + fetch0 + fetch1 + fetch2;
            wire [2:0] after_pop = outstanding - {2'd0, take};
            wire       fetch_issue = busy && !after_pop[2];
            wire [2:0] fifo_count_next = fifo_count + {2'd0, fetch2} - {2'd0, take};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_beat <= {BEAT_BITS{1'b0}};
                    fetch_block <= 4'd0;
                    fetch_pass <= 2'd0;
                    fetch0 <= 1'b0;
                    fetch1 <= 1'b0;
                    fetch2 <= 1'b0;
                    fifo_count <= 3'd0;
                    fifo_write <= 2'd0;
                    fifo_read <= 2'd0;
                end else if (!busy) begin
                    // Drop what was fetched, since the tables may change between pictures
                    fetch_beat <= {BEAT_BITS{1'b0}};
                    fetch_block <= 4'd0;
                    fetch_pass <= 2'd0;
                    fetch0 <= 1'b0;
                    fetch1 <= 1'b0;
                    fetch2 <= 1'b0;
                    fifo_count <= 3'd0;
                    fifo_write <= 2'd0;
                    fifo_read <= 2'd0;
                end else begin
                    fetch0 <= fetch_issue;
                    fetch1 <= fetch0;
                    fetch2 <= fetch1;
                    fifo_count <= fifo_count_next;
                    if (fetch2) begin
                        fifo_write <= fifo_write + 2'd1;
                    end
                    if (take) begin
                        fifo_read <= fifo_read + 2'd1;
                    end

                    // Step to the next beat, block and pass
                    if (fetch_issue) begin
                        if (fetch_beat == LAST_BEAT) begin
                            fetch_beat <= {BEAT_BITS{1'b0}};
                            if (fetch_block == 4'd9) begin
                                fetch_block <= 4'd0;
                                fetch_pass <= (fetch_pass == mb_passes) ? 2'd0 : fetch_pass + 2'd1;
                            end else begin
                                fetch_block <= fetch_block + 4'd1;
                            end
                        end else begin
                            fetch_beat <= fetch_beat + 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                intra0 <= fetch_intra;
                intra1 <= intra0;
                intra2 <= intra1;
                if (fetch2) begin
                    fifo_entry[fifo_write] <= {intra2, fetched};
                end
            end

            wire [16*LANES:0] head = fifo_entry[fifo_read];

            assign weights = head[16*LANES-1:0];
            assign weights_ready_next = busy && (fifo_count_next != 3'd0);

            if (WORDS == 2) begin : g_two
                assign fetched = {quant_r_rdata, quant_rw_rdata};
                assign fetch_rw_en = fetch_issue;
                assign fetch_rw_addr = {1'b0, fetch_table, fetch_beat, 1'b0};
                assign fetch_r_addr = {1'b0, fetch_table, fetch_beat, 1'b1};
            end else begin : g_one
                assign fetched = quant_r_rdata;
                assign fetch_rw_en = 1'b0;
                assign fetch_rw_addr = 8'd0;
                assign fetch_r_addr = {1'b0, fetch_table, fetch_beat};
            end
            assign fetch_r_en = fetch_issue;

            // Check that the fetch order matches the stream
            assert property (@(posedge clk) disable iff (!rst_n) take |-> (head[16*LANES] == intra_in))
                else $error("quantizer: fetched table does not match the pass of block %0d", scan_block);

        end
    endgenerate

    // Ready for the next beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_ready <= 1'b0;
        end else begin
            scan_ready <= mb_active_next && weights_ready_next;
        end
    end

    // Lanes
    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            mdu_quant_lane #(
                .DC_LANE (k == 0)
            ) u_lane (
                .clk          (clk),
                .accept       (take),
                .coef         (scan_data[12*k +: 12]),
                .weight_recip (weights[16*k +: 16]),
                .dc_beat      (intra_in && (beat == {BEAT_BITS{1'b0}})),
                .intra        (intra_in),
                .scale_recip  (recip),
                .level        (lvl_data[12*k +: 12])
            );
        end
    endgenerate

    // Tags alongside the lanes
    reg       valid1;
    reg       valid2;
    reg       valid3;
    reg       valid4;
    reg [7:0] tag1;
    reg [7:0] tag2;
    reg [7:0] tag3;
    reg [7:0] tag4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            lvl_valid <= 1'b0;
            tag1 <= 8'd0;
            tag2 <= 8'd0;
            tag3 <= 8'd0;
            tag4 <= 8'd0;
            lvl_block <= 4'd0;
            lvl_mode <= 2'd0;
            lvl_last <= 1'b0;
            lvl_mb_last <= 1'b0;
        end else begin
            valid1 <= take;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            lvl_valid <= valid4;
            if (take) begin
                tag1 <= {scan_block, scan_mode, scan_last, scan_mb_last};
            end
            tag2 <= tag1;
            tag3 <= tag2;
            tag4 <= tag3;
            lvl_block <= tag4[7:4];
            lvl_mode <= tag4[3:2];
            lvl_last <= tag4[1];
            lvl_mb_last <= tag4[0];
        end
    end

    // Table access from the register file, while no picture runs
    reg qt_active;
    reg qt_write0;
    reg qt_read0;
    reg qt_read1;
    reg qt_read2;
    reg qt_ack_late;

    wire qt_issue = qt_req && !qt_active && !busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qt_active <= 1'b0;
            qt_write0 <= 1'b0;
            qt_read0 <= 1'b0;
            qt_read1 <= 1'b0;
            qt_read2 <= 1'b0;
            qt_ack <= 1'b0;
            qt_ack_late <= 1'b0;
            qt_rdata <= 32'd0;
        end else begin
            qt_write0 <= qt_issue && qt_write;
            qt_read0 <= qt_issue && !qt_write;
            qt_read1 <= qt_read0;
            qt_read2 <= qt_read1;
            qt_ack <= qt_write0 || qt_read2;
            qt_ack_late <= qt_ack;
            if (qt_read2) begin
                qt_rdata <= quant_rw_rdata;
            end

            // Stay idle one cycle after the acknowledge, while the request falls
            if (qt_issue) begin
                qt_active <= 1'b1;
            end else if (qt_ack_late) begin
                qt_active <= 1'b0;
            end
        end
    end

    // Memory ports
    assign quant_rw_mask = 4'hF;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quant_rw_en <= 1'b0;
            quant_rw_we <= 1'b0;
            quant_rw_addr <= 8'd0;
            quant_r_en <= 1'b0;
            quant_r_addr <= 8'd0;
        end else begin
            quant_rw_en <= fetch_rw_en || qt_issue;
            quant_rw_we <= qt_issue && qt_write;
            if (fetch_rw_en) begin
                quant_rw_addr <= fetch_rw_addr;
            end else if (qt_issue) begin
                quant_rw_addr <= {1'b0, qt_addr};
            end
            quant_r_en <= fetch_r_en;
            if (fetch_r_en) begin
                quant_r_addr <= fetch_r_addr;
            end
        end
    end

    always @(posedge clk) begin
        if (qt_issue) begin
            quant_rw_wdata <= qt_wdata;
        end
    end

    // Check block lengths, and that a new scale finds the lanes empty
    assert property (@(posedge clk) disable iff (!rst_n) take |-> (scan_last == (beat == LAST_BEAT)))
        else $error("quantizer: block %0d ends at beat %0d", scan_block, beat);
    assert property (@(posedge clk) disable iff (!rst_n) scale_take |-> !(valid1 || valid2 || valid3 || valid4 || lvl_valid))
        else $error("quantizer: scale arrived while levels were still in the lanes");

endmodule
