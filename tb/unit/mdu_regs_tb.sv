// Register file and test control testbench
`timescale 1ns/1ps

module mdu_regs_tb;

    parameter LANES = 4;

    localparam int TIMEOUT_CYCLES = 2000;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_PIC_CONFIG = 12'h00C;
    localparam logic [11:0] ADDR_PIC_SIZE = 12'h010;
    localparam logic [11:0] ADDR_STRIPE = 12'h014;
    localparam logic [11:0] ADDR_RC_TARGET = 12'h018;
    localparam logic [11:0] ADDR_RC_R_INV = 12'h01C;
    localparam logic [11:0] ADDR_RC_AVG_ACT = 12'h020;
    localparam logic [11:0] ADDR_RC_FULL_I = 12'h024;
    localparam logic [11:0] ADDR_RC_FULL_P = 12'h028;
    localparam logic [11:0] ADDR_FRAME_COST = 12'h02C;
    localparam logic [11:0] ADDR_FIELD_COST = 12'h030;
    localparam logic [11:0] ADDR_ACT_SUM = 12'h034;
    localparam logic [11:0] ADDR_MB_COUNT = 12'h038;
    localparam logic [11:0] ADDR_RC_FIXED = 12'h03C;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h040;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h044;
    localparam logic [11:0] ADDR_QTABLE = 12'h400;
    localparam logic [31:0] ID_VALUE = 32'h4D44_5503;

    // Clocks
    real clk_half_ns = 13.333 / 2.0;
    real pclk_half_ns = 10.0;
    real pclk_phase_ns = 0.0;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic pclk_hold = 1'b0;

    // Ports
    logic        rst_n;
    logic        presetn;
    logic        test_mode;
    logic        scan_en;
    wire         core_rst_n;
    wire         apb_rst_n;
    wire         scan_enable;

    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;

    wire         pic_start;
    wire         cfg_p_picture;
    wire         cfg_alt_scan;
    wire         cfg_q_scale_type;
    wire         cfg_intra_vlc;
    wire  [3:0]  cfg_f_code_h;
    wire  [3:0]  cfg_f_code_v;
    wire  [6:0]  cfg_width_mb;
    wire  [6:0]  cfg_height_mb;
    wire  [6:0]  cfg_first_row;
    wire  [6:0]  cfg_row_count;
    wire  [15:0] cfg_rc_target;
    wire  [15:0] cfg_r_inv;
    wire  [15:0] cfg_avg_act;
    wire         cfg_fixed_enable;
    wire  [4:0]  cfg_fixed_code;
    wire         rc_full_i_load;
    wire         rc_full_p_load;
    wire  [23:0] rc_full_wdata;
    logic [23:0] rc_full_i;
    logic [23:0] rc_full_p;
    logic        busy;
    logic        pic_done;
    logic        vec_err;
    logic [31:0] frame_cost;
    logic [31:0] field_cost;
    logic [31:0] act_sum;
    logic [15:0] mb_count;
    wire         qt_req;
    wire         qt_write;
    wire  [6:0]  qt_addr;
    wire  [31:0] qt_wdata;
    logic        qt_ack;
    logic [31:0] qt_rdata;

    int errors = 0;
    int notes_cut_table_writes = 0;

    mdu_test #(
        .LANES (LANES)
    ) u_test (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .core_rst_n  (core_rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_enable (scan_enable)
    );

    mdu_regs #(
        .LANES (LANES)
    ) u_regs (
        .pclk             (pclk),
        .apb_rst_n        (apb_rst_n),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .irq              (irq),
        .clk              (clk),
        .rst_n            (core_rst_n),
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

    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR: %s", $time, message);
    endtask

    // Start the clocks
    initial begin
        real period;
        if ($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
        end
        if ($value$plusargs("pclk_ns=%f", period)) begin
            pclk_half_ns = period / 2.0;
        end
        if ($value$plusargs("clk_ns=%f", period)) begin
            clk_half_ns = period / 2.0;
        end
        fork
            forever begin
                #(clk_half_ns);
                clk = ~clk;
            end
            begin
                #(pclk_phase_ns);
                forever begin
                    #(pclk_half_ns);
                    if (!pclk && pclk_hold) begin
                        wait (!pclk_hold);
                    end
                    pclk = ~pclk;
                end
            end
        join_none
    end

    // Toggle the shared scan-enable pin in functional mode
    logic scan_pin_noise = 1'b1;

    always @(negedge clk) begin
        if (scan_pin_noise) begin
            scan_en <= 1'($urandom_range(0, 1));
        end
    end

    always @(posedge clk) begin
        if (!test_mode && scan_enable !== 1'b0) begin
            fail("scan_enable high in functional mode");
        end
    end

    // Sequencer stand-in
    logic finish_request = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            pic_done <= 1'b0;
        end else begin
            pic_done <= 1'b0;
            if (pic_start) begin
                busy <= 1'b1;
            end else if (busy && finish_request) begin
                busy <= 1'b0;
                pic_done <= 1'b1;
            end
        end
    end

    // Rate-control stand-in and fullness load log
    typedef struct {
        realtime when;
        int      target;
        logic [6:0]  addr;
        logic [31:0] data;
    } write_record_t;

    write_record_t write_log[$];

    localparam int TARGET_FULL_I = 0;
    localparam int TARGET_FULL_P = 1;
    localparam int TARGET_TABLE = 2;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rc_full_i <= 24'd0;
            rc_full_p <= 24'd0;
        end else begin
            if (rc_full_i_load) begin
                rc_full_i <= rc_full_wdata;
                write_log.push_back('{$realtime, TARGET_FULL_I, 7'd0, {8'd0, rc_full_wdata}});
            end
            if (rc_full_p_load) begin
                rc_full_p <= rc_full_wdata;
                write_log.push_back('{$realtime, TARGET_FULL_P, 7'd0, {8'd0, rc_full_wdata}});
            end
        end
    end

    // Quantizer table responder
    logic [31:0] table_memory [0:127];
    int          table_latency_min = 1;
    int          table_latency_max = 6;
    int          table_count = 0;
    logic        table_active;
    int          table_wait;
    logic        table_write;
    logic [6:0]  table_addr;
    logic [31:0] table_data;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            qt_ack <= 1'b0;
            qt_rdata <= 32'd0;
            table_active <= 1'b0;
            table_wait <= 0;
        end else begin
            qt_ack <= 1'b0;
            if (table_active) begin
                if (qt_req !== 1'b1 || qt_write !== table_write || qt_addr !== table_addr || (table_write && qt_wdata !== table_data)) begin
                    fail("table request changed before its acknowledge");
                end
                if (table_wait == 0) begin
                    table_active <= 1'b0;
                    qt_ack <= 1'b1;
                    table_count++;
                    if (table_write) begin
                        table_memory[table_addr] <= table_data;
                        write_log.push_back('{$realtime, TARGET_TABLE, table_addr, table_data});
                    end else begin
                        qt_rdata <= table_memory[table_addr];
                    end
                end else begin
                    table_wait <= table_wait - 1;
                end
            end else if (qt_ack) begin
                if (qt_req !== 1'b1) begin
                    fail("qt_req fell before its acknowledge cycle ended");
                end
            end else if (qt_req) begin
                if (busy) begin
                    fail("table access issued while busy");
                end
                table_active <= 1'b1;
                table_wait <= $urandom_range(table_latency_min, table_latency_max) - 1;
                table_write <= qt_write;
                table_addr <= qt_addr;
                table_data <= qt_wdata;
            end
        end
    end

    // Check that a table request ends with its acknowledge
    logic qt_ack_seen;

    always @(posedge clk) begin
        qt_ack_seen <= qt_ack;
        if (core_rst_n && qt_ack_seen && qt_req) begin
            fail("qt_req still high the cycle after qt_ack");
        end
    end

    // Check the working settings against START
    typedef struct packed {
        logic        p_picture;
        logic        alt_scan;
        logic        q_scale_type;
        logic        intra_vlc;
        logic [3:0]  f_code_h;
        logic [3:0]  f_code_v;
        logic [6:0]  width_mb;
        logic [6:0]  height_mb;
        logic [6:0]  first_row;
        logic [6:0]  row_count;
        logic [15:0] rc_target;
        logic [15:0] r_inv;
        logic [15:0] avg_act;
        logic        fixed_enable;
        logic [4:0]  fixed_code;
    } settings_t;

    wire settings_t cfg_now = {cfg_p_picture, cfg_alt_scan, cfg_q_scale_type, cfg_intra_vlc,
                               cfg_f_code_h, cfg_f_code_v, cfg_width_mb, cfg_height_mb,
                               cfg_first_row, cfg_row_count, cfg_rc_target, cfg_r_inv, cfg_avg_act,
                               cfg_fixed_enable, cfg_fixed_code};

    settings_t cfg_before;
    settings_t settings_expected;
    int        start_count = 0;
    logic      core_reset_since = 1'b1;

    always @(negedge core_rst_n) begin
        core_reset_since = 1'b1;
    end

    always @(posedge clk) begin
        if (core_rst_n) begin
            if (pic_start) begin
                start_count++;
                if (cfg_now !== settings_expected) begin
                    fail($sformatf("working settings %h at pic_start, expected %h", cfg_now, settings_expected));
                end
            end
            if (!core_reset_since && cfg_now !== cfg_before && !pic_start) begin
                fail("working settings changed without pic_start");
            end
            core_reset_since = 1'b0;
        end
        cfg_before <= cfg_now;
    end

    // Check the interrupt output against its registers
    always @(negedge pclk) begin
        if (apb_rst_n && irq !== |(u_regs.u_apb.irq_status & u_regs.u_apb.irq_enable)) begin
            fail("irq differs from IRQ_STATUS & IRQ_ENABLE");
        end
    end

    // APB master
    logic apb_reset_seen = 1'b0;
    realtime completion_time;

    always @(negedge presetn) begin
        apb_reset_seen = 1'b1;
    end

    task automatic bus_idle();
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // Run one transfer, its setup phase on the next rising edge
    task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error, output int waits,
                                output bit aborted);
        aborted = 1'b0;
        waits = 0;
        rdata = 32'd0;
        error = 1'b0;
        if (pclk) begin
            @(negedge pclk);
        end
        apb_reset_seen = 1'b0;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = write ? wdata : $urandom;
        @(negedge pclk);
        if (apb_reset_seen) begin
            aborted = 1'b1;
            bus_idle();
            return;
        end
        penable = 1'b1;
        while (pready !== 1'b1) begin
            waits++;
            if (waits > TIMEOUT_CYCLES) begin
                fail($sformatf("transfer to %h timed out", addr));
                bus_idle();
                return;
            end
            @(negedge pclk);
            if (apb_reset_seen) begin
                aborted = 1'b1;
                bus_idle();
                return;
            end
        end
        rdata = prdata;
        error = pslverr;
        completion_time = $realtime;
        @(negedge pclk);
        if (pready !== 1'b0) begin
            fail("pready high for more than one cycle");
        end
        bus_idle();
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        bit          aborted;
        apb_transfer(1'b1, addr, data, rdata, error, waits, aborted);
        if (error !== expect_error) begin
            fail($sformatf("write %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
        end
        check_wait_states(addr, waits);
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic expect_error);
        logic error;
        int   waits;
        bit   aborted;
        apb_transfer(1'b0, addr, 32'd0, data, error, waits, aborted);
        if (error !== expect_error) begin
            fail($sformatf("read of %h: pslverr %b, expected %b", addr, error, expect_error));
        end
        check_wait_states(addr, waits);
    endtask

    task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        apb_read(addr, data, 1'b0);
        if (data !== expected) begin
            fail($sformatf("read of %h gave %h, expected %h", addr, data, expected));
        end
    endtask

    // Answers made by the APB side itself carry no wait state
    function automatic bit answered_locally(input logic [11:0] addr);
        bit register_space;
        register_space = (addr[1:0] == 2'b00) && ((addr <= ADDR_RC_FIXED) || (addr >= 12'h400 && addr <= 12'h5FC));
        return !register_space;
    endfunction

    int core_waits_least = TIMEOUT_CYCLES;
    int core_waits_most = 0;

    task automatic check_wait_states(input logic [11:0] addr, input int waits);
        if (!answered_locally(addr)) begin
            core_waits_least = (waits < core_waits_least) ? waits : core_waits_least;
            core_waits_most = (waits > core_waits_most) ? waits : core_waits_most;
        end
        if (answered_locally(addr) && waits != 0) begin
            fail($sformatf("access to %h took %0d wait states, expected none", addr, waits));
        end
        if (!answered_locally(addr) && waits == 0) begin
            fail($sformatf("core access to %h completed with no wait state", addr));
        end
    endtask

    // Register model
    logic [31:0] model_pic_config;
    logic [31:0] model_pic_size;
    logic [31:0] model_stripe;
    logic [31:0] model_rc_target;
    logic [31:0] model_r_inv;
    logic [31:0] model_avg_act;
    logic [31:0] model_rc_fixed;
    logic [1:0]  model_irq_status;
    logic [1:0]  model_irq_enable;

    task automatic model_core_reset();
        model_pic_config = 32'h0000_0110;
        model_pic_size = 32'h0000_4478;
        model_stripe = 32'h0000_0100;
        model_rc_target = 32'd0;
        model_r_inv = 32'd0;
        model_avg_act = 32'd0;
        model_rc_fixed = 32'd0;
    endtask

    task automatic model_apb_reset();
        model_irq_status = 2'b00;
        model_irq_enable = 2'b00;
    endtask

    function automatic settings_t model_settings();
        settings_t settings;
        settings.p_picture = model_pic_config[0];
        settings.alt_scan = model_pic_config[1];
        settings.q_scale_type = model_pic_config[2];
        settings.intra_vlc = model_pic_config[3];
        settings.f_code_h = model_pic_config[7:4];
        settings.f_code_v = model_pic_config[11:8];
        settings.width_mb = model_pic_size[6:0];
        settings.height_mb = model_pic_size[14:8];
        settings.first_row = model_stripe[6:0];
        settings.row_count = model_stripe[14:8];
        settings.rc_target = model_rc_target[15:0];
        settings.r_inv = model_r_inv[15:0];
        settings.avg_act = model_avg_act[15:0];
        settings.fixed_enable = model_rc_fixed[5];
        settings.fixed_code = (model_rc_fixed[4:0] == 5'd0) ? 5'd1 : model_rc_fixed[4:0];
        return settings;
    endfunction

    function automatic logic [31:0] sign_extend(input logic [23:0] value);
        return {{8{value[23]}}, value};
    endfunction

    function automatic logic [31:0] model_read(input logic [11:0] addr);
        case (addr)
            ADDR_ID:         return ID_VALUE;
            ADDR_CONTROL:    return 32'd0;
            ADDR_STATUS:     return {24'd0, 4'(LANES), 3'd0, busy};
            ADDR_PIC_CONFIG: return model_pic_config;
            ADDR_PIC_SIZE:   return model_pic_size;
            ADDR_STRIPE:     return model_stripe;
            ADDR_RC_TARGET:  return model_rc_target;
            ADDR_RC_R_INV:   return model_r_inv;
            ADDR_RC_AVG_ACT: return model_avg_act;
            ADDR_RC_FULL_I:  return sign_extend(rc_full_i);
            ADDR_RC_FULL_P:  return sign_extend(rc_full_p);
            ADDR_FRAME_COST: return frame_cost;
            ADDR_FIELD_COST: return field_cost;
            ADDR_ACT_SUM:    return act_sum;
            ADDR_MB_COUNT:   return {16'd0, mb_count};
            ADDR_RC_FIXED:   return model_rc_fixed;
            ADDR_IRQ_STATUS: return {30'd0, model_irq_status};
            ADDR_IRQ_ENABLE: return {30'd0, model_irq_enable};
            default:         return 32'd0;
        endcase
    endfunction

    function automatic bit sizes_bad();
        logic [6:0] width;
        logic [6:0] height;
        logic [6:0] first;
        logic [6:0] count;
        width = model_pic_size[6:0];
        height = model_pic_size[14:8];
        first = model_stripe[6:0];
        count = model_stripe[14:8];
        return width == 0 || height == 0 || count == 0 || width > 120 || height > 68
            || (8'(first) + 8'(count)) > 8'(height);
    endfunction

    function automatic bit f_code_bad(input logic [31:0] data);
        return data[7:4] == 0 || data[7:4] > 9 || data[11:8] == 0 || data[11:8] > 9;
    endfunction

    // Write through the model: the model decides the response and the new state
    task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
        logic expect_error;
        int   starts;
        int   loads;
        starts = start_count;
        loads = write_log.size();
        expect_error = 1'b0;
        case (addr)
            ADDR_ID, ADDR_STATUS, ADDR_FRAME_COST, ADDR_FIELD_COST, ADDR_ACT_SUM, ADDR_MB_COUNT:
                expect_error = 1'b1;
            ADDR_CONTROL:
                expect_error = data[0] && (busy || sizes_bad());
            ADDR_PIC_CONFIG:
                expect_error = f_code_bad(data);
            ADDR_RC_FULL_I, ADDR_RC_FULL_P:
                expect_error = busy;
            ADDR_PIC_SIZE, ADDR_STRIPE, ADDR_RC_TARGET, ADDR_RC_R_INV, ADDR_RC_AVG_ACT, ADDR_RC_FIXED, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE:
                expect_error = 1'b0;
            default:
                expect_error = (addr[1:0] != 0) || !(addr >= 12'h400 && addr <= 12'h5FC) || busy;
        endcase
        if (addr == ADDR_CONTROL && data[0] && !expect_error) begin
            settings_expected = model_settings();
        end
        apb_write(addr, data, expect_error);
        if (!expect_error) begin
            case (addr)
                ADDR_PIC_CONFIG: model_pic_config = data & 32'h0000_0FFF;
                ADDR_PIC_SIZE:   model_pic_size = data & 32'h0000_7F7F;
                ADDR_STRIPE:     model_stripe = data & 32'h0000_7F7F;
                ADDR_RC_TARGET:  model_rc_target = data & 32'h0000_FFFF;
                ADDR_RC_R_INV:   model_r_inv = data & 32'h0000_FFFF;
                ADDR_RC_AVG_ACT: model_avg_act = data & 32'h0000_FFFF;
                ADDR_RC_FIXED:   model_rc_fixed = data & 32'h0000_003F;
                ADDR_IRQ_STATUS: model_irq_status = model_irq_status & ~data[1:0];
                ADDR_IRQ_ENABLE: model_irq_enable = data[1:0];
                default: begin
                end
            endcase
        end
        // Check the side effects
        repeat (3) @(posedge clk);
        @(negedge pclk);
        if (addr == ADDR_CONTROL && data[0] && !expect_error) begin
            if (start_count != starts + 1) begin
                fail($sformatf("START gave %0d pic_start pulses", start_count - starts));
            end
        end else if (start_count != starts) begin
            fail($sformatf("write %h to %h gave a pic_start pulse", data, addr));
        end
        if ((addr == ADDR_RC_FULL_I || addr == ADDR_RC_FULL_P || addr >= ADDR_QTABLE) && !expect_error && addr[1:0] == 0) begin
            if (write_log.size() != loads + 1) begin
                fail($sformatf("write %h to %h performed %0d times", data, addr, write_log.size() - loads));
            end else if (write_log[$].data !== (addr >= ADDR_QTABLE ? data : {8'd0, data[23:0]})) begin
                fail($sformatf("write to %h carried %h", addr, write_log[$].data));
            end
        end else if (write_log.size() != loads) begin
            fail($sformatf("write %h to %h gave a load or table write", data, addr));
        end
    endtask

    task automatic model_check(input logic [11:0] addr);
        apb_check(addr, model_read(addr));
    endtask

    task automatic check_all_registers();
        model_check(ADDR_ID);
        model_check(ADDR_CONTROL);
        model_check(ADDR_STATUS);
        model_check(ADDR_PIC_CONFIG);
        model_check(ADDR_PIC_SIZE);
        model_check(ADDR_STRIPE);
        model_check(ADDR_RC_TARGET);
        model_check(ADDR_RC_R_INV);
        model_check(ADDR_RC_AVG_ACT);
        model_check(ADDR_RC_FULL_I);
        model_check(ADDR_RC_FULL_P);
        model_check(ADDR_FRAME_COST);
        model_check(ADDR_FIELD_COST);
        model_check(ADDR_ACT_SUM);
        model_check(ADDR_MB_COUNT);
        model_check(ADDR_RC_FIXED);
        model_check(ADDR_IRQ_STATUS);
        model_check(ADDR_IRQ_ENABLE);
    endtask

    // Neighbour events
    task automatic pulse_vec_err();
        @(negedge clk);
        vec_err = 1'b1;
        @(negedge clk);
        vec_err = 1'b0;
    endtask

    task automatic finish_picture();
        @(negedge clk);
        finish_request = 1'b1;
        @(negedge clk);
        finish_request = 1'b0;
        @(negedge clk);
    endtask

    task automatic settle();
        repeat (8) @(negedge pclk);
    endtask

    // Reset values
    task automatic test_reset_values();
        settings_t reset_settings;
        $display("[regs] reset values");

        // Take the working fixed code as it is, because only START gives it a value
        reset_settings = model_settings();
        reset_settings.fixed_code = cfg_fixed_code;
        if (cfg_now !== reset_settings) begin
            fail("working settings differ from the reset values");
        end
        if (irq !== 1'b0 || pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0) begin
            fail("APB outputs not at their reset values");
        end
        if (pic_start !== 1'b0 || qt_req !== 1'b0 || rc_full_i_load !== 1'b0 || rc_full_p_load !== 1'b0) begin
            fail("core outputs not at their reset values");
        end
        check_all_registers();
    endtask

    // Every read-write register
    task automatic test_read_write();
        logic [31:0] data;
        $display("[regs] read-write registers");
        for (int trial = 0; trial < 12; trial++) begin
            data = $urandom;
            data[7:4] = 4'($urandom_range(1, 9));
            data[11:8] = 4'($urandom_range(1, 9));
            model_write(ADDR_PIC_CONFIG, data);
            model_write(ADDR_PIC_SIZE, $urandom);
            model_write(ADDR_STRIPE, $urandom);
            model_write(ADDR_RC_TARGET, $urandom);
            model_write(ADDR_RC_R_INV, $urandom);
            model_write(ADDR_RC_AVG_ACT, $urandom);
            model_write(ADDR_RC_FIXED, (trial < 2) ? 32'(trial) << 5 : $urandom);
            model_write(ADDR_IRQ_ENABLE, $urandom);
            check_all_registers();
        end
        model_write(ADDR_CONTROL, 32'hFFFF_FFFE);
        model_check(ADDR_CONTROL);
    endtask

    // Decode errors, read-only writes and refused settings
    task automatic test_errors();
        logic [31:0] data;
        logic [11:0] unmapped [$] = '{12'h048, 12'h04C, 12'h080, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hC00, 12'hFFC, 12'h440 + 12'h800};
        logic [11:0] mapped [$] = '{ADDR_ID, ADDR_PIC_CONFIG, ADDR_RC_FULL_I, ADDR_MB_COUNT, ADDR_RC_FIXED, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, 12'h400, 12'h5FC};
        $display("[regs] error responses");
        model_write(ADDR_IRQ_ENABLE, 32'h3);
        foreach (unmapped[i]) begin
            apb_write(unmapped[i], $urandom, 1'b1);
            apb_read(unmapped[i], data, 1'b1);
        end
        foreach (mapped[i]) begin
            for (int offset = 1; offset < 4; offset++) begin
                apb_write(mapped[i] + 12'(offset), 32'hFFFF_FFFF, 1'b1);
                apb_read(mapped[i] + 12'(offset), data, 1'b1);
            end
        end
        model_write(ADDR_ID, $urandom);
        model_write(ADDR_STATUS, $urandom);
        model_write(ADDR_FRAME_COST, $urandom);
        model_write(ADDR_FIELD_COST, $urandom);
        model_write(ADDR_ACT_SUM, $urandom);
        model_write(ADDR_MB_COUNT, $urandom);
        for (int f_code = 0; f_code < 16; f_code++) begin
            model_write(ADDR_PIC_CONFIG, 32'h0000_0500 | (32'(f_code) << 4) | 32'h5);
            model_write(ADDR_PIC_CONFIG, 32'h0000_0030 | (32'(f_code) << 8) | 32'hA);
        end
        check_all_registers();
    endtask

    // Picture start, settings during a picture and refusals while busy
    task automatic start_picture(input logic [31:0] size, input logic [31:0] stripe);
        model_write(ADDR_PIC_SIZE, size);
        model_write(ADDR_STRIPE, stripe);
        model_write(ADDR_CONTROL, 32'h1);
    endtask

    task automatic test_start();
        logic [31:0] data;
        int          starts;
        $display("[regs] picture start");
        model_write(ADDR_PIC_CONFIG, 32'h0000_0937);
        model_write(ADDR_RC_TARGET, 32'h0000_1234);
        model_write(ADDR_RC_R_INV, 32'h0000_ABCD);
        model_write(ADDR_RC_AVG_ACT, 32'h0000_0321);
        model_write(ADDR_RC_FIXED, 32'h0000_0020);
        model_write(ADDR_RC_FULL_I, 32'h00F0_0001);
        model_write(ADDR_RC_FULL_P, 32'h0070_0002);
        model_write(ADDR_IRQ_ENABLE, 32'h1);
        start_picture(32'h0000_4478, 32'h0000_1610);
        if (!busy) begin
            fail("busy stand-in did not follow pic_start");
        end
        model_check(ADDR_STATUS);

        $display("[regs] refusals while busy");
        model_write(ADDR_CONTROL, 32'h1);
        model_write(ADDR_RC_FULL_I, 32'h0012_3456);
        model_write(ADDR_RC_FULL_P, 32'h0012_3456);
        model_write(ADDR_QTABLE + 12'h010, 32'h5555_AAAA);
        apb_read(ADDR_QTABLE + 12'h020, data, 1'b1);
        if (table_active || qt_req) begin
            fail("table access started while busy");
        end

        $display("[regs] settings written during a picture");
        model_write(ADDR_PIC_CONFIG, 32'h0000_0241);
        model_write(ADDR_PIC_SIZE, 32'h0000_2010);
        model_write(ADDR_STRIPE, 32'h0000_0805);
        model_write(ADDR_RC_TARGET, 32'h0000_4321);
        model_write(ADDR_RC_FIXED, 32'h0000_0037);
        check_all_registers();

        $display("[regs] picture done");
        settle();
        if (irq !== 1'b0) begin
            fail("irq high before picture done");
        end
        finish_picture();
        settle();
        model_irq_status[0] = 1'b1;
        if (irq !== 1'b1) begin
            fail("irq low after picture done with its enable set");
        end
        model_check(ADDR_IRQ_STATUS);
        model_write(ADDR_IRQ_STATUS, 32'h1);
        model_check(ADDR_IRQ_STATUS);
        if (irq !== 1'b0) begin
            fail("irq high after clearing IRQ_STATUS");
        end

        $display("[regs] next picture takes the later settings");
        starts = start_count;
        model_write(ADDR_CONTROL, 32'h1);
        finish_picture();
        settle();
        model_irq_status[0] = 1'b1;
        model_write(ADDR_IRQ_STATUS, 32'h1);
        if (start_count != starts + 1) begin
            fail("second picture did not start");
        end
    endtask

    task automatic test_start_sizes();
        logic [31:0] sizes [$] = '{32'h0000_4400, 32'h0000_0078, 32'h0000_4479, 32'h0000_4578, 32'h0000_7F7F};
        $display("[regs] START with bad sizes");
        model_write(ADDR_STRIPE, 32'h0000_0100);
        foreach (sizes[i]) begin
            model_write(ADDR_PIC_SIZE, sizes[i]);
            model_write(ADDR_CONTROL, 32'h1);
        end
        model_write(ADDR_PIC_SIZE, 32'h0000_0A10);
        model_write(ADDR_STRIPE, 32'h0000_0000);
        model_write(ADDR_CONTROL, 32'h1);
        model_write(ADDR_STRIPE, 32'h0000_0605);
        model_write(ADDR_CONTROL, 32'h1);
        model_write(ADDR_STRIPE, 32'h0000_0505);
        model_write(ADDR_CONTROL, 32'h1);
        finish_picture();
        model_write(ADDR_PIC_SIZE, 32'h0000_4478);
        model_write(ADDR_STRIPE, 32'h0000_4400);
        model_write(ADDR_CONTROL, 32'h1);
        finish_picture();
        model_write(ADDR_PIC_SIZE, 32'h0000_0101);
        model_write(ADDR_STRIPE, 32'h0000_0100);
        model_write(ADDR_CONTROL, 32'h1);
        finish_picture();
        model_write(ADDR_STRIPE, 32'h0000_0101);
        model_write(ADDR_CONTROL, 32'h1);
        settle();
        model_irq_status[0] = 1'b1;
        model_write(ADDR_IRQ_STATUS, 32'h1);
    endtask

    // Fullness, status inputs and the sign extension
    task automatic test_status_inputs();
        $display("[regs] fullness and status inputs");
        model_write(ADDR_RC_FULL_I, 32'hFF80_0000);
        model_check(ADDR_RC_FULL_I);
        model_write(ADDR_RC_FULL_P, 32'h007F_FFFF);
        model_check(ADDR_RC_FULL_P);
        model_write(ADDR_RC_FULL_P, 32'h1234_8765);
        model_check(ADDR_RC_FULL_P);
        model_write(ADDR_RC_FULL_P, 32'h0080_0001);
        model_check(ADDR_RC_FULL_P);
        for (int trial = 0; trial < 8; trial++) begin
            @(negedge clk);
            frame_cost = $urandom;
            field_cost = $urandom;
            act_sum = $urandom;
            mb_count = 16'($urandom);
            @(negedge clk);
            model_check(ADDR_FRAME_COST);
            model_check(ADDR_FIELD_COST);
            model_check(ADDR_ACT_SUM);
            model_check(ADDR_MB_COUNT);
            model_write(ADDR_RC_FULL_I, $urandom);
            model_check(ADDR_RC_FULL_I);
            model_write(ADDR_RC_FULL_P, $urandom);
            model_check(ADDR_RC_FULL_P);
        end
    endtask

    // Quantizer table through the responder
    task automatic test_table();
        logic [31:0] words [0:127];
        $display("[regs] quantizer table");
        table_latency_min = 1;
        table_latency_max = 8;
        for (int word = 0; word < 128; word++) begin
            words[word] = $urandom;
            model_write(ADDR_QTABLE + 12'(4 * word), words[word]);
        end
        for (int word = 0; word < 128; word++) begin
            apb_check(ADDR_QTABLE + 12'(4 * word), words[word]);
        end
    endtask

    // Interrupt events, enables and a set that meets a clear
    int pclk_cycle = 0;
    int last_set_cycle = -1;
    int last_clear_cycle = -1;
    int coincidences = 0;

    always @(posedge pclk) begin
        pclk_cycle <= pclk_cycle + 1;
        if (apb_rst_n) begin
            if (u_regs.u_apb.event_set[1]) begin
                last_set_cycle <= pclk_cycle;
            end
            if (u_regs.u_apb.status_clear[1]) begin
                last_clear_cycle <= pclk_cycle;
            end
            if (u_regs.u_apb.event_set[1] && u_regs.u_apb.status_clear[1]) begin
                coincidences <= coincidences + 1;
            end
        end
    end

    task automatic test_interrupts();
        logic [31:0] data;
        real         longest_half_ns;
        $display("[regs] interrupts");
        model_write(ADDR_IRQ_ENABLE, 32'h0);
        model_write(ADDR_PIC_SIZE, 32'h0000_4478);
        model_write(ADDR_STRIPE, 32'h0000_0100);
        model_write(ADDR_CONTROL, 32'h1);
        fork
            finish_picture();
            begin
                @(negedge clk);
                @(negedge clk);
                vec_err = 1'b1;
                @(negedge clk);
                vec_err = 1'b0;
            end
        join
        settle();
        model_irq_status = 2'b11;
        model_check(ADDR_IRQ_STATUS);
        if (irq !== 1'b0) begin
            fail("irq high with no enable");
        end
        model_write(ADDR_IRQ_ENABLE, 32'h2);
        if (irq !== 1'b1) begin
            fail("irq low with vector error enabled");
        end
        model_write(ADDR_IRQ_STATUS, 32'h2);
        if (irq !== 1'b0) begin
            fail("irq high after the vector error was cleared");
        end
        model_write(ADDR_IRQ_STATUS, 32'h1);
        model_check(ADDR_IRQ_STATUS);

        $display("[regs] set meets clear");
        // Draw both delays, because either clock alone can step over the shared cycle
        longest_half_ns = (clk_half_ns > pclk_half_ns) ? clk_half_ns : pclk_half_ns;
        for (int trial = 0; trial < 80; trial++) begin
            realtime event_delay_ns;
            realtime clear_delay_ns;
            pulse_vec_err();
            settle();
            event_delay_ns = 6.0 * longest_half_ns * real'($urandom_range(0, 1000)) / 1000.0;
            clear_delay_ns = 20.0 + 4.0 * longest_half_ns * real'($urandom_range(0, 1000)) / 1000.0;
            fork
                begin
                    #(event_delay_ns);
                    pulse_vec_err();
                end
                begin
                    #(clear_delay_ns);
                    model_write(ADDR_IRQ_STATUS, 32'h2);
                end
            join
            settle();
            apb_read(ADDR_IRQ_STATUS, data, 1'b0);
            if ($test$plusargs("trace_coincidence")) begin
                $display("[regs] trial %0d: set %0d clear %0d", trial, last_set_cycle, last_clear_cycle);
            end
            if (data[1] !== (last_set_cycle >= last_clear_cycle)) begin
                fail($sformatf("IRQ_STATUS bit 1 is %b with the set in cycle %0d and the clear in %0d",
                               data[1], last_set_cycle, last_clear_cycle));
            end
            if (data[1]) begin
                apb_write(ADDR_IRQ_STATUS, 32'h2, 1'b0);
            end
        end
        model_irq_status = 2'b00;
        if (coincidences == 0) begin
            fail("no set met a clear in the same cycle");
        end
        $display("[regs] set met clear in the same cycle %0d times", coincidences);
        model_check(ADDR_IRQ_STATUS);
        model_write(ADDR_IRQ_ENABLE, 32'h3);
    endtask

    // Stop pclk low after its next falling edge; the next rising edge comes as the hold is released
    task automatic stop_pclk();
        pclk_hold = 1'b1;
        wait (pclk === 1'b0);
        #(pclk_half_ns + 0.1);
    endtask

    // Wait long enough for an event and one that waits behind it to set their bits
    task automatic settle_events();
        repeat (12) @(negedge pclk);
        repeat (8) @(negedge clk);
        repeat (4) @(negedge pclk);
    endtask

    // Clear both status bits and check that they stay clear
    task automatic clear_events(input string when);
        model_write(ADDR_IRQ_STATUS, 32'h3);
        settle_events();
        model_check(ADDR_IRQ_STATUS);
        if (model_irq_status != 2'b00) begin
            fail($sformatf("IRQ_STATUS set again after clearing %s", when));
        end
    endtask

    // One picture-done event through the sequencer stand-in
    task automatic one_picture();
        start_picture(32'h0000_0101, 32'h0000_0100);
        finish_picture();
    endtask

    // Bring a kind's core level to a known value, since a reset that changes it must still set no bit
    task automatic set_levels(input logic done_level, input logic vector_level);
        if (u_regs.done_toggle !== done_level) begin
            one_picture();
        end
        if (u_regs.vector_toggle !== vector_level) begin
            pulse_vec_err();
        end
        settle_events();
        model_irq_status = 2'b00;
        model_write(ADDR_IRQ_STATUS, 32'h3);
        settle_events();
        if (u_regs.done_toggle !== done_level || u_regs.vector_toggle !== vector_level) begin
            fail("event levels not at the values set up");
        end
    endtask

    // Two events of one kind close together merge into the sticky bit, at any pclk period or phase
    task automatic test_event_merging();
        logic [31:0] data;
        logic        error;
        int          waits;
        bit          aborted;
        bit          rose;
        int          starts;
        $display("[regs] events close together");
        model_write(ADDR_IRQ_ENABLE, 32'h3);
        model_irq_status = 2'b00;
        clear_events("before the merging cases");

        // Second vector error 1 to 16 clk cycles after the first
        for (int gap = 1; gap <= 16; gap++) begin
            @(negedge clk);
            vec_err = 1'b1;
            @(negedge clk);
            vec_err = 1'b0;
            repeat (gap - 1) @(negedge clk);
            vec_err = 1'b1;
            @(negedge clk);
            vec_err = 1'b0;
            settle_events();
            apb_read(ADDR_IRQ_STATUS, data, 1'b0);
            if (data[1:0] !== 2'b10) begin
                fail($sformatf("two vector errors %0d clk cycles apart left IRQ_STATUS at %b", gap, data[1:0]));
            end
            model_irq_status = 2'b10;
            clear_events("two vector errors");
        end

        // Both vector errors while pclk is stopped
        $display("[regs] events while pclk is stopped");
        stop_pclk();
        pulse_vec_err();
        repeat (3) @(negedge clk);
        pulse_vec_err();
        repeat (10) @(negedge clk);
        pclk_hold = 1'b0;
        settle_events();
        model_irq_status = 2'b10;
        model_check(ADDR_IRQ_STATUS);
        clear_events("two vector errors with pclk stopped");

        // A clear that falls between the two sets leaves the second one standing
        $display("[regs] second event after a clear");
        stop_pclk();
        pulse_vec_err();
        repeat (3) @(negedge clk);
        pulse_vec_err();
        repeat (10) @(negedge clk);
        pclk_hold = 1'b0;
        rose = 1'b0;
        for (int edge_count = 0; edge_count < 20 && !rose; edge_count++) begin
            @(posedge pclk);
            #0.1;
            if (irq === 1'b1) begin
                rose = 1'b1;
                pclk_hold = 1'b1;
            end
        end
        if (!rose) begin
            fail("two vector errors with pclk stopped set no bit");
            pclk_hold = 1'b0;
        end else begin
            // The second event changes its level while pclk is held, so it is set two edges after the clear
            wait (pclk === 1'b0);
            repeat (10) @(negedge clk);
            fork
                model_write(ADDR_IRQ_STATUS, 32'h2);
                begin
                    #1;
                    pclk_hold = 1'b0;
                end
            join
        end
        settle_events();
        apb_read(ADDR_IRQ_STATUS, data, 1'b0);
        if (data[1:0] !== 2'b10) begin
            fail($sformatf("vector error that waited behind a cleared one left IRQ_STATUS at %b", data[1:0]));
        end
        model_irq_status = 2'b10;
        clear_events("the second vector error");

        // Picture done, then START taken and the next picture done, all while pclk is stopped
        $display("[regs] two pictures done while pclk is stopped");
        start_picture(32'h0000_0101, 32'h0000_0100);
        settings_expected = model_settings();
        starts = start_count;
        fork
            apb_transfer(1'b1, ADDR_CONTROL, 32'h1, data, error, waits, aborted);
            begin
                @(posedge u_regs.u_apb.access_req);
                pclk_hold = 1'b1;
                finish_picture();
                for (int cycle_count = 0; cycle_count < 40 && !busy; cycle_count++) begin
                    @(negedge clk);
                end
                if (!busy) begin
                    fail("START held across pclk's stop did not start the next picture");
                end
                finish_picture();
                repeat (10) @(negedge clk);
                pclk_hold = 1'b0;
            end
        join
        if (error) begin
            fail("START taken after the previous picture ended answered with pslverr");
        end
        if (start_count != starts + 1) begin
            fail($sformatf("START held across pclk's stop gave %0d pic_start pulses", start_count - starts));
        end
        settle_events();
        model_irq_status = 2'b01;
        model_check(ADDR_IRQ_STATUS);
        clear_events("two pictures done");
    endtask

    // A reset of either side alone, with an event in the crossing and one waiting behind it
    task automatic test_event_resets();
        logic [31:0] data;
        $display("[regs] core reset with events in the crossing");
        model_write(ADDR_IRQ_ENABLE, 32'h3);
        for (int trial = 0; trial < 4; trial++) begin
            set_levels(trial[0], trial[1]);
            stop_pclk();
            pulse_vec_err();
            repeat (3) @(negedge clk);
            pulse_vec_err();
            repeat (4) @(negedge clk);
            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            model_core_reset();
            repeat (10) @(negedge clk);
            pclk_hold = 1'b0;
            settle_events();
            model_check(ADDR_IRQ_STATUS);

            // The crossing still carries new events of both kinds
            one_picture();
            pulse_vec_err();
            settle_events();
            model_irq_status = 2'b11;
            model_check(ADDR_IRQ_STATUS);
            clear_events("events after a core reset");
        end

        $display("[regs] APB reset with events in the crossing");
        for (int trial = 0; trial < 2; trial++) begin
            // The first vector error reaches the APB side too early and is lost; the second waits in the core
            set_levels(trial[0], 1'b0);
            stop_pclk();
            pulse_vec_err();
            repeat (3) @(negedge clk);
            pulse_vec_err();
            repeat (4) @(negedge clk);
            presetn = 1'b0;
            #(5.0 + 10.0 * trial);
            presetn = 1'b1;
            model_apb_reset();
            repeat (10) @(negedge clk);
            pclk_hold = 1'b0;
            settle_events();
            model_irq_status = 2'b10;
            model_check(ADDR_IRQ_STATUS);
            model_write(ADDR_IRQ_ENABLE, 32'h3);
            clear_events("the vector error kept through an APB reset");

            one_picture();
            pulse_vec_err();
            settle_events();
            model_irq_status = 2'b11;
            model_check(ADDR_IRQ_STATUS);
            clear_events("events after an APB reset");
        end
    endtask

    // Core reset alone in the middle of an access
    task automatic test_core_reset();
        logic [31:0] data;
        logic [31:0] first_data;
        logic        error;
        int          waits;
        bit          aborted;
        int          log_before;
        realtime     reset_start;
        int          outcome_ok = 0;
        int          outcome_refused = 0;
        $display("[regs] core reset in mid-access");
        for (int trial = 0; trial < 160; trial++) begin
            int      kind;
            realtime delay_ns;
            realtime width_ns;
            logic [31:0] wdata;
            logic [11:0] addr;
            logic        write;
            kind = trial % 4;
            delay_ns = 2.9 * trial + real'($urandom_range(0, 1000)) / 1000.0;
            width_ns = (trial % 3 == 0) ? 0.5 + real'($urandom_range(0, 15)) : 60.0 + real'($urandom_range(0, 60));
            wdata = $urandom;
            table_latency_min = 1;
            table_latency_max = (kind == 1) ? 20 : 4;
            model_write(ADDR_RC_TARGET, 32'h0000_5A5A);
            case (kind)
                0: begin
                    addr = ADDR_RC_FULL_I;
                    write = 1'b1;
                end
                1: begin
                    addr = ADDR_QTABLE + 12'(4 * $urandom_range(0, 127));
                    write = 1'b1;
                end
                2: begin
                    addr = ADDR_ID;
                    write = 1'b0;
                end
                default: begin
                    addr = ADDR_QTABLE + 12'(4 * $urandom_range(0, 127));
                    write = 1'b0;
                end
            endcase
            log_before = write_log.size();
            fork
                apb_transfer(write, addr, wdata, first_data, error, waits, aborted);
                begin
                    #(delay_ns);
                    rst_n = 1'b0;
                    reset_start = $realtime;
                    #(width_ns);
                    rst_n = 1'b1;
                end
            join
            model_core_reset();

            // Judge the cut access
            if (error) begin
                outcome_refused++;
            end else begin
                outcome_ok++;
                if (!write && addr == ADDR_ID && first_data !== ID_VALUE) begin
                    fail($sformatf("ID read cut by a core reset gave %h", first_data));
                end
            end
            if (write_log.size() > log_before + 1) begin
                fail("access cut by a core reset was performed twice");
            end
            for (int entry = log_before; entry < write_log.size(); entry++) begin
                if (write_log[entry].when > reset_start) begin
                    fail("access performed after the core reset that cut it");
                end
                if (error && write_log[entry].target == TARGET_TABLE) begin
                    notes_cut_table_writes++;
                end
            end
            if (write && !error && write_log.size() != log_before + 1) begin
                fail($sformatf("write to %h completed without pslverr but was not performed (reset at %0t after %0.1f ns for %0.1f ns)",
                               addr, reset_start, delay_ns, width_ns));
            end

            // Access in the first cycle after the reset ends
            apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, waits, aborted);
            if (!error && data !== ID_VALUE) begin
                fail($sformatf("ID read just after a core reset gave %h", data));
            end
            for (int attempt = 0; attempt < 20 && error; attempt++) begin
                apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, waits, aborted);
            end
            if (error) begin
                fail("core registers still refused long after the core reset");
            end
            model_check(ADDR_RC_TARGET);
            repeat (20) @(posedge clk);
            if (write_log.size() > log_before + 1) begin
                fail("access cut by a core reset was performed again later");
            end
        end
        $display("[regs] core reset cut %0d accesses: %0d completed, %0d refused; %0d table writes took effect before the reset",
                 outcome_ok + outcome_refused, outcome_ok, outcome_refused, notes_cut_table_writes);
        check_all_registers();
    endtask

    // APB reset alone during an access, then a new access in its first cycle
    function automatic bit record_matches(input write_record_t record, input int target,
                                          input logic [11:0] addr, input logic [31:0] data);
        if (record.target != target) begin
            return 1'b0;
        end
        if (target == TARGET_TABLE) begin
            return record.addr == addr[8:2] && record.data == data;
        end
        return record.data == {8'd0, data[23:0]};
    endfunction

    task automatic test_apb_reset();
        logic [31:0] data;
        logic        error;
        int          waits;
        bit          aborted;
        int          cut_completed = 0;
        int          cut_performed = 0;
        $display("[regs] APB reset in mid-access");
        model_write(ADDR_RC_TARGET, 32'h0000_0F0F);
        for (int trial = 0; trial < 160; trial++) begin
            int          kind;
            realtime     delay_ns;
            realtime     width_ns;
            logic [31:0] first_wdata;
            logic [31:0] second_wdata;
            logic [11:0] first_addr;
            logic [11:0] second_addr;
            int          first_target;
            int          second_target;
            int          log_before;
            int          first_count;
            int          second_count;
            int          second_before_ready;
            realtime     second_ready;
            kind = trial % 4;
            delay_ns = 2.3 * trial + real'($urandom_range(0, 1000)) / 1000.0;
            width_ns = (trial % 2 == 0) ? 0.5 + real'($urandom_range(0, 8)) : 25.0 + real'($urandom_range(0, 80));
            first_wdata = $urandom;
            second_wdata = ~first_wdata;
            table_latency_min = (kind == 1) ? 10 : 1;
            table_latency_max = (kind == 1) ? 30 : 4;
            case (kind)
                0: begin
                    first_addr = ADDR_RC_FULL_I;
                    first_target = TARGET_FULL_I;
                    second_addr = ADDR_RC_FULL_P;
                    second_target = TARGET_FULL_P;
                end
                1, 2: begin
                    first_addr = ADDR_QTABLE + 12'h044;
                    first_target = TARGET_TABLE;
                    second_addr = ADDR_QTABLE + 12'h088;
                    second_target = TARGET_TABLE;
                end
                default: begin
                    first_addr = ADDR_QTABLE + 12'h0C0;
                    first_target = TARGET_TABLE;
                    second_addr = ADDR_QTABLE + 12'h0C0;
                    second_target = TARGET_TABLE;
                end
            endcase
            model_write(ADDR_IRQ_ENABLE, 32'h2);
            log_before = write_log.size();
            fork
                begin
                    logic [31:0] ignored;
                    apb_transfer(1'b1, first_addr, first_wdata, ignored, error, waits, aborted);
                    if (!aborted) begin
                        cut_completed++;
                    end
                end
                begin
                    #(delay_ns);
                    presetn = 1'b0;
                    #(width_ns);
                    presetn = 1'b1;
                end
            join
            model_apb_reset();
            if (presetn !== 1'b1) begin
                wait (presetn === 1'b1);
            end

            // Write again in the first cycle after the reset ends
            apb_transfer(1'b1, second_addr, second_wdata, data, error, waits, aborted);
            second_ready = completion_time;
            if (error || aborted) begin
                fail("write just after an APB reset was refused");
            end
            repeat (60) @(posedge clk);

            // Count what each write did
            first_count = 0;
            second_count = 0;
            second_before_ready = 0;
            for (int entry = log_before; entry < write_log.size(); entry++) begin
                write_record_t record;
                record = write_log[entry];
                if (record_matches(record, second_target, second_addr, second_wdata)) begin
                    second_count++;
                    if (record.when < second_ready) begin
                        second_before_ready++;
                    end
                end else if (record_matches(record, first_target, first_addr, first_wdata)) begin
                    first_count++;
                    if (second_count != 0) begin
                        fail("write cut by an APB reset performed after the next write");
                    end
                end else begin
                    fail($sformatf("unexpected write to target %0d word %0d data %h", record.target, record.addr, record.data));
                end
            end
            if (first_count > 1) begin
                fail("write cut by an APB reset performed twice");
            end
            cut_performed += first_count;
            if (second_count != 1) begin
                fail($sformatf("write after an APB reset performed %0d times", second_count));
            end
            if (second_before_ready != 1) begin
                fail("write after an APB reset answered before it was performed");
            end
            if (first_addr == second_addr && first_target == TARGET_TABLE && table_memory[second_addr[8:2]] !== second_wdata) begin
                fail("table word does not hold the later write");
            end
            model_check(ADDR_IRQ_ENABLE);
            model_check(ADDR_RC_TARGET);
        end
        $display("[regs] APB reset cut %0d writes: %0d completed before the reset, %0d performed", 160, cut_completed, cut_performed);
    endtask

    // Back-to-back traffic of every kind
    task automatic test_mixed_traffic();
        $display("[regs] mixed traffic");
        table_latency_min = 1;
        table_latency_max = 3;
        for (int step = 0; step < 300; step++) begin
            int choice;
            choice = $urandom_range(0, 9);
            case (choice)
                0: model_write(ADDR_RC_TARGET, $urandom);
                1: model_write(ADDR_IRQ_ENABLE, $urandom);
                2: model_check(ADDR_IRQ_ENABLE);
                3: model_check(ADDR_PIC_SIZE);
                4: model_write(ADDR_QTABLE + 12'(4 * $urandom_range(0, 127)), $urandom);
                5: model_check(ADDR_ID);
                6: model_write(ADDR_PIC_CONFIG, $urandom);
                7: model_check(ADDR_RC_TARGET);
                8: apb_write(12'h048, $urandom, 1'b1);
                default: model_check(ADDR_STATUS);
            endcase
        end
    endtask

    // Test mode passes the tester's resets and scan enable straight through
    task automatic test_test_mode();
        $display("[regs] test mode");
        scan_pin_noise = 1'b0;
        scan_en = 1'b0;
        @(negedge clk);
        test_mode = 1'b1;
        for (int step = 0; step < 16; step++) begin
            scan_en = step[0];
            rst_n = step[1];
            presetn = step[2];
            #1;
            if (scan_enable !== scan_en || core_rst_n !== rst_n || apb_rst_n !== presetn) begin
                fail("test mode does not pass the tester's controls through");
            end
            #(3.0 + step);
        end
        scan_en = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        #20;
        test_mode = 1'b0;
        #20;
        rst_n = 1'b1;
        presetn = 1'b1;
        scan_pin_noise = 1'b1;
        model_core_reset();
        model_apb_reset();
        repeat (8) @(negedge pclk);
        check_all_registers();
    endtask

    initial begin
        test_mode = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        scan_en = 1'b0;
        vec_err = 1'b0;
        frame_cost = 32'd0;
        field_cost = 32'd0;
        act_sum = 32'd0;
        mb_count = 16'd0;
        bus_idle();
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
        model_core_reset();
        model_apb_reset();
        settings_expected = model_settings();
        $display("[regs] LANES %0d, clk %0.3f ns, pclk %0.3f ns, pclk phase %0.3f ns",
                 LANES, 2.0 * clk_half_ns, 2.0 * pclk_half_ns, pclk_phase_ns);
        #100;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (8) @(negedge pclk);

        test_reset_values();
        test_read_write();
        test_errors();
        test_start();
        test_start_sizes();
        test_status_inputs();
        test_table();
        test_interrupts();
        test_event_merging();
        test_event_resets();
        test_mixed_traffic();
        $display("[regs] core accesses took %0d to %0d wait states", core_waits_least, core_waits_most);
        test_core_reset();
        test_apb_reset();
        test_test_mode();

        if (errors != 0) begin
            $fatal(1, "[regs] FAIL: %0d errors", errors);
        end
        $display("[regs] PASS");
        $finish;
    end

endmodule
