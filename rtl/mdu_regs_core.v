// Register file, core side
module mdu_regs_core #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_req,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [31:0] access_wdata,
    output reg         access_ack,
    output reg  [31:0] access_rdata,
    output reg         access_error,
    output reg         done_toggle,
    output reg         vector_toggle,
    input  wire        done_seen,
    input  wire        vector_seen,
    output reg         pic_start,
    output reg         cfg_p_picture,
    output reg         cfg_alt_scan,
    output reg         cfg_q_scale_type,
    output reg         cfg_intra_vlc,
    output reg  [3:0]  cfg_f_code_h,
    output reg  [3:0]  cfg_f_code_v,
    output reg  [6:0]  cfg_width_mb,
    output reg  [6:0]  cfg_height_mb,
    output reg  [6:0]  cfg_first_row,
    output reg  [6:0]  cfg_row_count,
    output reg  [15:0] cfg_rc_target,
    output reg  [15:0] cfg_r_inv,
    output reg  [15:0] cfg_avg_act,
    output reg         cfg_fixed_enable,
    output reg  [4:0]  cfg_fixed_code,
    output reg         rc_full_i_load,
    output reg         rc_full_p_load,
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
    output reg         qt_req,
    output wire        qt_write,
    output wire [6:0]  qt_addr,
    output wire [31:0] qt_wdata,
    input  wire        qt_ack,
    input  wire [31:0] qt_rdata
);

    localparam [2:0] STATE_ARMING = 3'd0;
    localparam [2:0] STATE_IDLE = 3'd1;
    localparam [2:0] STATE_ACCESS = 3'd2;
    localparam [2:0] STATE_TABLE = 3'd3;
    localparam [2:0] STATE_ACKNOWLEDGE = 3'd4;

    localparam [3:0] LANES_CODE = LANES;

    localparam [3:0] INDEX_ID = 4'd0;
    localparam [3:0] INDEX_CONTROL = 4'd1;
    localparam [3:0] INDEX_STATUS = 4'd2;
    localparam [3:0] INDEX_PIC_CONFIG = 4'd3;
    localparam [3:0] INDEX_PIC_SIZE = 4'd4;
    localparam [3:0] INDEX_STRIPE = 4'd5;
    localparam [3:0] INDEX_RC_TARGET = 4'd6;
    localparam [3:0] INDEX_RC_R_INV = 4'd7;
    localparam [3:0] INDEX_RC_AVG_ACT = 4'd8;
    localparam [3:0] INDEX_RC_FULL_I = 4'd9;
    localparam [3:0] INDEX_RC_FULL_P = 4'd10;
    localparam [3:0] INDEX_FRAME_COST = 4'd11;
    localparam [3:0] INDEX_FIELD_COST = 4'd12;
    localparam [3:0] INDEX_ACT_SUM = 4'd13;
    localparam [3:0] INDEX_MB_COUNT = 4'd14;
    localparam [3:0] INDEX_RC_FIXED = 4'd15;

    wire        request;
    wire [1:0]  seen_synced;

    reg  [2:0]  state;
    reg  [1:0]  low_count;
    reg         dropped;
    reg         write_copy;
    reg  [7:0]  addr_copy;
    reg  [31:0] wdata_copy;

    reg         p_picture;
    reg         alt_scan;
    reg         q_scale_type;
    reg         intra_vlc;
    reg  [3:0]  f_code_h;
    reg  [3:0]  f_code_v;
    reg  [6:0]  width_mb;
    reg  [6:0]  height_mb;
    reg  [6:0]  first_row;
    reg  [6:0]  row_count;
    reg  [15:0] rc_target;
    reg  [15:0] r_inv;
    reg  [15:0] avg_act;
    reg         fixed_enable;
    reg  [4:0]  fixed_code;

    reg  [31:0] read_value;
    reg         register_error;

    reg  [1:0]  event_pending;

    wire [7:0]  revision;

    // Revision bits of ID, each from its own tie cell
    mdu_rev_id #(
        .REVISION (8'h03)
    ) u_rev (
        .revision (revision)
    );

    // Synchronize the request
    mdu_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (access_req),
        .q     (request)
    );

    // Synchronize the levels that the APB side has seen
    mdu_sync #(
        .WIDTH (2)
    ) u_seen_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({vector_seen, done_seen}),
        .q     (seen_synced)
    );

    // Drive the table port and the fullness load from the copied fields
    assign qt_write = write_copy;
    assign qt_addr = addr_copy[6:0];
    assign qt_wdata = wdata_copy;
    assign rc_full_wdata = wdata_copy[23:0];

    // Check the picture settings
    wire [7:0] stripe_end = {1'b0, first_row} + {1'b0, row_count};
    wire size_bad = (width_mb == 7'd0) | (height_mb == 7'd0) | (row_count == 7'd0)
                  | (width_mb > 7'd120) | (height_mb > 7'd68) | (stripe_end > {1'b0, height_mb});
    wire f_code_bad = (wdata_copy[7:4] == 4'd0) | (wdata_copy[7:4] > 4'd9)
                    | (wdata_copy[11:8] == 4'd0) | (wdata_copy[11:8] > 4'd9);

    // Decode the copied access
    wire table_access = addr_copy[7];
    wire [3:0] index = addr_copy[3:0];

    always @(*) begin
        read_value = 32'd0;
        case (index)
            INDEX_ID:         read_value = {24'h4D_4455, revision};
            INDEX_STATUS:     read_value = {24'd0, LANES_CODE, 3'd0, busy};
            INDEX_PIC_CONFIG: read_value = {20'd0, f_code_v, f_code_h, intra_vlc, q_scale_type, alt_scan, p_picture};
            INDEX_PIC_SIZE:   read_value = {17'd0, height_mb, 1'b0, width_mb};
            INDEX_STRIPE:     read_value = {17'd0, row_count, 1'b0, first_row};
            INDEX_RC_TARGET:  read_value = {16'd0, rc_target};
            INDEX_RC_R_INV:   read_value = {16'd0, r_inv};
            INDEX_RC_AVG_ACT: read_value = {16'd0, avg_act};
            INDEX_RC_FULL_I:  read_value = {{8{rc_full_i[23]}}, rc_full_i};
            INDEX_RC_FULL_P:  read_value = {{8{rc_full_p[23]}}, rc_full_p};
            INDEX_FRAME_COST: read_value = frame_cost;
            INDEX_FIELD_COST: read_value = field_cost;
            INDEX_ACT_SUM:    read_value = act_sum;
            INDEX_MB_COUNT:   read_value = {16'd0, mb_count};
            INDEX_RC_FIXED:   read_value = {26'd0, table_access ? 6'd0 : {fixed_enable, fixed_code}};
            default:          read_value = 32'd0;
        endcase
    end

    always @(*) begin
        case (index)
            INDEX_ID:         register_error = write_copy;
            INDEX_CONTROL:    register_error = write_copy & wdata_copy[0] & (busy | size_bad);
            INDEX_STATUS:     register_error = write_copy;
            INDEX_PIC_CONFIG: register_error = write_copy & f_code_bad;
            INDEX_RC_FULL_I:  register_error = write_copy & busy;
            INDEX_RC_FULL_P:  register_error = write_copy & busy;
            INDEX_FRAME_COST: register_error = write_copy;
            INDEX_FIELD_COST: register_error = write_copy;
            INDEX_ACT_SUM:    register_error = write_copy;
            INDEX_MB_COUNT:   register_error = write_copy;
            default:          register_error = 1'b0;
        endcase
    end

    wire performing = (state == STATE_ACCESS);
    wire table_start = performing & table_access & !busy;
    wire table_done = (state == STATE_TABLE) & qt_ack;
    wire register_write = performing & !table_access & write_copy & !register_error;
    wire start = register_write & (index == INDEX_CONTROL) & wdata_copy[0];

    // Run the handshake
    // After reset the core waits for three reads of the request low, the last a real
    // sample, so a request raised before the reset is never taken up again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_ARMING;
            low_count <= 2'd0;
            dropped <= 1'b0;
            access_ack <= 1'b0;
            qt_req <= 1'b0;
        end else begin
            case (state)
                STATE_ARMING: begin
                    if (request) begin
                        low_count <= 2'd0;
                    end else if (low_count == 2'd2) begin
                        state <= STATE_IDLE;
                    end else begin
                        low_count <= low_count + 2'd1;
                    end
                end
                STATE_IDLE: begin
                    if (request) begin
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    if (table_start) begin
                        qt_req <= 1'b1;
                        dropped <= !request;
                        state <= STATE_TABLE;
                    end else if (request) begin
                        access_ack <= 1'b1;
                        state <= STATE_ACKNOWLEDGE;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_TABLE: begin
                    if (!request) begin
                        dropped <= 1'b1;
                    end
                    if (qt_ack) begin
                        qt_req <= 1'b0;
                        if (request & !dropped) begin
                            access_ack <= 1'b1;
                            state <= STATE_ACKNOWLEDGE;
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                STATE_ACKNOWLEDGE: begin
                    if (!request) begin
                        access_ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_ARMING;
                end
            endcase
        end
    end

    // Copy the held fields as the request is taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_copy <= 1'b0;
            addr_copy <= 8'd0;
            wdata_copy <= 32'd0;
        end else if ((state == STATE_IDLE) & request) begin
            write_copy <= access_write;
            addr_copy <= access_addr;
            wdata_copy <= access_wdata;
        end
    end

    // Hold the response without reset
    // A core reset must never change it while the APB side may be taking it.
    always @(posedge clk) begin
        if (performing & !table_start) begin
            access_rdata <= read_value;
            access_error <= table_access ? busy : register_error;
        end else if (table_done) begin
            access_rdata <= qt_rdata;
            access_error <= 1'b0;
        end
    end

    // Write the configuration registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_picture <= 1'b0;
            alt_scan <= 1'b0;
            q_scale_type <= 1'b0;
            intra_vlc <= 1'b0;
            f_code_h <= 4'd1;
            f_code_v <= 4'd1;
            width_mb <= 7'd120;
            height_mb <= 7'd68;
            first_row <= 7'd0;
            row_count <= 7'd1;
            rc_target <= 16'd0;
            r_inv <= 16'd0;
            avg_act <= 16'd0;
            fixed_enable <= 1'b0;
            fixed_code <= 5'd0;
        end else if (register_write) begin
            case (index)
                INDEX_PIC_CONFIG: begin
                    p_picture <= wdata_copy[0];
                    alt_scan <= wdata_copy[1];
                    q_scale_type <= wdata_copy[2];
                    intra_vlc <= wdata_copy[3];
                    f_code_h <= wdata_copy[7:4];
                    f_code_v <= wdata_copy[11:8];
                end
                INDEX_PIC_SIZE: begin
                    width_mb <= wdata_copy[6:0];
                    height_mb <= wdata_copy[14:8];
                end
                INDEX_STRIPE: begin
                    first_row <= wdata_copy[6:0];
                    row_count <= wdata_copy[14:8];
                end
                INDEX_RC_TARGET: begin
                    rc_target <= wdata_copy[15:0];
                end
                INDEX_RC_R_INV: begin
                    r_inv <= wdata_copy[15:0];
                end
                INDEX_RC_AVG_ACT: begin
                    avg_act <= wdata_copy[15:0];
                end
                INDEX_RC_FIXED: begin
                    fixed_enable <= wdata_copy[5];
                    fixed_code <= wdata_copy[4:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Start a picture and take its working settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pic_start <= 1'b0;
            rc_full_i_load <= 1'b0;
            rc_full_p_load <= 1'b0;
        end else begin
            pic_start <= start;
            rc_full_i_load <= register_write & (index == INDEX_RC_FULL_I);
            rc_full_p_load <= register_write & (index == INDEX_RC_FULL_P);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_p_picture <= 1'b0;
            cfg_alt_scan <= 1'b0;
            cfg_q_scale_type <= 1'b0;
            cfg_intra_vlc <= 1'b0;
            cfg_f_code_h <= 4'd1;
            cfg_f_code_v <= 4'd1;
            cfg_width_mb <= 7'd120;
            cfg_height_mb <= 7'd68;
            cfg_first_row <= 7'd0;
            cfg_row_count <= 7'd1;
            cfg_rc_target <= 16'd0;
            cfg_r_inv <= 16'd0;
            cfg_avg_act <= 16'd0;
            cfg_fixed_enable <= 1'b0;
            cfg_fixed_code <= 5'd0;
        end else if (start) begin
            cfg_p_picture <= p_picture;
            cfg_alt_scan <= alt_scan;
            cfg_q_scale_type <= q_scale_type;
            cfg_intra_vlc <= intra_vlc;
            cfg_f_code_h <= f_code_h;
            cfg_f_code_v <= f_code_v;
            cfg_width_mb <= width_mb;
            cfg_height_mb <= height_mb;
            cfg_first_row <= first_row;
            cfg_row_count <= row_count;
            cfg_rc_target <= rc_target;
            cfg_r_inv <= r_inv;
            cfg_avg_act <= avg_act;
            cfg_fixed_enable <= fixed_enable;
            cfg_fixed_code <= (fixed_code == 5'd0) ? 5'd1 : fixed_code;
        end
    end

    // Turn events into toggles for the APB side
    // A toggle is sent only once the APB side has seen the last one. An event that
    // meets an unseen toggle waits, so events merge instead of restoring the level.
    wire [1:0] events = {vec_err, pic_done} | event_pending;
    wire [1:0] seen_all = ~({vector_toggle, done_toggle} ^ seen_synced);
    wire [1:0] send = events & seen_all;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_toggle <= 1'b0;
            vector_toggle <= 1'b0;
            event_pending <= 2'b00;
        end else begin
            done_toggle <= done_toggle ^ send[0];
            vector_toggle <= vector_toggle ^ send[1];
            event_pending <= events & ~seen_all;
        end
    end

endmodule
