// MDU top-level testbench

`include "mdu_tb_source.sv"

module mdu_tb;

  // Register map
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CONTROL_ADDR    = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] PIC_CONFIG_ADDR = 12'h00C;
  localparam logic [11:0] PIC_SIZE_ADDR   = 12'h010;
  localparam logic [11:0] STRIPE_ADDR     = 12'h014;
  localparam logic [11:0] RC_TARGET_ADDR  = 12'h018;
  localparam logic [11:0] RC_R_INV_ADDR   = 12'h01C;
  localparam logic [11:0] RC_AVG_ACT_ADDR = 12'h020;
  localparam logic [11:0] RC_FULL_I_ADDR  = 12'h024;
  localparam logic [11:0] RC_FULL_P_ADDR  = 12'h028;
  localparam logic [11:0] FRAME_COST_ADDR = 12'h02C;
  localparam logic [11:0] FIELD_COST_ADDR = 12'h030;
  localparam logic [11:0] ACT_SUM_ADDR    = 12'h034;
  localparam logic [11:0] MB_COUNT_ADDR   = 12'h038;
  localparam logic [11:0] RC_FIXED_ADDR   = 12'h03C;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h040;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h044;
  localparam logic [11:0] QTABLE_ADDR     = 12'h400;
  localparam logic [23:0] ID_BLOCK        = 24'h4D_4455;

  // ID bits 7:0 read 1 in Release 1.0, 2 once the fixed-quantizer change is made in metal
  // and 3 with that change in the RTL
  localparam int REVISION_FIXED   = 2;
  localparam int REVISION_LAST    = 3;

  // Program operations
  localparam int OP_WRITE         = 1;
  localparam int OP_WRITE_ERROR   = 2;
  localparam int OP_READ          = 3;
  localparam int OP_READ_ERROR    = 4;
  localparam int OP_START         = 5;
  localparam int OP_IDLE          = 6;
  localparam int OP_PCLK_ALIGN    = 7;
  localparam int OP_RECEIVER      = 8;
  localparam int OP_START_HELD    = 9;
  localparam int OP_PCLK_STRETCH  = 10;

  // Output receiver modes
  localparam int READY_ALWAYS     = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_AFTER      = 2;
  localparam int READY_PULSE      = 3;
  localparam int READY_HOLD_LOW   = 4;

  // Resets applied mid-access
  localparam int CUT_NONE         = 0;
  localparam int CUT_PRESETN      = 1;
  localparam int CUT_RST_N        = 2;

  // Bench sizes and limits
  localparam int PROG_DEPTH       = 8192;
  localparam int RECORD_DEPTH     = 16384;
  localparam int PICTURE_DEPTH    = 512;
  localparam int CUR_DEPTH        = 1 << 18;
  localparam int MV_DEPTH         = 1 << 14;
  localparam int REF_DEPTH        = 1 << 19;
  localparam int STALL_LIMIT      = 200000;
  localparam int APB_WAIT_LIMIT   = 2000;
  localparam int PRINT_LIMIT      = 30;
  localparam int CHROMA_HOLD      = 5000;

  // Ports of the unit
  reg         clk;
  reg         rst_n;
  wire        mv_valid;
  wire        mv_ready;
  wire [63:0] mv_data;
  wire        cur_valid;
  wire        cur_ready;
  wire [31:0] cur_data;
  wire        ref_valid;
  wire        ref_ready;
  wire [63:0] ref_data;
  wire        dec_valid;
  reg         dec_ready;
  wire [63:0] dec_data;
  reg         pclk;
  reg         presetn;
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [11:0] paddr;
  reg  [31:0] pwdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  mdu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mv_valid  (mv_valid),
    .mv_ready  (mv_ready),
    .mv_data   (mv_data),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_data  (cur_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Stream senders
  reg       rewind;
  reg [6:0] gap_percent;
  reg       cur_hold;

  mdu_tb_source #(.WIDTH(32), .DEPTH(CUR_DEPTH)) cur_source (
    .clk         (clk),
    .ready       (cur_ready),
    .rewind      (rewind),
    .gap_percent (gap_percent),
    .hold        (cur_hold),
    .valid       (cur_valid),
    .data        (cur_data)
  );

  mdu_tb_source #(.WIDTH(64), .DEPTH(MV_DEPTH)) mv_source (
    .clk         (clk),
    .ready       (mv_ready),
    .rewind      (rewind),
    .gap_percent (gap_percent),
    .hold        (1'b0),
    .valid       (mv_valid),
    .data        (mv_data)
  );

  mdu_tb_source #(.WIDTH(64), .DEPTH(REF_DEPTH)) ref_source (
    .clk         (clk),
    .ready       (ref_ready),
    .rewind      (rewind),
    .gap_percent (gap_percent),
    .hold        (1'b0),
    .valid       (ref_valid),
    .data        (ref_data)
  );

  // Run settings
  string     test_name;
  string     case_name;
  int        revision;
  int        seed;
  real       clk_period_ns;
  real       pclk_phase_ns;
  real       pclk_align_ns;
  real       pclk_delay_ns;
  real       pclk_stretch_ns;
  real       access_stretch_ns;
  bit        pclk_hold;
  longint    max_cycles;
  bit [63:0] random_state;

  // Verdict
  int        errors;
  string     first_error;
  bit        finished;
  bit        abort_run;

  // Time and progress
  longint    clk_cycle;
  longint    pclk_cycle;
  longint    last_progress;

  // Case contents
  reg [63:0] prog [0:PROG_DEPTH];
  reg [63:0] expected [0:RECORD_DEPTH];
  int        prog_count;
  int        expected_count;
  int        picture_count;
  int        picture_first [0:PICTURE_DEPTH-1];
  int        picture_size [0:PICTURE_DEPTH-1];
  bit        picture_p [0:PICTURE_DEPTH-1];
  int        picture_vector_error [0:PICTURE_DEPTH-1];
  longint    cur_through [0:PICTURE_DEPTH-1];
  longint    mv_through [0:PICTURE_DEPTH-1];
  longint    ref_through [0:PICTURE_DEPTH-1];
  bit        record_first [0:RECORD_DEPTH-1];
  int        hook_picture;
  int        aligned_picture;
  longint    aligned_mv_cycle;

  // Stream and record state
  longint    cur_moved;
  longint    mv_moved;
  longint    ref_moved;
  longint    cur_allowed;
  longint    mv_allowed;
  longint    ref_allowed;
  int        received;
  int        pictures_received;
  int        pictures_done;
  int        done_countdown;
  bit        picture_running;
  int        current_picture;
  bit        streams_quiet;
  longint    idle_since;
  bit        previous_record_valid;
  longint    previous_record_cycle;
  longint    longest_interval;
  logic [63:0] longest_record;
  int        longest_picture;
  int        ready_mode;
  int        ready_mode_default;
  int        ready_delay;
  bit        output_pending;
  reg [63:0] output_pending_data;
  bit        core_reset_seen;
  bit        apb_reset_seen;
  bit        core_reset_settled;
  longint    presetn_release_pclk;
  int        core_release_count;
  bit        interval_limited;
  longint    late_chroma_word;
  int        late_chroma_left;

  // Requests to the APB master
  bit          apb_pending;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  int          apb_request_cut;
  int          apb_request_cut_wait;
  bit          apb_request_hold;
  logic [31:0] apb_result_rdata;
  bit          apb_result_error;
  int          apb_result_waits;
  bit          apb_result_completed;

  // Register model
  int        lanes;
  bit [1:0]  irq_known;
  bit [1:0]  irq_value;
  bit [1:0]  irq_enable;
  longint    irq_model_pclk;
  bit        irq_events_possible;
  int        irq_vector_expect;
  bit        reset_injected;
  bit [31:0] qtable_shadow [0:127];
  bit        qtable_written [0:127];
  bit [31:0] saved_settings [0:5];
  bit [31:0] saved_fixed;
  bit        settings_altered;
  int        refused_qtable_word;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= PRINT_LIMIT && !finished) begin
      $display("ERROR [clk %0d] %s", clk_cycle, message);
    end
    if (errors == PRINT_LIMIT) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(input string message);
    if (!finished) begin
      $display("[clk %0d] %s", clk_cycle, message);
    end
  endfunction

  function automatic void finish_run(input string reason);
    int limit;
    if (finished) begin
      return;
    end
    if (reason != "") begin
      fail(reason);
    end
    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE mb_interval_cycles %0d", longest_interval);
      $display("longest interval ends at picture %0d, macroblock (%0d, %0d)", longest_picture,
               longest_record[6:0], longest_record[13:7]);
    end
    if (interval_limited) begin
      if (lanes != 2 && lanes != 4 && lanes != 8) begin
        fail($sformatf("STATUS gives %0d lanes, so the interval limit is unknown", lanes));
      end else begin
        limit = 2560 / lanes + 80;
        if (longest_interval == 0) begin
          fail("no interval between two records of one picture was measured");
        end else if (longest_interval > limit) begin
          fail($sformatf("longest macroblock interval %0d cycles exceeds the limit of %0d at %0d lanes",
                         longest_interval, limit, lanes));
        end else begin
          note($sformatf("longest macroblock interval %0d cycles, limit %0d", longest_interval, limit));
        end
      end
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endfunction

  function automatic logic [31:0] id_value();
    return {ID_BLOCK, 8'(revision)};
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("mb (%0d,%0d) candidate %0d code %0d cbp %0d bits %0d removed %02h quant %0d p %0d last %0d",
                     record[6:0], record[13:7], record[16:14], record[21:17], record[27:22],
                     record[43:28], record[51:44], record[52], record[53], record[54]);
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_offset_ns(input real period);
    return 0.9 + (period - 1.8) * real'(random32() % 1000) / 1000.0;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and static inputs

  initial begin
    clk = 1'b0;
    clk_period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // A case can move the next rising edge of pclk to a set time after a clk edge, or hold pclk
  // low. Both only lengthen a low phase, and pclk_delay_ns keeps the sum for the edge arithmetic.
  initial begin
    real low_from;
    pclk = 1'b0;
    pclk_align_ns = -1.0;
    pclk_delay_ns = 0.0;
    pclk_stretch_ns = 0.0;
    access_stretch_ns = -1.0;
    pclk_hold = 1'b0;
    pclk_phase_ns = 3.7;
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    #(pclk_phase_ns * 1ns);
    forever begin
      #(10ns);
      low_from = $realtime;
      if (pclk_align_ns >= 0.0) begin
        @(posedge clk);
        #(pclk_align_ns * 1ns);
        pclk_align_ns = -1.0;
      end
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns * 1ns);
        pclk_stretch_ns = 0.0;
      end
      wait (!pclk_hold);
      pclk_delay_ns = pclk_delay_ns + ($realtime - low_from);
      pclk = 1'b1;
      #(10ns);
      pclk = 1'b0;
    end
  end

  // Keep test mode off but move scan_en and scan_in, so that a scan enable
  // leaking past its qualifier disturbs the function
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  always @(posedge clk) begin
    scan_in <= 8'(random32());
    if (random_below(4) == 0) begin
      scan_en <= ~scan_en;
    end
  end

  // ------------------------------------------------------------------
  // Core-side checks, record monitor and watchdog

  always @(negedge rst_n) begin
    if (core_reset_seen) begin
      #(1ns);
      if (cur_ready !== 1'b0 || mv_ready !== 1'b0 || ref_ready !== 1'b0 || dec_valid !== 1'b0) begin
        fail("a stream ready output or dec_valid stays high after rst_n is asserted");
      end
    end
  end

  task automatic check_record();
    logic [63:0] want;
    if (received >= expected_count) begin
      fail($sformatf("extra record beyond the %0d expected: %016h (%s)", expected_count, dec_data, describe(dec_data)));
      return;
    end
    want = expected[received + 1];
    if (dec_data !== want) begin
      fail($sformatf("record %0d mismatch at mb (%0d,%0d)", received, want[6:0], want[13:7]));
      if (errors <= PRINT_LIMIT) begin
        $display("       expected %016h  %s", want, describe(want));
        $display("       received %016h  %s", dec_data, describe(dec_data));
        $display("       differing bits %016h", dec_data ^ want);
      end
    end
    if (previous_record_valid && !record_first[received]) begin
      if (clk_cycle - previous_record_cycle > longest_interval) begin
        longest_interval = clk_cycle - previous_record_cycle;
        longest_record = want;
        longest_picture = pictures_received + 1;
      end
    end
    previous_record_valid = 1'b1;
    previous_record_cycle = clk_cycle;
    received = received + 1;
    if (want[54]) begin
      pictures_received = pictures_received + 1;
      picture_running = 1'b0;
      idle_since = clk_cycle;
      irq_touch();
      note($sformatf("last record of picture %0d received, %0d records checked", pictures_received - 1, received));
    end else if (received % 50 == 0) begin
      note($sformatf("%0d records checked", received));
    end
  endtask

  task automatic check_input(input string name, input longint moved, input longint allowed);
    if (!rst_n) begin
      fail($sformatf("%s word moved while rst_n is asserted", name));
    end else if (moved > allowed) begin
      fail($sformatf("%s word %0d taken beyond the %0d words of the pictures started so far", name, moved, allowed));
    end
  endtask

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (!rst_n) begin
      core_reset_seen = 1'b1;
    end

    // Rewind the bookkeeping together with the senders
    if (rewind) begin
      cur_moved = 0;
      mv_moved = 0;
      ref_moved = 0;
      cur_allowed = 0;
      mv_allowed = 0;
      ref_allowed = 0;
      received = 0;
      pictures_received = 0;
      previous_record_valid = 1'b0;
      output_pending = 1'b0;
    end else if (core_reset_seen && !finished) begin

      // Check output levels
      if ($isunknown({dec_valid, cur_ready, mv_ready, ref_ready})) begin
        fail($sformatf("unknown level on dec_valid %b cur_ready %b mv_ready %b ref_ready %b",
                       dec_valid, cur_ready, mv_ready, ref_ready));
      end
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        fail("unknown bits in dec_data while dec_valid is high");
      end
      if (!rst_n || streams_quiet) begin
        if (cur_ready === 1'b1 || mv_ready === 1'b1 || ref_ready === 1'b1 || dec_valid === 1'b1) begin
          fail($sformatf("cur_ready %b mv_ready %b ref_ready %b dec_valid %b high %s",
                         cur_ready, mv_ready, ref_ready, dec_valid,
                         choose(rst_n, "after a core reset before START", "while rst_n is asserted")));
        end
      end else if (!picture_running && clk_cycle > idle_since + 4) begin
        if (cur_ready === 1'b1 || mv_ready === 1'b1 || ref_ready === 1'b1) begin
          fail($sformatf("cur_ready %b mv_ready %b ref_ready %b high between pictures", cur_ready, mv_ready, ref_ready));
        end
      end else if (picture_running && !picture_p[current_picture]) begin
        if (mv_ready === 1'b1 || ref_ready === 1'b1) begin
          fail($sformatf("mv_ready %b ref_ready %b high in an I picture", mv_ready, ref_ready));
        end
      end

      // Count input transfers
      if (cur_valid && cur_ready === 1'b1) begin
        cur_moved = cur_moved + 1;
        last_progress = clk_cycle;
        check_input("cur", cur_moved, cur_allowed);
      end
      if (mv_valid && mv_ready === 1'b1) begin
        mv_moved = mv_moved + 1;
        last_progress = clk_cycle;
        check_input("mv", mv_moved, mv_allowed);

        // Report how far apart the first two records of an aligned picture came
        if (aligned_picture == current_picture && picture_p[current_picture]) begin
          if (mv_moved == mv_through[current_picture] - picture_size[current_picture] + 1) begin
            aligned_mv_cycle = clk_cycle;
          end else if (mv_moved == mv_through[current_picture] - picture_size[current_picture] + 2) begin
            note($sformatf("motion-vector records 0 and 1 taken %0d clk cycles apart", clk_cycle - aligned_mv_cycle));
          end
        end
      end
      if (ref_valid && ref_ready === 1'b1) begin
        ref_moved = ref_moved + 1;
        last_progress = clk_cycle;
        check_input("ref", ref_moved, ref_allowed);
      end

      // Hold rule of the output
      if (output_pending && rst_n) begin
        if (dec_valid !== 1'b1 || dec_data !== output_pending_data) begin
          fail("dec_valid fell or dec_data changed before the record moved");
        end
      end
      output_pending = 1'b0;
      if (dec_valid === 1'b1 && rst_n) begin
        if (dec_ready) begin
          last_progress = clk_cycle;
          check_record();
        end else begin
          output_pending = 1'b1;
          output_pending_data = dec_data;
        end
      end
    end

    // Overdue record, except in the workload run, whose figure takes every interval to the end
    if (!finished && interval_limited && test_name != "workload" && lanes != 0 && previous_record_valid
        && received < expected_count && !record_first[received]
        && clk_cycle - previous_record_cycle > 2560 / lanes + 80) begin
      finish_run($sformatf("record %0d overdue: none for %0d cycles, over the limit of %0d at %0d lanes",
                           received, clk_cycle - previous_record_cycle, 2560 / lanes + 80, lanes));
    end

    // Watchdog
    if (!finished && clk_cycle - last_progress > STALL_LIMIT) begin
      finish_run($sformatf("watchdog: no progress for %0d clk cycles (%0d of %0d records, cur %0d mv %0d ref %0d words)",
                           STALL_LIMIT, received, expected_count, cur_moved, mv_moved, ref_moved));
    end
    if (!finished && clk_cycle > max_cycles) begin
      finish_run($sformatf("watchdog: run exceeds %0d clk cycles", max_cycles));
    end
  end

  // Receiver of the decision records
  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        dec_ready <= 1'b1;
      end
      READY_RANDOM: begin
        dec_ready <= 1'(random32());
      end
      READY_AFTER: begin
        if (dec_ready || dec_valid !== 1'b1) begin
          dec_ready <= 1'b0;
          ready_delay = random_below(4);
        end else if (ready_delay == 0) begin
          dec_ready <= 1'b1;
        end else begin
          ready_delay = ready_delay - 1;
        end
      end
      READY_PULSE: begin
        if (ready_delay == 0) begin
          dec_ready <= 1'b1;
          ready_delay = 1 + random_below(6);
        end else begin
          dec_ready <= 1'b0;
          ready_delay = ready_delay - 1;
        end
      end
      default: begin
        dec_ready <= 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // APB-side checks

  function automatic int irq_expected();
    bit any_unknown;
    any_unknown = 1'b0;
    for (int bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
      if (irq_enable[bit_index]) begin
        if (irq_known[bit_index] && irq_value[bit_index]) begin
          return 1;
        end
        if (!irq_known[bit_index]) begin
          any_unknown = 1'b1;
        end
      end
    end
    return any_unknown ? 2 : 0;
  endfunction

  always @(negedge presetn) begin
    if (apb_reset_seen) begin
      #(1ns);
      if (pready !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("pready %b irq %b not low after presetn is asserted", pready, irq));
      end
    end
  end

  always @(posedge pclk) begin
    int want;
    pclk_cycle = pclk_cycle + 1;
    if (!presetn) begin
      apb_reset_seen = 1'b1;
    end
    if (apb_reset_seen && !finished) begin
      if ($isunknown({pready, pslverr, irq})) begin
        fail($sformatf("unknown level on pready %b pslverr %b irq %b", pready, pslverr, irq));
      end
      if (!presetn) begin
        if (pready === 1'b1 || irq === 1'b1) begin
          fail($sformatf("pready %b irq %b high while presetn is asserted", pready, irq));
        end
      end else if (pclk_cycle >= irq_model_pclk + 3 && pclk_cycle >= presetn_release_pclk + 3) begin
        want = irq_expected();
        if (want != 2 && irq !== want[0]) begin
          fail($sformatf("irq %b but IRQ_STATUS & IRQ_ENABLE gives %0d (status %b known %b, enable %b)",
                         irq, want, irq_value, irq_known, irq_enable));
          irq_model_pclk = pclk_cycle;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Interrupt status model

  function automatic void irq_touch();
    if (irq_events_possible) begin
      if (!picture_running && !(irq_known[0] && irq_value[0])) begin
        irq_known[0] = 1'b0;
      end
      if (irq_vector_expect != 0 && !(irq_known[1] && irq_value[1])) begin
        irq_known[1] = 1'b0;
      end
    end
    irq_model_pclk = pclk_cycle;
  endfunction

  function automatic void irq_apb_reset();
    irq_known = 2'b11;
    irq_value = 2'b00;
    irq_enable = 2'b00;
    irq_touch();
  endfunction

  function automatic void irq_picture_done();
    irq_known[0] = 1'b1;
    irq_value[0] = 1'b1;
    if (irq_vector_expect == 1) begin
      irq_known[1] = 1'b1;
      irq_value[1] = 1'b1;
    end
    irq_events_possible = 1'b0;
    irq_touch();
  endfunction

  // Count each picture-done event 10 pclk cycles after the last record, once it has crossed
  always @(posedge pclk) begin
    if (pictures_received < pictures_done) begin
      pictures_done = pictures_received;
      done_countdown = 0;
    end else if (pictures_received > pictures_done && done_countdown == 0) begin
      done_countdown = 10;
    end else if (done_countdown > 0) begin
      done_countdown = done_countdown - 1;
      if (done_countdown == 0) begin
        pictures_done = pictures_done + 1;
        irq_picture_done();
      end
    end
  end

  // ------------------------------------------------------------------
  // APB master

  function automatic bit is_core_register(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address <= MB_COUNT_ADDR) begin
      return 1'b1;
    end
    if (address == RC_FIXED_ADDR && revision >= REVISION_FIXED) begin
      return 1'b1;
    end
    return address >= QTABLE_ADDR && address <= QTABLE_ADDR + 12'h1FC;
  endfunction

  // Check every completed access
  function automatic void observe_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                         input logic [31:0] rdata, input bit error_response, input int waits);
    string name;
    name = $sformatf("%s 0x%03h", choose(write, "write", "read"), address);
    if (address == IRQ_STATUS_ADDR || address == IRQ_ENABLE_ADDR) begin
      if (waits != 0) begin
        fail($sformatf("%s took %0d wait states, the interrupt registers take none", name, waits));
      end
    end
    if (is_core_register(address) && core_reset_settled) begin
      if (!error_response || waits != 0) begin
        fail($sformatf("%s while the core is in reset gave %s after %0d wait states, not pslverr at once",
                       name, choose(error_response, "pslverr", "OKAY"), waits));
      end
    end else if (is_core_register(address) && !error_response && waits < 2) begin
      fail($sformatf("%s completed after %0d wait states, too soon for the core handshake", name, waits));
    end
    if (error_response) begin
      return;
    end

    // Interrupt registers
    if (write && address == IRQ_ENABLE_ADDR) begin
      irq_enable = wdata[1:0];
      irq_touch();
    end
    if (write && address == IRQ_STATUS_ADDR) begin
      for (int bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
        if (wdata[bit_index]) begin
          irq_known[bit_index] = 1'b1;
          irq_value[bit_index] = 1'b0;
        end
      end
      irq_touch();
    end
    if (!write && address == IRQ_ENABLE_ADDR && rdata !== {30'd0, irq_enable}) begin
      fail($sformatf("IRQ_ENABLE reads %08h, expected %08h", rdata, {30'd0, irq_enable}));
    end
    if (!write && address == IRQ_STATUS_ADDR) begin
      if (rdata[31:2] !== 30'd0 || ((rdata[1:0] ^ irq_value) & irq_known) != 2'b00) begin
        fail($sformatf("IRQ_STATUS reads %08h, expected %b with known bits %b", rdata, irq_value, irq_known));
      end
      if (!irq_events_possible) begin
        irq_value = rdata[1:0];
        irq_known = 2'b11;
        irq_touch();
      end
    end

    // Other registers with a fixed layout
    if (!write && address == STATUS_ADDR && lanes != 0) begin
      if (rdata[31:1] !== {24'd0, 4'(lanes), 3'd0}) begin
        fail($sformatf("STATUS reads %08h, expected lanes %0d and no other bit but busy", rdata, lanes));
      end
    end
    if (!write && address == ID_ADDR && rdata !== id_value()) begin
      fail($sformatf("ID reads %08h", rdata));
    end
    if (write && address >= QTABLE_ADDR && address <= QTABLE_ADDR + 12'h1FC) begin
      qtable_shadow[(address - QTABLE_ADDR) >> 2] = wdata;
      qtable_written[(address - QTABLE_ADDR) >> 2] = 1'b1;
    end
  endfunction

  function automatic void assert_core_reset();
    note($sformatf("rst_n asserted with cur_valid %b mv_valid %b ref_valid %b dec_valid %b psel %b, words taken cur %0d mv %0d ref %0d",
                   cur_valid, mv_valid, ref_valid, dec_valid, psel, cur_moved, mv_moved, ref_moved));
    rst_n = 1'b0;
    picture_running = 1'b0;
    streams_quiet = 1'b1;
  endfunction

  function automatic void assert_apb_reset();
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    irq_apb_reset();
  endfunction

  // Drive the bus from this one process. Callers post requests to it, which keeps the
  // compiled bench small because tasks are expanded at every call.
  initial begin : apb_master
    int          waits;
    bit          cut_done;
    logic [31:0] rdata;
    bit          error_response;
    apb_pending = 1'b0;
    apb_request_hold = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    forever begin
      wait (apb_pending);

      // Setup phase
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= apb_request_write ? apb_request_wdata : random32();
      apb_result_completed = 1'b0;
      cut_done = 1'b0;
      waits = 0;
      rdata = 32'd0;
      error_response = 1'b0;
      if (apb_request_cut == CUT_PRESETN && apb_request_cut_wait < 0) begin
        #(random_offset_ns(20.0) * 1ns);
        assert_apb_reset();
        cut_done = 1'b1;
      end else begin

        // Wait for pready or the cut
        @(posedge pclk);
        penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (apb_request_hold) begin
            pclk_hold = 1'b1;
            apb_request_hold = 1'b0;
          end
          if (access_stretch_ns >= 0.0) begin
            pclk_stretch_ns = access_stretch_ns;
            access_stretch_ns = -1.0;
          end
          if (pready === 1'b1) begin
            apb_result_completed = 1'b1;
            break;
          end
          if (apb_request_cut == CUT_PRESETN && waits == apb_request_cut_wait) begin
            #(random_offset_ns(20.0) * 1ns);
            assert_apb_reset();
            cut_done = 1'b1;
            break;
          end
          if (apb_request_cut == CUT_RST_N && waits == apb_request_cut_wait && rst_n) begin
            #(random_offset_ns(20.0) * 1ns);
            assert_core_reset();
          end
          waits = waits + 1;
          if (waits >= APB_WAIT_LIMIT) begin
            fail($sformatf("%s 0x%03h: no pready after %0d pclk cycles", choose(apb_request_write, "write", "read"),
                           apb_request_address, waits));
            break;
          end
        end
      end

      // Complete and check
      if (apb_result_completed) begin
        rdata = prdata;
        error_response = pslverr === 1'b1;
        if (!error_response && !apb_request_write && $isunknown(prdata)) begin
          fail($sformatf("read 0x%03h returns unknown bits %08h", apb_request_address, prdata));
        end
      end
      if (!cut_done) begin
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= 1'(random32());
        paddr <= 12'(random32());
        pwdata <= random32();
      end
      if (apb_result_completed && apb_request_cut != CUT_RST_N) begin
        observe_access(apb_request_write, apb_request_address, apb_request_wdata, rdata, error_response, waits);
      end
      if (apb_request_cut == CUT_PRESETN && !cut_done) begin
        #(random_offset_ns(20.0) * 1ns);
        assert_apb_reset();
      end
      apb_result_rdata = rdata;
      apb_result_error = error_response;
      apb_result_waits = waits;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input int cut, input int cut_wait);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_cut = cut;
    apb_request_cut_wait = cut_wait;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error_response, output int waits);
    apb_request(write, address, wdata, CUT_NONE, 0);
    rdata = apb_result_rdata;
    error_response = apb_result_error;
    waits = apb_result_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error_response;
    int          waits;
    apb_access(1'b1, address, data, unused, error_response, waits);
    if (error_response) begin
      fail($sformatf("write 0x%03h = %08h answered with pslverr", address, data));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    int waits;
    apb_access(1'b0, address, 32'd0, data, error_response, waits);
    if (error_response) begin
      fail($sformatf("read 0x%03h answered with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: read 0x%03h gives %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit          error_response;
    int          waits;
    apb_access(1'b1, address, data, unused, error_response, waits);
    if (!error_response) begin
      fail($sformatf("%s: write 0x%03h = %08h not answered with pslverr", what, address, data));
    end
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    logic [31:0] unused;
    bit          error_response;
    int          waits;
    apb_access(1'b0, address, 32'd0, unused, error_response, waits);
    if (!error_response) begin
      fail($sformatf("%s: read 0x%03h not answered with pslverr", what, address));
    end
  endtask

  task automatic idle_pclk(input int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
  endtask

  // ------------------------------------------------------------------
  // Case loading

  // Count a START written by op 01 as a picture too
  function automatic bit starts_picture(input logic [63:0] operation);
    if (operation[63:56] == OP_START || operation[63:56] == OP_START_HELD) begin
      return 1'b1;
    end
    return operation[63:56] == OP_WRITE && operation[43:32] == CONTROL_ADDR && operation[0];
  endfunction

  task automatic check_file(input string path, output bit ok);
    int handle;
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (ok) begin
      $fclose(handle);
    end else begin
      fail($sformatf("%s is missing", path));
    end
  endtask

  task automatic load_case();
    string     folder;
    string     reason;
    bit        ok;
    int        mv_index;
    int        starts;
    logic [63:0] record;
    logic [63:0] vector;
    longint    cur_sum;
    longint    mv_sum;
    longint    ref_sum;

    folder = {"tests/cases/", case_name, "/"};
    note($sformatf("loading case %s", folder));

    // Program and expected records
    check_file({folder, "prog.hex"}, ok);
    if (!ok) begin
      abort_run = 1'b1;
      return;
    end
    prog[0] = '0;
    $readmemh({folder, "prog.hex"}, prog);
    check_file({folder, "dec.hex"}, ok);
    if (!ok) begin
      abort_run = 1'b1;
      return;
    end
    expected[0] = '0;
    $readmemh({folder, "dec.hex"}, expected);
    if ($isunknown(prog[0]) || prog[0] == 0 || prog[0] > PROG_DEPTH) begin
      fail("prog.hex has no valid operation count");
      abort_run = 1'b1;
      return;
    end
    if ($isunknown(expected[0]) || expected[0] == 0 || expected[0] > RECORD_DEPTH) begin
      fail("dec.hex has no valid record count");
      abort_run = 1'b1;
      return;
    end
    prog_count = int'(prog[0]);
    expected_count = int'(expected[0]);

    // Stream words
    cur_source.load({folder, "cur.hex"}, {seed, 32'h0000_0c0e}, ok, reason);
    if (!ok) begin
      fail(reason);
      abort_run = 1'b1;
    end
    mv_source.load({folder, "mv.hex"}, {seed, 32'h0000_3a7b}, ok, reason);
    if (!ok) begin
      fail(reason);
      abort_run = 1'b1;
    end
    ref_source.load({folder, "ref.hex"}, {seed, 32'h0000_5f21}, ok, reason);
    if (!ok) begin
      fail(reason);
      abort_run = 1'b1;
    end
    if (abort_run) begin
      return;
    end

    // Split the expected records into pictures
    picture_count = 0;
    mv_index = 0;
    cur_sum = 0;
    mv_sum = 0;
    ref_sum = 0;
    for (int index = 0; index < expected_count; index = index + 1) begin
      record = expected[index + 1];
      if ($isunknown(record)) begin
        fail($sformatf("dec.hex record %0d is not readable", index));
        abort_run = 1'b1;
        return;
      end
      record_first[index] = index == 0 || expected[index][54];
      if (record_first[index]) begin
        if (picture_count == PICTURE_DEPTH) begin
          fail("dec.hex holds more pictures than the bench takes");
          abort_run = 1'b1;
          return;
        end
        picture_first[picture_count] = index;
        picture_size[picture_count] = 0;
        picture_p[picture_count] = record[53];
        picture_vector_error[picture_count] = 0;
        picture_count = picture_count + 1;
      end
      picture_size[picture_count - 1] = picture_size[picture_count - 1] + 1;
      if (record[53] != picture_p[picture_count - 1]) begin
        fail($sformatf("dec.hex record %0d changes the picture type inside a picture", index));
      end

      // Predict the vector-error status. Frame and field candidates are removed only by the
      // vector checks, dual-prime also by a differential of -2, which leaves the status open.
      if (record[53]) begin
        vector = mv_source.words[mv_index + 1];
        mv_index = mv_index + 1;
        if (record[47:44] != 4'b0000 || record[49:48] != 2'b00) begin
          picture_vector_error[picture_count - 1] = 1;
        end else if (record[51:50] != 2'b00 && picture_vector_error[picture_count - 1] == 0) begin
          if (vector[60:59] == 2'b10 || vector[62:61] == 2'b10) begin
            picture_vector_error[picture_count - 1] = 2;
          end else begin
            picture_vector_error[picture_count - 1] = 1;
          end
        end
      end
    end
    if (!expected[expected_count][54]) begin
      fail("dec.hex ends inside a picture");
    end

    // Words each picture takes
    for (int picture = 0; picture < picture_count; picture = picture + 1) begin
      cur_sum = cur_sum + 96 * picture_size[picture];
      if (picture_p[picture]) begin
        mv_sum = mv_sum + picture_size[picture];
        ref_sum = ref_sum + 192 * picture_size[picture];
      end
      cur_through[picture] = cur_sum;
      mv_through[picture] = mv_sum;
      ref_through[picture] = ref_sum;
    end
    if (cur_sum != cur_source.count || mv_sum != mv_source.count || ref_sum != ref_source.count) begin
      fail($sformatf("case files disagree: records need cur %0d mv %0d ref %0d words, files hold %0d %0d %0d",
                     cur_sum, mv_sum, ref_sum, cur_source.count, mv_source.count, ref_source.count));
      abort_run = 1'b1;
    end
    starts = 0;
    for (int index = 1; index <= prog_count; index = index + 1) begin
      if (starts_picture(prog[index])) begin
        starts = starts + 1;
      end
    end
    if (starts != picture_count) begin
      fail($sformatf("case files disagree: prog.hex starts %0d pictures, dec.hex holds %0d", starts, picture_count));
      abort_run = 1'b1;
    end

    // Pick the picture for injected checks
    hook_picture = 0;
    for (int picture = picture_count - 1; picture >= 0; picture = picture - 1) begin
      if (picture_size[picture] >= 2) begin
        hook_picture = picture;
      end
    end
    note($sformatf("case %s: %0d operations, %0d pictures, %0d records, cur %0d mv %0d ref %0d words",
                   case_name, prog_count, picture_count, expected_count, cur_sum, mv_sum, ref_sum));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) begin
      @(posedge clk);
    end
    #(random_offset_ns(clk_period_ns) * 1ns);
    rst_n = 1'b1;
    @(posedge pclk);
    #(random_offset_ns(20.0) * 1ns);
    presetn = 1'b1;
    presetn_release_pclk = pclk_cycle;
    irq_apb_reset();
  endtask

  // Read ID until the core answers
  task automatic wait_core_up(input string what);
    logic [31:0] data;
    bit          error_response;
    int          waits;
    for (int attempt = 0; attempt < 100; attempt = attempt + 1) begin
      apb_access(1'b0, ID_ADDR, 32'd0, data, error_response, waits);
      if (!error_response) begin
        return;
      end
    end
    fail($sformatf("%s: ID still answered with pslverr after 100 reads", what));
    abort_run = 1'b1;
  endtask

  task automatic read_identity();
    logic [31:0] data;
    reg_read(STATUS_ADDR, data);
    lanes = int'(data[7:4]);
    note($sformatf("ID read, STATUS %08h, lanes %0d", data, lanes));
    if (lanes != 2 && lanes != 4 && lanes != 8) begin
      fail($sformatf("STATUS.LANES is %0d", lanes));
    end
    if (data[0]) begin
      fail("STATUS.busy is set after reset");
    end
  endtask

  // ------------------------------------------------------------------
  // Program

  function automatic void begin_picture(input int picture);
    current_picture = picture;
    picture_running = 1'b1;
    streams_quiet = 1'b0;
    cur_allowed = cur_through[picture];
    mv_allowed = mv_through[picture];
    ref_allowed = ref_through[picture];
    irq_events_possible = 1'b1;
    irq_vector_expect = picture_vector_error[picture];
    irq_touch();
    note($sformatf("picture %0d started: %s picture, %0d macroblocks", picture,
                   choose(picture_p[picture], "P", "I"), picture_size[picture]));
  endfunction

  task automatic start_picture(input int picture, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error_response;
    int          waits;
    if (picture >= picture_count) begin
      fail("the program starts more pictures than dec.hex holds");
      abort_run = 1'b1;
      return;
    end
    begin_picture(picture);
    apb_access(1'b1, address, data, unused, error_response, waits);
    if (error_response) begin
      fail($sformatf("START of picture %0d answered with pslverr", picture));
      abort_run = 1'b1;
    end
  endtask

  task automatic run_picture(input int picture, input logic [11:0] address, input logic [31:0] data,
                             input int pass, output bit interrupted);
    logic [31:0] status;
    bit          busy_seen;
    int          timeout;
    interrupted = 1'b0;
    start_picture(picture, address, data);
    if (abort_run) begin
      return;
    end

    // Poll STATUS until busy falls
    busy_seen = 1'b0;
    forever begin
      reg_read(STATUS_ADDR, status);
      if (status[0] !== 1'b1) begin
        break;
      end
      if (!busy_seen) begin
        busy_seen = 1'b1;
        if (picture == hook_picture && pass == 0 && (test_name == "registers" || test_name == "modes")) begin
          registers_during_picture();
        end
        if (picture == hook_picture && pass == 0 && test_name == "apb_reset") begin
          apb_reset_in_picture();
        end
      end
      if (picture == hook_picture && test_name == "core_reset" && pass < 2) begin
        if (pass == 0 || received > picture_first[picture]) begin
          core_reset_in_picture(pass == 1);
          interrupted = 1'b1;
          return;
        end
      end
      idle_pclk(16 + random_below(16));
    end
    if (!busy_seen) begin
      fail($sformatf("STATUS.busy was never seen in picture %0d", picture));
    end
    if (received != picture_first[picture] + picture_size[picture]) begin
      fail($sformatf("STATUS.busy fell in picture %0d after %0d of its %0d records", picture,
                     received - picture_first[picture], picture_size[picture]));
    end

    // Wait for the done event
    timeout = 0;
    while (irq_events_possible && timeout < 100) begin
      @(posedge pclk);
      timeout = timeout + 1;
    end
    reg_read(IRQ_STATUS_ADDR, status);
    if (test_name == "edges" || (test_name == "registers" && picture == hook_picture)) begin
      irq_enable_sweep();
    end
    if (test_name == "apb_reset" && picture == hook_picture && pass == 0) begin
      note("APB reset with the picture-done status set");
      apb_reset_cut(5);
    end
    if (settings_altered) begin
      restore_settings();
    end
    note($sformatf("picture %0d done: %0d records checked, IRQ_STATUS %08h", picture, received, status));
  endtask

  // Write START while the picture before it still holds its record on dec_*. pclk stops low at the
  // edge that first samples the access phase and dec_ready rises at once, so the core takes START
  // just after busy falls. pclk runs again once both pictures are done.
  task automatic start_held_picture(input int picture);
    int earlier;
    int timeout;
    if (picture >= picture_count || !picture_running) begin
      fail("the program holds a START with no picture in progress to wait for");
      abort_run = 1'b1;
      return;
    end
    earlier = current_picture;
    if (dec_valid !== 1'b1 || dec_ready !== 1'b0) begin
      fail($sformatf("no record of picture %0d waits on dec_* when START of picture %0d is written", earlier, picture));
    end
    apb_request_write = 1'b1;
    apb_request_address = CONTROL_ADDR;
    apb_request_wdata = 32'h1;
    apb_request_cut = CUT_NONE;
    apb_request_cut_wait = 0;
    apb_request_hold = 1'b1;
    apb_pending = 1'b1;
    wait (pclk_hold || !apb_pending);
    if (!pclk_hold) begin
      fail($sformatf("START of picture %0d completed before pclk could be held", picture));
      apb_request_hold = 1'b0;
      return;
    end
    dec_ready = 1'b1;
    ready_mode = ready_mode_default;
    note($sformatf("pclk held low at the access phase of START for picture %0d, dec_ready raised", picture));

    // Wait for the record of the earlier picture, then for this one's, with pclk held
    timeout = 0;
    while (received < picture_first[earlier] + picture_size[earlier] && timeout < 1000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    if (received < picture_first[earlier] + picture_size[earlier]) begin
      fail($sformatf("picture %0d keeps its record after dec_ready rose", earlier));
    end
    begin_picture(picture);
    timeout = 0;
    while (received < picture_first[picture] + picture_size[picture] && timeout < 20000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    if (received < picture_first[picture] + picture_size[picture]) begin
      fail($sformatf("picture %0d did not run while pclk was held", picture));
    end
    repeat (20) begin
      @(posedge clk);
    end
    note("pclk runs again");
    pclk_hold = 1'b0;
    wait (!apb_pending);
    if (!apb_result_completed || apb_result_error) begin
      fail($sformatf("START of picture %0d written with pclk held %s", picture,
                     choose(apb_result_completed, "answered with pslverr", "never completed")));
    end
  endtask

  task automatic run_program(input int pass, output bit interrupted);
    logic [7:0]  operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error_response;
    int          waits;
    int          picture;
    interrupted = 1'b0;
    picture = 0;
    note($sformatf("program pass %0d: %0d operations", pass, prog_count));
    for (int index = 1; index <= prog_count && !abort_run; index = index + 1) begin
      operation = prog[index][63:56];
      address = prog[index][43:32];
      data = prog[index][31:0];
      case (operation)
        OP_WRITE: begin
          if (starts_picture(prog[index])) begin
            start_picture(picture, address, data);
            picture = picture + 1;
          end else begin
            apb_access(1'b1, address, data, read_data, error_response, waits);
            if (error_response) begin
              fail($sformatf("prog %0d: write 0x%03h = %08h answered with pslverr", index, address, data));
            end
          end
        end
        OP_WRITE_ERROR: begin
          apb_access(1'b1, address, data, read_data, error_response, waits);
          if (!error_response) begin
            fail($sformatf("prog %0d: write 0x%03h = %08h not answered with pslverr", index, address, data));
          end
        end
        OP_READ: begin
          apb_access(1'b0, address, 32'd0, read_data, error_response, waits);
          if (error_response) begin
            fail($sformatf("prog %0d: read 0x%03h answered with pslverr", index, address));
          end else if (address == IRQ_STATUS_ADDR && (reset_injected || pass != 0)) begin
            // Check against the model only, because an injected reset changed the history
          end else if (read_data !== data) begin
            fail($sformatf("prog %0d: read 0x%03h gives %08h, expected %08h", index, address, read_data, data));
          end
        end
        OP_READ_ERROR: begin
          apb_access(1'b0, address, 32'd0, read_data, error_response, waits);
          if (!error_response) begin
            fail($sformatf("prog %0d: read 0x%03h not answered with pslverr", index, address));
          end
        end
        OP_START: begin
          if (address != CONTROL_ADDR || data[0] != 1'b1) begin
            fail($sformatf("prog %0d: START operation with address 0x%03h data %08h", index, address, data));
          end
          run_picture(picture, address, data, pass, interrupted);
          picture = picture + 1;
          if (interrupted) begin
            return;
          end
        end
        OP_IDLE: begin
          for (int cycle = 0; cycle < int'(data); cycle = cycle + 1) begin
            @(posedge pclk);
            last_progress = clk_cycle;
          end
        end
        OP_PCLK_ALIGN: begin
          pclk_align_ns = real'(data) / 1000.0;
          wait (pclk_align_ns < 0.0);
          aligned_picture = picture;
          note($sformatf("pclk rises %0d ps after a clk edge", data));
        end
        OP_PCLK_STRETCH: begin
          access_stretch_ns = real'(data) / 1000.0;
          note($sformatf("pclk low for %0d ps longer after the next access phase begins", data));
        end
        OP_RECEIVER: begin
          ready_mode = data[0] ? READY_HOLD_LOW : ready_mode_default;
          note($sformatf("dec_ready %s", choose(data[0], "held low", "released")));
        end
        OP_START_HELD: begin
          start_held_picture(picture);
          picture = picture + 1;
        end
        default: begin
          fail($sformatf("prog %0d: unknown operation %02h", index, operation));
          abort_run = 1'b1;
        end
      endcase
      last_progress = clk_cycle;
    end
  endtask

  // ------------------------------------------------------------------
  // Interrupt output

  task automatic irq_enable_sweep();
    logic [31:0] status;
    bit [1:0]    saved;
    saved = irq_enable;
    reg_read(IRQ_STATUS_ADDR, status);
    for (int enable = 1; enable <= 4; enable = enable + 1) begin
      reg_write(IRQ_ENABLE_ADDR, enable % 4);
      idle_pclk(3);
      if (irq !== |(status[1:0] & 2'(enable % 4))) begin
        fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status[1:0], 2'(enable % 4)));
      end
    end
    reg_write(IRQ_ENABLE_ADDR, {30'd0, saved});
  endtask

  // ------------------------------------------------------------------
  // Register checks that need no model

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    expect_read(ID_ADDR, id_value(), what);
    expect_read(CONTROL_ADDR, 32'h0000_0000, what);
    reg_read(STATUS_ADDR, data);
    if (data !== {24'd0, 4'(lanes), 4'd0}) begin
      fail($sformatf("%s: STATUS reads %08h", what, data));
    end
    expect_read(PIC_CONFIG_ADDR, 32'h0000_0110, what);
    expect_read(PIC_SIZE_ADDR, 32'h0000_4478, what);
    expect_read(STRIPE_ADDR, 32'h0000_0100, what);
    expect_read(RC_TARGET_ADDR, 32'h0, what);
    expect_read(RC_R_INV_ADDR, 32'h0, what);
    expect_read(RC_AVG_ACT_ADDR, 32'h0, what);
    expect_read(RC_FULL_I_ADDR, 32'h0, what);
    expect_read(RC_FULL_P_ADDR, 32'h0, what);
    expect_read(FRAME_COST_ADDR, 32'h0, what);
    expect_read(FIELD_COST_ADDR, 32'h0, what);
    expect_read(ACT_SUM_ADDR, 32'h0, what);
    expect_read(MB_COUNT_ADDR, 32'h0, what);
    if (revision >= REVISION_FIXED) begin
      expect_read(RC_FIXED_ADDR, 32'h0, what);
    end
  endtask

  task automatic check_masks(input logic [11:0] address, input logic [31:0] written, input logic [31:0] value,
                             input logic [31:0] restore);
    reg_write(address, written);
    expect_read(address, value, "unused bits");
    reg_write(address, restore);
    expect_read(address, restore, "restore");
  endtask

  task automatic check_refused_start(input logic [31:0] size, input logic [31:0] stripe, input string what);
    logic [31:0] status;
    reg_write(PIC_SIZE_ADDR, size);
    reg_write(STRIPE_ADDR, stripe);
    expect_write_error(CONTROL_ADDR, 32'h1, what);
    reg_read(STATUS_ADDR, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: a picture started", what));
    end
  endtask

  task automatic registers_after_reset();
    note("register checks after reset");
    check_reset_values("reset value");
    expect_read(IRQ_STATUS_ADDR, 32'h0, "reset value");
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "reset value");

    // Unused bits read 0
    check_masks(PIC_CONFIG_ADDR, 32'hFFFF_F99F, 32'h0000_099F, 32'h0000_0110);
    check_masks(PIC_SIZE_ADDR, 32'hFFFF_FFFF, 32'h0000_7F7F, 32'h0000_4478);
    check_masks(PIC_SIZE_ADDR, 32'h1234_5678, 32'h0000_5678, 32'h0000_4478);
    check_masks(STRIPE_ADDR, 32'hFFFF_FFFF, 32'h0000_7F7F, 32'h0000_0100);
    check_masks(RC_TARGET_ADDR, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0);
    check_masks(RC_R_INV_ADDR, 32'hA5A5_5A5A, 32'h0000_5A5A, 32'h0);
    check_masks(RC_AVG_ACT_ADDR, 32'h5A5A_A5A5, 32'h0000_A5A5, 32'h0);
    check_masks(RC_FULL_I_ADDR, 32'h0080_0000, 32'hFF80_0000, 32'h0);
    check_masks(RC_FULL_I_ADDR, 32'hFF7F_FFFF, 32'h007F_FFFF, 32'h0);
    check_masks(RC_FULL_I_ADDR, 32'h1234_5678, 32'h0034_5678, 32'h0);
    check_masks(RC_FULL_P_ADDR, 32'hAB34_5678, 32'h0034_5678, 32'h0);
    check_masks(RC_FULL_P_ADDR, 32'h00C0_0001, 32'hFFC0_0001, 32'h0);
    check_masks(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 32'h0000_0003, 32'h0);
    if (revision >= REVISION_FIXED) begin
      check_masks(RC_FIXED_ADDR, 32'hFFFF_FFFF, 32'h0000_003F, 32'h0);
      check_masks(RC_FIXED_ADDR, 32'hFFFF_FFE0, 32'h0000_0020, 32'h0);
      check_masks(RC_FIXED_ADDR, 32'h0000_0015, 32'h0000_0015, 32'h0);
    end
    reg_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after a clear");

    // Misaligned and unmapped addresses. From the fixed-quantizer change on, 0x03C is RC_FIXED,
    // and two of its misaligned or aliased neighbours take its place in the list.
    for (int index = 0; index < (revision >= REVISION_FIXED ? 17 : 16); index = index + 1) begin
      logic [11:0] address;
      case (index)
        0: address = 12'h001;
        1: address = 12'h002;
        2: address = 12'h003;
        3: address = 12'h00D;
        4: address = 12'h041;
        5: address = 12'h046;
        6: address = 12'h402;
        7: address = 12'h5FF;
        8: address = revision >= REVISION_FIXED ? 12'h03E : 12'h03C;
        9: address = 12'h048;
        10: address = 12'h100;
        11: address = 12'h3FC;
        12: address = 12'h600;
        13: address = 12'h800;
        14: address = 12'hFFC;
        15: address = 12'h04C;
        default: address = 12'h83C;
      endcase
      expect_read_error(address, "address outside the map");
      expect_write_error(address, 32'hFFFF_FFFF, "address outside the map");
    end
    check_reset_values("after refused accesses");
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "after refused accesses");

    // Writes to read-only registers
    expect_write_error(ID_ADDR, 32'h0, "read-only ID");
    expect_write_error(STATUS_ADDR, 32'hFFFF_FFFF, "read-only STATUS");
    expect_write_error(FRAME_COST_ADDR, 32'hFFFF_FFFF, "read-only FRAME_COST");
    expect_write_error(FIELD_COST_ADDR, 32'hFFFF_FFFF, "read-only FIELD_COST");
    expect_write_error(ACT_SUM_ADDR, 32'hFFFF_FFFF, "read-only ACT_SUM");
    expect_write_error(MB_COUNT_ADDR, 32'hFFFF_FFFF, "read-only MB_COUNT");

    // Out-of-range f_code
    expect_write_error(PIC_CONFIG_ADDR, 32'h0000_0101, "f_code_h of 0");
    expect_write_error(PIC_CONFIG_ADDR, 32'h0000_0011, "f_code_v of 0");
    expect_write_error(PIC_CONFIG_ADDR, 32'h0000_01A1, "f_code_h of 10");
    expect_write_error(PIC_CONFIG_ADDR, 32'h0000_0F11, "f_code_v of 15");
    check_reset_values("after refused writes");

    // Refuse out-of-range starts
    check_refused_start(32'h0000_4400, 32'h0000_0100, "START with width_mb 0");
    check_refused_start(32'h0000_0078, 32'h0000_0100, "START with height_mb 0");
    check_refused_start(32'h0000_4478, 32'h0000_0000, "START with row_count 0");
    check_refused_start(32'h0000_4479, 32'h0000_0100, "START with width_mb 121");
    check_refused_start(32'h0000_447F, 32'h0000_0100, "START with width_mb 127");
    check_refused_start(32'h0000_4578, 32'h0000_0100, "START with height_mb 69");
    check_refused_start(32'h0000_0478, 32'h0000_0203, "START with first_row + row_count over height_mb");
    reg_write(PIC_SIZE_ADDR, 32'h0000_4478);
    reg_write(STRIPE_ADDR, 32'h0000_0100);
    check_reset_values("after refused starts");
  endtask

  // Accesses during a picture
  task automatic registers_during_picture();
    logic [11:0] address;
    logic [31:0] data;
    note("register checks during a picture");
    expect_write_error(CONTROL_ADDR, 32'h1, "START while a picture is in progress");
    refused_qtable_word = 0;
    for (int word = 127; word >= 0; word = word - 1) begin
      if (qtable_written[word]) begin
        refused_qtable_word = word;
      end
    end
    address = QTABLE_ADDR + 12'(4 * refused_qtable_word);
    expect_read_error(address, "QTABLE read during a picture");
    expect_write_error(address, ~qtable_shadow[refused_qtable_word], "QTABLE write during a picture");
    expect_write_error(RC_FULL_I_ADDR, 32'h0012_3456, "RC_FULL_I write during a picture");
    expect_write_error(RC_FULL_P_ADDR, 32'h0012_3456, "RC_FULL_P write during a picture");

    // Alter the settings until the picture ends. The running picture must keep its
    // working copies.
    for (int index = 0; index < 6; index = index + 1) begin
      address = PIC_CONFIG_ADDR + 12'(4 * index);
      reg_read(address, data);
      saved_settings[index] = data;
      case (index)
        0: data = data ^ 32'h0000_000F;
        1: data = data ^ 32'h0000_0101;
        2: data = data ^ 32'h0000_0101;
        3: data = data ^ 32'h0000_5555;
        4: data = data ^ 32'h0000_AAAA;
        default: data = data ^ 32'h0000_00FF;
      endcase
      reg_write(address, data);
      expect_read(address, data, "setting written during a picture");
    end
    if (revision >= REVISION_FIXED) begin
      reg_read(RC_FIXED_ADDR, saved_fixed);
      reg_write(RC_FIXED_ADDR, saved_fixed ^ 32'h0000_003F);
      expect_read(RC_FIXED_ADDR, saved_fixed ^ 32'h0000_003F, "RC_FIXED written during a picture");
    end
    settings_altered = 1'b1;
  endtask

  task automatic restore_settings();
    for (int index = 0; index < 6; index = index + 1) begin
      reg_write(PIC_CONFIG_ADDR + 12'(4 * index), saved_settings[index]);
      expect_read(PIC_CONFIG_ADDR + 12'(4 * index), saved_settings[index], "restored setting");
    end
    if (revision >= REVISION_FIXED) begin
      reg_write(RC_FIXED_ADDR, saved_fixed);
      expect_read(RC_FIXED_ADDR, saved_fixed, "restored RC_FIXED");
    end
    settings_altered = 1'b0;
    if (qtable_written[refused_qtable_word]) begin
      expect_read(QTABLE_ADDR + 12'(4 * refused_qtable_word), qtable_shadow[refused_qtable_word],
                  "QTABLE word after a refused write");
    end else begin
      fail("the program writes no QTABLE word, so a refused QTABLE write cannot be read back");
    end
  endtask

  // Accesses while rst_n is held
  task automatic core_reset_hold_checks();
    logic [31:0] status;
    bit [1:0]    saved;
    core_reset_settled = 1'b1;
    expect_read_error(ID_ADDR, "ID read while rst_n is asserted");
    expect_read_error(STATUS_ADDR, "STATUS read while rst_n is asserted");
    expect_write_error(PIC_SIZE_ADDR, 32'h0000_2211, "PIC_SIZE write while rst_n is asserted");
    expect_write_error(CONTROL_ADDR, 32'h1, "START while rst_n is asserted");
    expect_read_error(QTABLE_ADDR, "QTABLE read while rst_n is asserted");
    saved = irq_enable;
    reg_read(IRQ_STATUS_ADDR, status);
    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    expect_read(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE while rst_n is asserted");
    idle_pclk(3);
    reg_write(IRQ_ENABLE_ADDR, {30'd0, saved});
    expect_read(IRQ_ENABLE_ADDR, {30'd0, saved}, "IRQ_ENABLE while rst_n is asserted");
    core_reset_settled = 1'b0;
  endtask

  // Distance from a time to the nearest rising edge of pclk
  function automatic real pclk_edge_distance(input real time_ns);
    real offset;
    offset = time_ns - pclk_phase_ns - pclk_delay_ns - 10.0;
    offset = offset - 20.0 * $floor(offset / 20.0);
    return (offset < 10.0) ? offset : 20.0 - offset;
  endfunction

  // Release rst_n 1 ns after a clk edge whose second successor, where the core leaves reset,
  // lies at least 2 ns from a pclk edge, so that each probe below has one right answer
  task automatic release_core_reset();
    logic [31:0] data;
    bit          error_response;
    int          waits;
    int          probe;

    forever begin
      @(posedge clk);
      if (pclk_edge_distance($realtime + 2.0 * clk_period_ns) >= 2.0) begin
        break;
      end
    end
    #(1ns);
    rst_n = 1'b1;
    probe = (seed + core_release_count) % 3;
    core_release_count = core_release_count + 1;

    // Probe the first pclk cycles
    case (probe)
      0: begin
        apb_access(1'b0, ID_ADDR, 32'd0, data, error_response, waits);
        note($sformatf("read in the first pclk cycle after rst_n release: %s after %0d wait states",
                       choose(error_response, "pslverr", "OKAY"), waits));
        if (!error_response || waits != 0) begin
          fail("read in the first pclk cycle after rst_n release not answered with pslverr at once");
        end
      end
      1: begin
        repeat (2) begin
          @(posedge clk);
        end
        apb_access(1'b1, PIC_SIZE_ADDR, 32'h0000_2211, data, error_response, waits);
        note($sformatf("write sampled at the second pclk edge after the core left reset: %s after %0d wait states",
                       choose(error_response, "pslverr", "OKAY"), waits));
        if (!error_response || waits != 0) begin
          fail("write sampled at the second pclk edge after the core left reset not answered with pslverr at once");
        end
      end
      default: begin
        repeat (2) begin
          @(posedge clk);
        end
        @(posedge pclk);
        apb_access(1'b0, ID_ADDR, 32'd0, data, error_response, waits);
        note($sformatf("read sampled at the third pclk edge after the core left reset: %s after %0d wait states",
                       choose(error_response, "pslverr", "OKAY"), waits));
        if (error_response) begin
          fail("read sampled at the third pclk edge after the core left reset answered with pslverr");
        end else if (data !== id_value()) begin
          fail($sformatf("read sampled at the third pclk edge after the core left reset gives %08h", data));
        end
      end
    endcase
    wait_core_up("after rst_n release");
    expect_read(ID_ADDR, id_value(), "after rst_n release");
  endtask

  task automatic registers_after_program();
    logic [31:0] data;
    note("register checks after the program");
    irq_enable_sweep();

    // QTABLE outside a picture
    for (int word = 0; word < 128; word = word + 41) begin
      reg_write(QTABLE_ADDR + 12'(4 * word), 32'h5A00_00A5 ^ word);
      expect_read(QTABLE_ADDR + 12'(4 * word), 32'h5A00_00A5 ^ word, "QTABLE outside a picture");
    end

    // Hold a core reset
    note("core reset held after the program");
    if (revision >= REVISION_FIXED) begin
      reg_write(RC_FIXED_ADDR, 32'h0000_002A);
      expect_read(RC_FIXED_ADDR, 32'h0000_002A, "RC_FIXED before a core reset");
    end
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    reg_write(IRQ_STATUS_ADDR, 32'h3);
    @(posedge clk);
    #(random_offset_ns(clk_period_ns) * 1ns);
    assert_core_reset();
    idle_pclk(8);
    core_reset_hold_checks();
    release_core_reset();
    check_reset_values("after a core reset");
    expect_read(IRQ_ENABLE_ADDR, 32'h1, "IRQ_ENABLE kept through a core reset");
    expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS kept through a core reset");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Core reset in the middle of a picture

  // The first reset comes while every sender is busy, the second while a record is
  // held on dec_*
  task automatic core_reset_in_picture(input bit record_waiting);
    logic [31:0] stripe;
    int          timeout;
    note($sformatf("core reset in the middle of the picture, %s", choose(record_waiting,
                   "with a record waiting", "with input words in flight")));
    reset_injected = 1'b1;
    reg_read(STRIPE_ADDR, stripe);

    // Leave RC_FIXED set, for the reset to clear
    if (revision >= REVISION_FIXED) begin
      reg_write(RC_FIXED_ADDR, 32'h0000_0035);
    end

    // Keep a record waiting on dec_*
    if (record_waiting) begin
      ready_mode = READY_HOLD_LOW;
      timeout = 0;
      while (dec_valid !== 1'b1 && timeout < 50000) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      if (dec_valid !== 1'b1) begin
        fail("no record became valid while dec_ready was held low");
      end
    end

    // Cut a waiting core read
    apb_request(1'b0, STRIPE_ADDR, 32'd0, CUT_RST_N, random_below(2));
    if (rst_n) begin
      fail("the read completed before rst_n could be asserted");
      assert_core_reset();
    end
    if (!apb_result_completed) begin
      fail("read in flight at the core reset never completes");
    end else if (apb_result_error) begin
      note("read in flight at the core reset ended with pslverr");
    end else if (apb_result_rdata !== stripe) begin
      fail($sformatf("read in flight at the core reset completed with %08h, expected %08h", apb_result_rdata, stripe));
    end else begin
      note("read in flight at the core reset completed with its data");
    end

    // Hold and release
    idle_pclk(6);
    core_reset_hold_checks();
    idle_pclk(2);
    release_core_reset();
    check_reset_values("after a core reset in a picture");
    irq_events_possible = 1'b0;
    ready_mode = READY_ALWAYS;

    // Rewind senders and monitor
    @(posedge clk);
    rewind <= 1'b1;
    repeat (2) begin
      @(posedge clk);
    end
    rewind <= 1'b0;
    note("replaying the case from its start");
  endtask

  // ------------------------------------------------------------------
  // APB reset in the middle of a picture and of an access

  task automatic apb_reset_cut(input int kind);
    logic [11:0] address;
    logic [31:0] original;
    logic [31:0] written;
    logic [31:0] data;
    bit          write;
    int          cut_wait;
    bit [1:0]    saved;

    saved = irq_enable;
    case (kind)
      0: begin
        address = STATUS_ADDR;
        write = 1'b0;
        cut_wait = -1;
      end
      1: begin
        address = PIC_SIZE_ADDR;
        write = 1'b0;
        cut_wait = 1;
      end
      2: begin
        address = RC_TARGET_ADDR;
        write = 1'b1;
        cut_wait = random_below(3);
      end
      3: begin
        address = RC_AVG_ACT_ADDR;
        write = 1'b1;
        cut_wait = -1;
      end
      4: begin
        address = STRIPE_ADDR;
        write = 1'b0;
        cut_wait = 2 + random_below(5);
      end
      6: begin
        address = RC_FIXED_ADDR;
        write = 1'b1;
        cut_wait = random_below(4) - 1;
      end
      default: begin
        address = ID_ADDR;
        write = 1'b0;
        cut_wait = random_below(3);
      end
    endcase
    original = 32'd0;
    written = 32'd0;
    if (write) begin
      reg_read(address, original);
      written = original ^ (address == RC_FIXED_ADDR ? 32'h0000_002A : 32'h0000_5A5A);
    end

    // Cut the access
    apb_request(write, address, written, CUT_PRESETN, cut_wait);
    note($sformatf("presetn asserted during %s 0x%03h, %s", choose(write, "write", "read"), address,
                   choose(cut_wait < 0, "in the setup phase",
                          choose(apb_result_completed, "after it completed",
                                 $sformatf("after %0d wait states", cut_wait)))));

    // Hold, release and access at once
    idle_pclk(2 + random_below(4));
    #(random_offset_ns(20.0) * 1ns);
    presetn = 1'b1;
    presetn_release_pclk = pclk_cycle;
    if (write) begin
      reg_read(address, data);
      if (data !== original && data !== written) begin
        fail($sformatf("write cut by presetn leaves %08h at 0x%03h, neither %08h nor %08h",
                       data, address, original, written));
      end
      reg_write(address, original);
      expect_read(address, original, "register after a write cut by presetn");
    end else begin
      expect_read(ID_ADDR, id_value(), "first access after presetn release");
    end
    expect_read(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after presetn");
    reg_read(IRQ_STATUS_ADDR, data);
    reg_write(IRQ_ENABLE_ADDR, {30'd0, saved});
  endtask

  task automatic apb_reset_in_picture();
    note("APB resets in the middle of the picture");
    reset_injected = 1'b1;
    for (int kind = 0; kind < 5; kind = kind + 1) begin
      apb_reset_cut(kind);
    end
    if (revision >= REVISION_FIXED) begin
      apb_reset_cut(6);
    end
  endtask

  // ------------------------------------------------------------------
  // Test sequence

  task automatic configure_test();
    ready_mode = READY_ALWAYS;
    ready_mode_default = READY_ALWAYS;
    gap_percent = 7'd0;
    interval_limited = 1'b0;
    case (test_name)
      "workload", "modes", "ratecontrol", "edges", "registers": begin
        interval_limited = 1'b1;
      end
      "core_reset": begin
      end
      "backpressure": begin
        gap_percent = 7'd30;
      end
      "apb_reset": begin
        gap_percent = 7'd10;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        abort_run = 1'b1;
      end
    endcase
  endtask

  // Vary the receiver
  always @(posedge clk) begin
    if (test_name == "backpressure" && ready_mode != READY_HOLD_LOW && random_below(2000) == 0) begin
      ready_mode = random_below(4);
    end
  end

  // Hold back the chroma of one macroblock
  always @(posedge clk) begin
    if (test_name == "backpressure" && !finished) begin
      if (late_chroma_left > 0) begin
        late_chroma_left = late_chroma_left - 1;
        if (late_chroma_left == 0) begin
          cur_hold <= 1'b0;
          note("cur_data offered again");
        end
      end else if (late_chroma_word >= 0 && cur_moved >= late_chroma_word) begin
        cur_hold <= 1'b1;
        late_chroma_left = CHROMA_HOLD;
        late_chroma_word = -1;
        note($sformatf("cur_data held after %0d words, between the luma and chroma of a macroblock", cur_moved));
      end
    end
  end

  // Hold the chroma of the hook picture's third macroblock for longer than a macroblock takes,
  // so that the unit finishes the one before it while these pels are still incomplete
  task automatic place_late_chroma();
    if (test_name != "backpressure") begin
      return;
    end
    if (picture_size[hook_picture] < 3) begin
      fail("the case has no picture of three macroblocks for the late chroma");
      return;
    end
    late_chroma_word = (hook_picture > 0 ? cur_through[hook_picture - 1] : 0) + 96 * 2 + 64;
  endtask

  task automatic drain_and_check();
    int wait_cycles;
    wait_cycles = 0;
    while (!abort_run && received < expected_count && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (200) begin
      @(posedge clk);
    end
    if (received != expected_count) begin
      fail($sformatf("%0d of %0d records received", received, expected_count));
    end
    if (!abort_run) begin
      if (cur_moved != cur_source.count || mv_moved != mv_source.count || ref_moved != ref_source.count) begin
        fail($sformatf("inputs taken: cur %0d of %0d, mv %0d of %0d, ref %0d of %0d", cur_moved, cur_source.count,
                       mv_moved, mv_source.count, ref_moved, ref_source.count));
      end
    end
  endtask

  initial begin : main
    bit interrupted;

    // Settings and initial state
    errors = 0;
    first_error = "";
    finished = 1'b0;
    abort_run = 1'b0;
    clk_cycle = 0;
    pclk_cycle = 0;
    last_progress = 0;
    cur_moved = 0;
    mv_moved = 0;
    ref_moved = 0;
    cur_allowed = 0;
    mv_allowed = 0;
    ref_allowed = 0;
    received = 0;
    pictures_received = 0;
    pictures_done = 0;
    done_countdown = 0;
    picture_running = 1'b0;
    current_picture = 0;
    streams_quiet = 1'b1;
    idle_since = 0;
    previous_record_valid = 1'b0;
    previous_record_cycle = 0;
    longest_interval = 0;
    ready_delay = 0;
    output_pending = 1'b0;
    output_pending_data = '0;
    core_reset_seen = 1'b0;
    apb_reset_seen = 1'b0;
    core_reset_settled = 1'b0;
    presetn_release_pclk = 0;
    core_release_count = 0;
    interval_limited = 1'b0;
    late_chroma_word = -1;
    late_chroma_left = 0;
    cur_hold = 1'b0;
    lanes = 0;
    irq_known = 2'b11;
    irq_value = 2'b00;
    irq_enable = 2'b00;
    irq_model_pclk = 0;
    irq_events_possible = 1'b0;
    irq_vector_expect = 0;
    reset_injected = 1'b0;
    settings_altered = 1'b0;
    refused_qtable_word = 0;
    aligned_picture = -1;
    aligned_mv_cycle = 0;
    for (int word = 0; word < 128; word = word + 1) begin
      qtable_shadow[word] = 32'd0;
      qtable_written[word] = 1'b0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    rewind = 1'b0;
    dec_ready = 1'b0;
    ready_mode = READY_ALWAYS;
    gap_percent = 7'd0;
    test_name = "workload";
    case_name = "workload";
    seed = 1;
    revision = 1;
    max_cycles = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%d", revision));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    clk_period_ns = 13.333;
    pclk_phase_ns = 3.7;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    random_state = {32'h2545_F491, seed} | 64'h1;
    $display("MDU testbench: test %s, case %s, revision %0d, seed %0d, clk %0.3f ns, pclk phase %0.3f ns",
             test_name, case_name, revision, seed, clk_period_ns, pclk_phase_ns);
    if (revision < 1 || revision > REVISION_LAST) begin
      fail($sformatf("unknown revision %0d", revision));
      abort_run = 1'b1;
    end

    configure_test();
    if (!abort_run) begin
      load_case();
    end
    if (!abort_run) begin
      place_late_chroma();
    end
    if (max_cycles == 0) begin
      max_cycles = 400000 + 2 * longint'(expected_count) * (2560 / 2 + 80) * 2;
    end

    // Reset and wait for the core
    reset_both();
    if (!abort_run) begin
      wait_core_up("after reset");
    end
    if (!abort_run) begin
      read_identity();
    end
    if (!abort_run && test_name == "registers") begin
      registers_after_reset();
    end

    // Run the case, replaying it after each core reset
    if (!abort_run) begin
      for (int pass = 0; pass < 3 && !abort_run; pass = pass + 1) begin
        run_program(pass, interrupted);
        if (!interrupted) begin
          break;
        end
      end
    end
    if (!abort_run && test_name == "registers") begin
      registers_after_program();
    end
    drain_and_check();
    if (!abort_run && (test_name == "core_reset" || test_name == "apb_reset") && !reset_injected) begin
      fail("the picture ended before the reset could be applied");
    end
    finish_run("");
  end

endmodule
