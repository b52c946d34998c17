// Register file, APB side
module mdu_regs_apb (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        core_rst_n,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,
    output reg         access_req,
    output reg         access_write,
    output reg  [7:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_ack,
    input  wire [31:0] access_rdata,
    input  wire        access_error,
    input  wire        done_toggle,
    input  wire        vector_toggle,
    output wire        done_seen,
    output wire        vector_seen
);

    wire       ack_synced;
    wire [1:0] toggle_synced;
    wire       core_up;

    reg  [1:0] irq_status;
    reg  [1:0] irq_enable;
    reg  [2:0] ack_low_count;
    reg  [1:0] toggle_seen;
    reg  [1:0] settle_count;

    // Synchronize the core's acknowledge and event toggles
    mdu_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (access_ack),
        .q     (ack_synced)
    );

    mdu_sync #(
        .WIDTH (2)
    ) u_event_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     ({vector_toggle, done_toggle}),
        .q     (toggle_synced)
    );

    // Cross the core reset, asserting at once
    mdu_reset_sync u_core_up_sync (
        .clk        (pclk),
        .rst_n      (core_rst_n),
        .rst_n_sync (core_up)
    );

    // Decode the address
    wire aligned = (paddr[1:0] == 2'b00);
    wire status_hit = aligned & (paddr[11:2] == 10'h010);
    wire enable_hit = aligned & (paddr[11:2] == 10'h011);
    wire register_hit = aligned & (paddr[11:6] == 6'd0);
    wire table_hit = aligned & (paddr[11:9] == 3'b010);
    wire core_hit = register_hit | table_hit;
    wire local_hit = status_hit | enable_hit;

    wire [31:0] local_rdata = {30'd0, ({2{status_hit}} & irq_status) | ({2{enable_hit}} & irq_enable)};

    // Answer the interrupt registers, decode errors and the core in reset with no wait state
    wire local_answer = psel & !pready & (!core_hit | !core_up);

    // Cross to the core only after the acknowledge is seen low
    // The count of four includes the two reads of the synchronizer's reset value, so the
    // last two are real samples of access_ack taken after this side's reset.
    wire armed = (ack_low_count == 3'd4);
    wire raise = psel & penable & !pready & core_hit & core_up & !access_req & armed & !ack_synced;
    wire answer = access_req & (ack_synced | !core_up);

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            ack_low_count <= 3'd0;
        end else if (!armed) begin
            if (ack_synced) begin
                ack_low_count <= 3'd0;
            end else begin
                ack_low_count <= ack_low_count + 3'd1;
            end
        end
    end

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            access_req <= 1'b0;
        end else if (raise) begin
            access_req <= 1'b1;
        end else if (answer) begin
            access_req <= 1'b0;
        end
    end

    // Hold the request fields without reset
    // A reset of this side must never change them under the core's copy.
    always @(posedge pclk) begin
        if (raise) begin
            access_write <= pwrite;
            access_addr <= {table_hit, paddr[8:2]};
            access_wdata <= pwdata;
        end
    end

    // Drive the response
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else if (local_answer) begin
            pready <= 1'b1;
            pslverr <= !local_hit;
            prdata <= local_rdata;
        end else if (answer) begin
            pready <= 1'b1;
            pslverr <= access_error | !core_up;
            if (core_up) begin
                prdata <= access_rdata;
            end
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end
    end

    // Detect core events once both synchronizers carry real samples
    wire events_live = (settle_count == 2'd3);
    wire [1:0] event_set = (toggle_synced ^ toggle_seen) & {2{events_live}};

    // Return the seen levels to the core
    assign done_seen = toggle_seen[0];
    assign vector_seen = toggle_seen[1];

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            toggle_seen <= 2'b00;
            settle_count <= 2'd0;
        end else begin
            toggle_seen <= toggle_synced;
            if (!core_up) begin
                settle_count <= 2'd0;
            end else if (!events_live) begin
                settle_count <= settle_count + 2'd1;
            end
        end
    end

    // Update the interrupt registers as the transfer completes
    wire complete = psel & penable & pready & pwrite;
    wire [1:0] status_clear = {2{complete & status_hit}} & pwdata[1:0];
    wire [1:0] status_next = (irq_status & ~status_clear) | event_set;
    wire [1:0] enable_next = (complete & enable_hit) ? pwdata[1:0] : irq_enable;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            irq_status <= 2'b00;
            irq_enable <= 2'b00;
            irq <= 1'b0;
        end else begin
            irq_status <= status_next;
            irq_enable <= enable_next;
            irq <= |(status_next & enable_next);
        end
    end

endmodule
