// Prediction former read sequence
module mdu_pred_units (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [2:0]  start_slot,
    input  wire [3:0]  start_modes,
    input  wire [62:0] start_mv,

    input  wire        unit_take,
    output reg         unit_valid,
    output reg  [1:0]  unit_emit,
    output reg  [1:0]  unit_combine,
    output reg         unit_comp,
    output reg  [1:0]  line_valid,
    output reg  [5:0]  line_mem,
    output reg  [7:0]  line_row,
    output reg  [9:0]  line_word,
    output reg  [3:0]  line_offset,
    output reg  [1:0]  line_hx,
    output reg  [3:0]  line_vmode,
    output reg         line_stream
);

    // Block types: how a block's reference streams are laid on the two line processors.
    // SINGLE has one stream on the first processor. FRAME_FIELD reads the two lines of a
    // frame-vector half-pel pair on the two processors. SPLIT gives each processor one field
    // parity of a frame-order block. PAIR and QUAD are the dual-prime field-order and
    // frame-order blocks, with the same-parity stream first and the derived stream second.
    localparam TYPE_SINGLE = 3'd0;
    localparam TYPE_FRAME_FIELD = 3'd1;
    localparam TYPE_SPLIT = 3'd2;
    localparam TYPE_PAIR = 3'd3;
    localparam TYPE_QUAD = 3'd4;

    // Ways of joining the two line processors
    localparam COMBINE_SUM = 2'd0;
    localparam COMBINE_AVERAGE = 2'd1;
    localparam COMBINE_SPLIT = 2'd2;

    // Vertical filter of one line processor
    localparam VERTICAL_PREVIOUS = 2'd0;
    localparam VERTICAL_DOUBLE = 2'd1;
    localparam VERTICAL_RAW = 2'd2;

    // Stream kinds
    localparam KIND_FRAME = 2'd0;
    localparam KIND_FIELD = 2'd1;
    localparam KIND_FRAME_FIELD = 2'd2;

    // Vector numbers
    localparam VECTOR_FRAME = 3'd0;
    localparam VECTOR_FIELD0 = 3'd1;
    localparam VECTOR_FIELD1 = 3'd2;
    localparam VECTOR_DUAL = 3'd3;
    localparam VECTOR_DERIVED0 = 3'd4;
    localparam VECTOR_DERIVED1 = 3'd5;

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_DUAL = 3'd1;
    localparam PHASE_DERIVED = 3'd2;
    localparam PHASE_CHROMA = 3'd3;
    localparam PHASE_FIRST = 3'd4;
    localparam PHASE_RUN = 3'd5;

    reg [2:0]  phase;
    reg [2:0]  slot;
    reg [3:1]  modes;
    reg        select0;
    reg        select1;
    reg [1:0]  dm_x;
    reg [1:0]  dm_y;
    reg [7:0]  near_x;
    reg [7:0]  far_x;
    reg [6:0]  near_y;
    reg [6:0]  far_y;

    // Vectors 0..5, luma and chroma, 8-bit horizontal and 7-bit vertical
    reg [47:0] luma_x;
    reg [41:0] luma_y;
    reg [47:0] chroma_x;
    reg [41:0] chroma_y;

    // Block after the current one
    reg [1:0]  next_mode;
    reg [3:0]  next_block;
    reg        next_exists;
    reg        next_ready;
    reg [2:0]  next_type;
    reg [63:0] next_desc;

    // Current block, and the unit chosen from it ahead of the output registers
    reg        block_loaded;
    reg [2:0]  block_type;
    reg        block_chroma;
    reg        block_comp;
    reg [63:0] block_desc;
    reg        chosen_valid;
    reg [3:0]  chosen_k;
    reg        chosen_q;
    reg        chosen_last;
    reg [2:0]  chosen_type;
    reg        chosen_chroma;
    reg        chosen_comp;
    reg [31:0] chosen_desc;

    // Describe one stream: window line of unit 0, step of two lines, first word, pel offset
    // and half-pel flags. Unit 0 is the line above the first output line, and only a stream
    // with vertical half-pel reads it.
    function [15:0] stream_desc;
        input [2:0] slot_in;
        input       chroma;
        input [2:0] block;
        input [1:0] kind;
        input       second;
        input       select;
        input [7:0] vx;
        input [6:0] vy;
        reg   [6:0] column;
        reg   [5:0] top;
        reg   [5:0] base;
        reg         step2;
        reg   [4:0] word;
        reg   [3:0] by;
        begin
            by = (!block[2] && block[1]) ? 4'd8 : 4'd0;
            if (chroma) begin
                column = {1'b0, slot_in, 3'b000} + {1'b0, vx[6:1]};
                word = {1'b0, column[5:2]};
                if (kind == KIND_FIELD) begin
                    top = 6'd12 + {vy[5:1], 1'b0} + {5'd0, select};
                    step2 = 1'b1;
                    base = top - (vy[0] ? 6'd0 : 6'd2);
                end else begin
                    top = 6'd12 + vy[6:1];
                    step2 = 1'b0;
                    base = top - (vy[0] ? 6'd0 : 6'd1);
                end
            end else begin
                column = {slot_in, 4'b0000} + {3'b000, block[0], 3'b000} + vx[7:1];
                word = column[6:2];
                if (kind == KIND_FIELD) begin
                    top = 6'd24 + {2'b00, by} + {vy[5:1], 1'b0} + {5'd0, select};
                    step2 = 1'b1;
                    base = top - (vy[0] ? 6'd0 : 6'd2);
                end else if (kind == KIND_FRAME_FIELD) begin
                    top = 6'd24 + {5'd0, block[1]} + vy[6:1] + {5'd0, second};
                    step2 = 1'b1;
                    base = top;
                end else begin
                    top = 6'd24 + {2'b00, by} + vy[6:1];
                    step2 = 1'b0;
                    base = top - (vy[0] ? 6'd0 : 6'd1);
                end
            end
            stream_desc = {base, step2, word, column[1:0], vx[0], vy[0]};
        end
    endfunction

    // Divide by two, truncating toward zero
    function [7:0] halve_x;
        input [7:0] value;
        begin
            halve_x = {value[7], value[7:1]} + {7'd0, value[7] & value[0]};
        end
    endfunction

    function [6:0] halve_y;
        input [6:0] value;
        begin
            halve_y = {value[6], value[6:1]} + {6'd0, value[6] & value[0]};
        end
    endfunction

    // Pick the vectors of the next block's four streams
    reg [2:0] pick_type;
    reg [1:0] pick_kind;
    reg [2:0] pick_vector0;
    reg [2:0] pick_vector1;
    reg [2:0] pick_vector2;
    reg [2:0] pick_vector3;
    reg       pick_select0;
    reg       pick_select1;
    reg       pick_select2;
    reg       pick_select3;

    wire next_chroma = next_block[3];
    wire next_field_order = !next_block[3] && next_block[2];
    wire next_parity = next_block[1];

    always @* begin
        pick_type = TYPE_SINGLE;
        pick_kind = KIND_FRAME;
        pick_vector0 = VECTOR_FRAME;
        pick_vector1 = VECTOR_FRAME;
        pick_vector2 = VECTOR_FRAME;
        pick_vector3 = VECTOR_FRAME;
        pick_select0 = 1'b0;
        pick_select1 = 1'b0;
        pick_select2 = 1'b0;
        pick_select3 = 1'b0;
        case (next_mode)
            2'd1: begin
                if (next_field_order) begin
                    pick_type = TYPE_FRAME_FIELD;
                    pick_kind = KIND_FRAME_FIELD;
                end
            end
            2'd2: begin
                pick_kind = KIND_FIELD;
                if (next_field_order) begin
                    pick_type = TYPE_SINGLE;
                    pick_vector0 = next_parity ? VECTOR_FIELD1 : VECTOR_FIELD0;
                    pick_select0 = next_parity ? select1 : select0;
                end else begin
                    pick_type = TYPE_SPLIT;
                    pick_vector0 = VECTOR_FIELD0;
                    pick_select0 = select0;
                    pick_vector2 = VECTOR_FIELD1;
                    pick_select2 = select1;
                end
            end
            default: begin
                pick_kind = KIND_FIELD;
                if (next_field_order) begin
                    pick_type = TYPE_PAIR;
                    pick_vector0 = VECTOR_DUAL;
                    pick_select0 = next_parity;
                    pick_vector2 = next_parity ? VECTOR_DERIVED1 : VECTOR_DERIVED0;
                    pick_select2 = !next_parity;
                end else begin
                    pick_type = TYPE_QUAD;
                    pick_vector0 = VECTOR_DUAL;
                    pick_select0 = 1'b0;
                    pick_vector1 = VECTOR_DUAL;
                    pick_select1 = 1'b1;
                    pick_vector2 = VECTOR_DERIVED0;
                    pick_select2 = 1'b1;
                    pick_vector3 = VECTOR_DERIVED1;
                    pick_select3 = 1'b0;
                end
            end
        endcase
    end

    wire [47:0] vector_x = next_chroma ? chroma_x : luma_x;
    wire [41:0] vector_y = next_chroma ? chroma_y : luma_y;

    wire [15:0] desc0 = stream_desc(slot, next_chroma, next_block[2:0], pick_kind, 1'b0, pick_select0,
                                    vector_x[8*pick_vector0 +: 8], vector_y[7*pick_vector0 +: 7]);
    wire [15:0] desc1 = stream_desc(slot, next_chroma, next_block[2:0], pick_kind, 1'b0, pick_select1,
                                    vector_x[8*pick_vector1 +: 8], vector_y[7*pick_vector1 +: 7]);
    wire [15:0] desc2 = stream_desc(slot, next_chroma, next_block[2:0], pick_kind, 1'b1, pick_select2,
                                    vector_x[8*pick_vector2 +: 8], vector_y[7*pick_vector2 +: 7]);
    wire [15:0] desc3 = stream_desc(slot, next_chroma, next_block[2:0], pick_kind, 1'b0, pick_select3,
                                    vector_x[8*pick_vector3 +: 8], vector_y[7*pick_vector3 +: 7]);

    // Step to the block after the next one
    reg [1:0] follow_mode;
    reg       follow_exists;

    always @* begin
        follow_mode = next_mode;
        follow_exists = 1'b1;
        if (next_block == 4'd9) begin
            if (next_mode == 2'd1 && modes[2]) begin
                follow_mode = 2'd2;
            end else if (next_mode != 2'd3 && modes[3]) begin
                follow_mode = 2'd3;
            end else begin
                follow_exists = 1'b0;
            end
        end
    end

    // Choose the next unit: the next one of this block or the first of the next block.
    // A block starts at unit 0 only if one of its streams has vertical half-pel.
    wire        advance_pick;
    wire        continuing = block_loaded && !chosen_last;
    wire        switching = !continuing && next_exists && next_ready && (phase == PHASE_RUN);

    wire [2:0]  form_type = switching ? next_type : block_type;
    wire [63:0] form_desc = switching ? next_desc : block_desc;

    wire hy0 = form_desc[0];
    wire hy1 = form_desc[16];
    wire hy2 = form_desc[32];
    wire hy3 = form_desc[48];

    reg [3:0] form_k;
    reg       form_q;
    reg [3:0] form_k_last;

    always @* begin
        form_k_last = 4'd8;
        if (form_type == TYPE_FRAME_FIELD) begin
            form_k_last = 4'd7;
        end else if (form_type == TYPE_SPLIT || form_type == TYPE_QUAD) begin
            form_k_last = 4'd4;
        end

        if (switching) begin
            form_q = 1'b0;
            form_k = 4'd1;
            case (form_type)
                TYPE_FRAME_FIELD: form_k = 4'd0;
                TYPE_SINGLE: form_k = hy0 ? 4'd0 : 4'd1;
                TYPE_QUAD: begin
                    if (hy0 || hy2) begin
                        form_k = 4'd0;
                    end else if (hy1 || hy3) begin
                        form_k = 4'd0;
                        form_q = 1'b1;
                    end
                end
                default: form_k = (hy0 || hy2) ? 4'd0 : 4'd1;
            endcase
        end else if (form_type == TYPE_QUAD && !chosen_q && (chosen_k != 4'd0 || hy1 || hy3)) begin
            form_k = chosen_k;
            form_q = 1'b1;
        end else begin
            form_k = chosen_k + 4'd1;
            form_q = 1'b0;
        end
    end

    wire form_last = (form_k == form_k_last) && (form_type != TYPE_QUAD || form_q);

    // Expand the chosen unit into the lines of both processors
    reg [1:0] form_valid;
    reg [5:0] form_mem;
    reg [7:0] form_row;
    reg [9:0] form_word;
    reg [3:0] form_offset;
    reg [1:0] form_hx;
    reg [3:0] form_vmode;
    reg [1:0] form_emit;
    reg [1:0] form_combine;

    reg [15:0] line_desc;
    reg [5:0]  line_y;
    integer    processor;

    always @* begin
        form_valid = 2'b00;
        form_mem = 6'd0;
        form_row = 8'd0;
        form_word = 10'd0;
        form_offset = 4'd0;
        form_hx = 2'b00;
        form_vmode = 4'd0;
        line_desc = 16'd0;
        line_y = 6'd0;
        for (processor = 0; processor < 2; processor = processor + 1) begin
            line_desc = chosen_desc[16*processor +: 16];
            line_y = line_desc[15:10] + (line_desc[9] ? {1'b0, chosen_k, 1'b0} : {2'b00, chosen_k});
            if (chosen_type == TYPE_SINGLE) begin
                form_valid[processor] = (processor == 0) && (chosen_k != 4'd0 || line_desc[0]);
            end else if (chosen_type == TYPE_FRAME_FIELD) begin
                form_valid[processor] = (processor == 0) || line_desc[0];
            end else begin
                form_valid[processor] = (chosen_k != 4'd0) || line_desc[0];
            end
            if (chosen_chroma) begin
                form_mem[3*processor +: 3] = {2'b10, line_y[0]};
                form_row[4*processor +: 4] = line_y[4:1];
            end else begin
                form_mem[3*processor +: 3] = {1'b0, line_y[1:0]};
                form_row[4*processor +: 4] = line_y[5:2];
            end
            form_word[5*processor +: 5] = line_desc[8:4];
            form_offset[2*processor +: 2] = line_desc[3:2];
            form_hx[processor] = line_desc[1];
            if (chosen_type == TYPE_FRAME_FIELD) begin
                form_vmode[2*processor +: 2] = (processor == 0 && !line_desc[0]) ? VERTICAL_DOUBLE : VERTICAL_RAW;
            end else begin
                form_vmode[2*processor +: 2] = line_desc[0] ? VERTICAL_PREVIOUS : VERTICAL_DOUBLE;
            end
        end

        if (chosen_type == TYPE_FRAME_FIELD) begin
            form_emit = 2'd1;
        end else if (chosen_k == 4'd0) begin
            form_emit = 2'd0;
        end else if (chosen_type == TYPE_SPLIT) begin
            form_emit = 2'd2;
        end else begin
            form_emit = 2'd1;
        end

        if (chosen_type == TYPE_SINGLE || chosen_type == TYPE_FRAME_FIELD) begin
            form_combine = COMBINE_SUM;
        end else if (chosen_type == TYPE_SPLIT) begin
            form_combine = COMBINE_SPLIT;
        end else begin
            form_combine = COMBINE_AVERAGE;
        end
    end

    // The chosen unit moves on to the output registers when they are free or taken
    wire head_load = chosen_valid && (!unit_valid || unit_take);
    assign advance_pick = !chosen_valid || head_load;

    // Macroblock set-up and block sequence
    wire [7:0] dual_x = luma_x[8*VECTOR_DUAL +: 8];
    wire [6:0] dual_y = luma_y[7*VECTOR_DUAL +: 7];
    wire       dual_x_positive = !dual_x[7] && (dual_x != 8'd0);
    wire       dual_y_positive = !dual_y[6] && (dual_y != 7'd0);
    wire [9:0] dual_x_wide = {{2{dual_x[7]}}, dual_x};
    wire [7:0] dual_y_wide = {dual_y[6], dual_y};
    wire [7:0] dm_x_wide = {{6{dm_x[1]}}, dm_x};
    wire [6:0] dm_y_wide = {{5{dm_y[1]}}, dm_y};

    wire [9:0] near_x_sum = dual_x_wide + {9'd0, dual_x_positive};
    wire [9:0] far_x_sum = dual_x_wide + {dual_x_wide[8:0], 1'b0} + {9'd0, dual_x_positive};
    wire [7:0] near_y_sum = dual_y_wide + {7'd0, dual_y_positive};
    wire [7:0] far_y_sum = dual_y_wide + {dual_y_wide[6:0], 1'b0} + {7'd0, dual_y_positive};

    wire [1:0] first_mode = modes[1] ? 2'd1 : modes[2] ? 2'd2 : 2'd3;

    integer vector;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            slot <= 3'd0;
            modes <= 3'd0;
            select0 <= 1'b0;
            select1 <= 1'b0;
            dm_x <= 2'd0;
            dm_y <= 2'd0;
            near_x <= 8'd0;
            far_x <= 8'd0;
            near_y <= 7'd0;
            far_y <= 7'd0;
            luma_x <= 48'd0;
            luma_y <= 42'd0;
            chroma_x <= 48'd0;
            chroma_y <= 42'd0;
            next_mode <= 2'd0;
            next_block <= 4'd0;
            next_exists <= 1'b0;
            next_ready <= 1'b0;
            next_type <= 3'd0;
            next_desc <= 64'd0;
            block_loaded <= 1'b0;
            block_type <= 3'd0;
            block_chroma <= 1'b0;
            block_comp <= 1'b0;
            block_desc <= 64'd0;
            chosen_valid <= 1'b0;
            chosen_k <= 4'd0;
            chosen_q <= 1'b0;
            chosen_last <= 1'b0;
            chosen_type <= 3'd0;
            chosen_chroma <= 1'b0;
            chosen_comp <= 1'b0;
            chosen_desc <= 32'd0;
            unit_valid <= 1'b0;
            unit_emit <= 2'd0;
            unit_combine <= 2'd0;
            unit_comp <= 1'b0;
            line_valid <= 2'b00;
            line_mem <= 6'd0;
            line_row <= 8'd0;
            line_word <= 10'd0;
            line_offset <= 4'd0;
            line_hx <= 2'b00;
            line_vmode <= 4'd0;
            line_stream <= 1'b0;
        end else begin
            // Prepare the descriptors of the next block one cycle ahead
            next_type <= pick_type;
            next_desc <= {desc3, desc2, desc1, desc0};
            next_ready <= !(switching && advance_pick) && (phase == PHASE_RUN);

            // Take a macroblock and prepare its vectors
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        slot <= start_slot;
                        modes <= start_modes[3:1];
                        luma_x <= {16'd0, start_mv[52:45], start_mv[37:30], start_mv[22:15], start_mv[7:0]};
                        luma_y <= {14'd0, start_mv[58], start_mv[58:53], start_mv[43], start_mv[43:38],
                                   start_mv[28], start_mv[28:23], start_mv[14:8]};
                        select0 <= start_mv[29];
                        select1 <= start_mv[44];
                        dm_x <= start_mv[60:59];
                        dm_y <= start_mv[62:61];
                        phase <= PHASE_DUAL;
                    end
                end

                // Form the dual-prime derived vectors in two steps
                PHASE_DUAL: begin
                    near_x <= near_x_sum[8:1];
                    far_x <= far_x_sum[8:1];
                    near_y <= near_y_sum[7:1];
                    far_y <= far_y_sum[7:1];
                    phase <= PHASE_DERIVED;
                end

                PHASE_DERIVED: begin
                    luma_x[8*VECTOR_DERIVED0 +: 8] <= near_x + dm_x_wide;
                    luma_x[8*VECTOR_DERIVED1 +: 8] <= far_x + dm_x_wide;
                    luma_y[7*VECTOR_DERIVED0 +: 7] <= near_y - 7'd1 + dm_y_wide;
                    luma_y[7*VECTOR_DERIVED1 +: 7] <= far_y + 7'd1 + dm_y_wide;
                    phase <= PHASE_CHROMA;
                end

                // Halve every vector toward zero for chroma
                PHASE_CHROMA: begin
                    for (vector = 0; vector < 6; vector = vector + 1) begin
                        chroma_x[8*vector +: 8] <= halve_x(luma_x[8*vector +: 8]);
                        chroma_y[7*vector +: 7] <= halve_y(luma_y[7*vector +: 7]);
                    end
                    next_mode <= first_mode;
                    next_block <= 4'd0;
                    next_exists <= (modes != 3'd0);
                    phase <= (modes != 3'd0) ? PHASE_FIRST : PHASE_IDLE;
                end

                PHASE_FIRST: begin
                    phase <= PHASE_RUN;
                end

                default: begin
                    if (!next_exists && !block_loaded && !chosen_valid && !unit_valid) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase

            // Choose the next unit, switching blocks after the last unit of one
            if (advance_pick) begin
                if (continuing || switching) begin
                    chosen_valid <= 1'b1;
                    chosen_k <= form_k;
                    chosen_q <= form_q;
                    chosen_last <= form_last;
                    chosen_type <= form_type;
                    chosen_chroma <= switching ? next_block[3] : block_chroma;
                    chosen_comp <= switching ? next_block[0] : block_comp;
                    chosen_desc <= {form_desc[16*(2 + form_q) +: 16], form_desc[16*form_q +: 16]};
                end else begin
                    chosen_valid <= 1'b0;
                end

                if (switching) begin
                    block_loaded <= 1'b1;
                    block_type <= next_type;
                    block_chroma <= next_block[3];
                    block_comp <= next_block[0];
                    block_desc <= next_desc;
                    next_mode <= follow_mode;
                    next_block <= (next_block == 4'd9) ? 4'd0 : next_block + 4'd1;
                    next_exists <= follow_exists;
                end else if (!continuing) begin
                    block_loaded <= 1'b0;
                end
            end

            // Load the output registers
            if (head_load) begin
                unit_valid <= 1'b1;
                unit_emit <= form_emit;
                unit_combine <= form_combine;
                unit_comp <= chosen_comp;
                line_valid <= form_valid;
                line_mem <= form_mem;
                line_row <= form_row;
                line_word <= form_word;
                line_offset <= form_offset;
                line_hx <= form_hx;
                line_vmode <= form_vmode;
                line_stream <= chosen_q;
            end else if (unit_take) begin
                unit_valid <= 1'b0;
            end
        end
    end

endmodule
