// Prediction former window ports
module mdu_pred_ports #(
    parameter FREE_BITS = 5,
    parameter WRITE_CHANNELS = 1,
    parameter WRITE_FIRST = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 unit_valid,
    input  wire [1:0]           unit_emit,
    input  wire [1:0]           unit_combine,
    input  wire                 unit_comp,
    input  wire [1:0]           line_valid,
    input  wire [5:0]           line_mem,
    input  wire [7:0]           line_row,
    input  wire [9:0]           line_word,
    input  wire [3:0]           line_offset,
    input  wire [1:0]           line_hx,
    input  wire [3:0]           line_vmode,
    input  wire                 line_stream,
    input  wire [FREE_BITS-1:0] ring_free,
    input  wire                 refill_first,
    output wire                 unit_take,

    output reg                  issue_unit,
    output reg  [1:0]           issue_emit,
    output reg  [1:0]           issue_combine,
    output reg  [1:0]           issue_valid,
    output reg  [7:0]           issue_port,
    output reg  [3:0]           issue_offset,
    output reg  [1:0]           issue_hx,
    output reg  [3:0]           issue_vmode,
    output reg                  issue_stream,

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

    output wire [5:0]           mem_r_en,
    output wire [53:0]          mem_r_addr,
    output wire [5:0]           mem_rw_en,
    output wire [5:0]           mem_rw_we,
    output wire [53:0]          mem_rw_addr,
    output wire [191:0]         mem_rw_wdata
);

    // A port may take a new line while its last word is being addressed
    wire [7:0] r_free;
    wire [7:0] rw_free;
    wire [7:0] rw_idle;

    assign r_free[7:6] = 2'b00;
    assign rw_free[7:6] = 2'b00;
    assign rw_idle[7:6] = 2'b00;

    // Grant a refill word when no read addresses its memory's read-write port in the next
    // cycle, and never in reset. The ready follows win_wr_mem combinationally because the
    // grant is for the word presented in this cycle. With two channels the odd one writes
    // memories 1, 3 and 5 and the other 0, 2 and 4, so both can be granted in one cycle.
    reg running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    assign win_wr_ready = running && rw_idle[win_wr_mem];
    wire grant = win_wr_valid && win_wr_ready;

    generate
        if (WRITE_CHANNELS == 2) begin : g_odd
            assign win_wr_odd_ready = running && rw_idle[win_wr_odd_mem];
        end else begin : g_even
            assign win_wr_odd_ready = 1'b0;
        end
    endgenerate

    wire grant_odd = win_wr_odd_valid && win_wr_odd_ready;

    // Keep new lines off a read-write port that a refill word waits for, where the refill goes first
    wire [7:0] rw_open;

    generate
        if (WRITE_FIRST != 0) begin : g_write_first
            wire [5:0] even_waiting = win_wr_valid ? (6'd1 << win_wr_mem) : 6'd0;
            wire [5:0] odd_waiting = win_wr_odd_valid ? (6'd1 << win_wr_odd_mem) : 6'd0;

            assign rw_open = rw_free & ~{2'b00, {6{refill_first}} & (even_waiting | odd_waiting)};
        end else begin : g_reads_first
            assign rw_open = rw_free;
        end
    endgenerate

    // Place the unit's lines on free ports, read ports first to leave the read-write ports to
    // refill. Two lines in one memory take both of its ports.
    wire [2:0] memory0 = line_mem[2:0];
    wire [2:0] memory1 = line_mem[5:3];
    wire       same_memory = line_valid[0] && line_valid[1] && (memory0 == memory1);

    reg use0_rw;
    reg use1_rw;
    reg lines_ok;

    always @* begin
        if (same_memory) begin
            use0_rw = 1'b0;
            use1_rw = 1'b1;
            lines_ok = r_free[memory0] && rw_open[memory0];
        end else begin
            use0_rw = !r_free[memory0];
            use1_rw = !r_free[memory1];
            lines_ok = (!line_valid[0] || r_free[memory0] || rw_open[memory0])
                    && (!line_valid[1] || r_free[memory1] || rw_open[memory1]);
        end
    end

    wire credit_ok = (ring_free >= {{(FREE_BITS-2){1'b0}}, unit_emit});
    wire start = unit_valid && lines_ok && credit_ok;
    assign unit_take = start;

    // Hand the tags of the started lines to the line processors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_unit <= 1'b0;
            issue_emit <= 2'd0;
            issue_combine <= 2'd0;
            issue_valid <= 2'b00;
            issue_port <= 8'd0;
            issue_offset <= 4'd0;
            issue_hx <= 2'b00;
            issue_vmode <= 4'd0;
            issue_stream <= 1'b0;
        end else begin
            issue_unit <= start;
            issue_emit <= unit_emit;
            issue_combine <= unit_combine;
            issue_valid <= start ? line_valid : 2'b00;
            issue_port <= {memory1, use1_rw, memory0, use0_rw};
            issue_offset <= line_offset;
            issue_hx <= line_hx;
            issue_vmode <= line_vmode;
            issue_stream <= line_stream;
        end
    end

    // Port engines: three consecutive words of one line each
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_port
            reg  [1:0] r_left;
            reg  [4:0] r_at;
            reg  [3:0] r_row;
            reg  [1:0] rw_left;
            reg  [4:0] rw_at;
            reg  [3:0] rw_row;
            reg        r_en;
            reg  [8:0] r_addr;
            reg        rw_en;
            reg        rw_we;
            reg  [8:0] rw_addr;
            reg  [31:0] rw_wdata;

            wire load0 = start && line_valid[0] && (memory0 == m);
            wire load1 = start && line_valid[1] && (memory1 == m);
            wire load_r = (load0 && !use0_rw) || (load1 && !use1_rw);
            wire load_rw = (load0 && use0_rw) || (load1 && use1_rw);
            wire from1_r = load1 && !use1_rw;
            wire from1_rw = load1 && use1_rw;
            wire write = grant && (win_wr_mem == m) && (rw_left == 2'd0);
            wire write_odd = grant_odd && (win_wr_odd_mem == m) && (rw_left == 2'd0);

            wire [8:0] r_address;
            wire [8:0] rw_address;

            if (m < 4) begin : g_luma
                assign r_address = {r_at[4:2], r_row, r_at[1:0]};
                assign rw_address = {rw_at[4:2], rw_row, rw_at[1:0]};
            end else begin : g_chroma
                reg r_comp;
                reg rw_comp;

                // Chroma words also select Cb or Cr
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                            end else begin
                        if (load_r) begin
                            r_comp <= unit_comp;
                        end
                        if (load_rw) begin
                            rw_comp <= unit_comp;
                        end
                    end
                end

                assign r_address = {r_at[3:1], r_row, r_comp, r_at[0]};
                assign rw_address = {rw_at[3:1], rw_row, rw_comp, rw_at[0]};
            end

            assign r_free[m] = (r_left <= 2'd1);
            assign rw_free[m] = (rw_left <= 2'd1);
            assign rw_idle[m] = (rw_left == 2'd0);

            assign mem_r_en[m] = r_en;
            assign mem_r_addr[9*m +: 9] = r_addr;
            assign mem_rw_en[m] = rw_en;
            assign mem_rw_we[m] = rw_we;
            assign mem_rw_addr[9*m +: 9] = rw_addr;
            assign mem_rw_wdata[32*m +: 32] = rw_wdata;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    r_left <= 2'd0;
                    r_at <= 5'd0;
                    r_row <= 4'd0;
                    rw_left <= 2'd0;
                    rw_at <= 5'd0;
                    rw_row <= 4'd0;
                    r_en <= 1'b0;
                    r_addr <= 9'd0;
                    rw_en <= 1'b0;
                    rw_we <= 1'b0;
                    rw_addr <= 9'd0;
                end else begin
                    // Read port
                    r_en <= (r_left != 2'd0);
                    if (r_left != 2'd0) begin
                        r_addr <= r_address;
                    end
                    if (load_r) begin
                        r_left <= 2'd3;
                        r_at <= from1_r ? line_word[9:5] : line_word[4:0];
                        r_row <= from1_r ? line_row[7:4] : line_row[3:0];
                    end else if (r_left != 2'd0) begin
                        r_left <= r_left - 2'd1;
                        r_at <= r_at + 5'd1;
                    end

                    // Read-write port, reads first and refill writes in the cycles left
                    rw_en <= (rw_left != 2'd0) || write || write_odd;
                    rw_we <= write || write_odd;
                    if (rw_left != 2'd0) begin
                        rw_addr <= rw_address;
                    end else if (write) begin
                        rw_addr <= win_wr_addr;
                    end else if (write_odd) begin
                        rw_addr <= win_wr_odd_addr;
                    end
                    if (load_rw) begin
                        rw_left <= 2'd3;
                        rw_at <= from1_rw ? line_word[9:5] : line_word[4:0];
                        rw_row <= from1_rw ? line_row[7:4] : line_row[3:0];
                    end else if (rw_left != 2'd0) begin
                        rw_left <= rw_left - 2'd1;
                        rw_at <= rw_at + 5'd1;
                    end
                end
            end

            // Write data needs no reset
            always @(posedge clk) begin
                if (write) begin
                    rw_wdata <= win_wr_data;
                end else if (write_odd) begin
                    rw_wdata <= win_wr_odd_data;
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n) !(write && write_odd));
        end
    endgenerate

endmodule
