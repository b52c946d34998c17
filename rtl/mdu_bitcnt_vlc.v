// Run-level code length
module mdu_bitcnt_vlc (
    input  wire [5:0]  run,
    input  wire [10:0] magnitude,
    input  wire        table_b15,
    input  wire        first,
    output reg  [4:0]  length
);

    localparam [4:0] ESCAPE = 5'd24;

    // Lengths of H.262 Table B-14, sign included
    function [4:0] b14_length;
        input [5:0] run_value;
        input [5:0] level;
        begin
            b14_length = ESCAPE;
            case (run_value)
                6'd0: begin
                    if (level == 6'd1) b14_length = 5'd3;
                    else if (level == 6'd2) b14_length = 5'd5;
                    else if (level == 6'd3) b14_length = 5'd6;
                    else if (level == 6'd4) b14_length = 5'd8;
                    else if (level <= 6'd6) b14_length = 5'd9;
                    else if (level == 6'd7) b14_length = 5'd11;
                    else if (level <= 6'd11) b14_length = 5'd13;
                    else if (level <= 6'd15) b14_length = 5'd14;
                    else if (level <= 6'd31) b14_length = 5'd15;
                    else if (level <= 6'd40) b14_length = 5'd16;
                end
                6'd1: begin
                    if (level == 6'd1) b14_length = 5'd4;
                    else if (level == 6'd2) b14_length = 5'd7;
                    else if (level == 6'd3) b14_length = 5'd9;
                    else if (level == 6'd4) b14_length = 5'd11;
                    else if (level == 6'd5) b14_length = 5'd13;
                    else if (level <= 6'd7) b14_length = 5'd14;
                    else if (level <= 6'd14) b14_length = 5'd16;
                    else if (level <= 6'd18) b14_length = 5'd17;
                end
                6'd2: begin
                    if (level == 6'd1) b14_length = 5'd5;
                    else if (level == 6'd2) b14_length = 5'd8;
                    else if (level == 6'd3) b14_length = 5'd11;
                    else if (level == 6'd4) b14_length = 5'd13;
                    else if (level == 6'd5) b14_length = 5'd14;
                end
                6'd3: begin
                    if (level == 6'd1) b14_length = 5'd6;
                    else if (level == 6'd2) b14_length = 5'd9;
                    else if (level == 6'd3) b14_length = 5'd13;
                    else if (level == 6'd4) b14_length = 5'd14;
                end
                6'd4: begin
                    if (level == 6'd1) b14_length = 5'd6;
                    else if (level == 6'd2) b14_length = 5'd11;
                    else if (level == 6'd3) b14_length = 5'd13;
                end
                6'd5: begin
                    if (level == 6'd1) b14_length = 5'd7;
                    else if (level == 6'd2) b14_length = 5'd11;
                    else if (level == 6'd3) b14_length = 5'd14;
                end
                6'd6: begin
                    if (level == 6'd1) b14_length = 5'd7;
                    else if (level == 6'd2) b14_length = 5'd13;
                    else if (level == 6'd3) b14_length = 5'd17;
                end
                6'd7: begin
                    if (level == 6'd1) b14_length = 5'd7;
                    else if (level == 6'd2) b14_length = 5'd13;
                end
                6'd8: begin
                    if (level == 6'd1) b14_length = 5'd8;
                    else if (level == 6'd2) b14_length = 5'd13;
                end
                6'd9: begin
                    if (level == 6'd1) b14_length = 5'd8;
                    else if (level == 6'd2) b14_length = 5'd14;
                end
                6'd10: begin
                    if (level == 6'd1) b14_length = 5'd9;
                    else if (level == 6'd2) b14_length = 5'd14;
                end
                6'd11, 6'd12, 6'd13: begin
                    if (level == 6'd1) b14_length = 5'd9;
                    else if (level == 6'd2) b14_length = 5'd17;
                end
                6'd14, 6'd15, 6'd16: begin
                    if (level == 6'd1) b14_length = 5'd11;
                    else if (level == 6'd2) b14_length = 5'd17;
                end
                6'd17, 6'd18, 6'd19, 6'd20, 6'd21: begin
                    if (level == 6'd1) b14_length = 5'd13;
                end
                6'd22, 6'd23, 6'd24, 6'd25, 6'd26: begin
                    if (level == 6'd1) b14_length = 5'd14;
                end
                6'd27, 6'd28, 6'd29, 6'd30, 6'd31: begin
                    if (level == 6'd1) b14_length = 5'd17;
                end
                default: begin
                    b14_length = ESCAPE;
                end
            endcase
        end
    endfunction

    // Lengths of H.262 Table B-15 where they differ from Table B-14
    function [4:0] b15_length;
        input [5:0] run_value;
        input [5:0] level;
        begin
            b15_length = b14_length(run_value, level);
            case (run_value)
                6'd0: begin
                    if (level == 6'd1) b15_length = 5'd3;
                    else if (level == 6'd2) b15_length = 5'd4;
                    else if (level == 6'd3) b15_length = 5'd5;
                    else if (level <= 6'd5) b15_length = 5'd6;
                    else if (level <= 6'd7) b15_length = 5'd7;
                    else if (level <= 6'd9) b15_length = 5'd8;
                    else if (level <= 6'd15) b15_length = 5'd9;
                    else if (level <= 6'd31) b15_length = 5'd15;
                    else if (level <= 6'd40) b15_length = 5'd16;
                end
                6'd1: begin
                    if (level == 6'd1) b15_length = 5'd4;
                    else if (level == 6'd2) b15_length = 5'd6;
                    else if (level == 6'd3) b15_length = 5'd8;
                    else if (level <= 6'd5) b15_length = 5'd9;
                    else if (level <= 6'd7) b15_length = 5'd14;
                    else if (level <= 6'd14) b15_length = 5'd16;
                    else if (level <= 6'd18) b15_length = 5'd17;
                end
                6'd2: begin
                    if (level == 6'd1) b15_length = 5'd6;
                    else if (level == 6'd2) b15_length = 5'd8;
                    else if (level == 6'd3) b15_length = 5'd9;
                    else if (level == 6'd4) b15_length = 5'd11;
                    else if (level == 6'd5) b15_length = 5'd14;
                end
                6'd4: begin
                    if (level == 6'd1) b15_length = 5'd7;
                    else if (level == 6'd2) b15_length = 5'd9;
                    else if (level == 6'd3) b15_length = 5'd13;
                end
                6'd5: begin
                    if (level == 6'd1) b15_length = 5'd7;
                    else if (level == 6'd2) b15_length = 5'd10;
                    else if (level == 6'd3) b15_length = 5'd14;
                end
                6'd6: begin
                    if (level == 6'd1) b15_length = 5'd8;
                    else if (level == 6'd2) b15_length = 5'd13;
                    else if (level == 6'd3) b15_length = 5'd17;
                end
                6'd7, 6'd8: begin
                    if (level == 6'd1) b15_length = 5'd8;
                    else if (level == 6'd2) b15_length = 5'd13;
                end
                6'd10: begin
                    if (level == 6'd1) b15_length = 5'd8;
                    else if (level == 6'd2) b15_length = 5'd14;
                end
                6'd14, 6'd15: begin
                    if (level == 6'd1) b15_length = 5'd10;
                    else if (level == 6'd2) b15_length = 5'd17;
                end
                default: begin
                    b15_length = b14_length(run_value, level);
                end
            endcase
        end
    endfunction

    // Levels of 64 and above are escapes in both tables
    wire beyond_tables = (magnitude[10:6] != 5'd0);

    always @(*) begin
        if (beyond_tables) begin
            length = ESCAPE;
        end else if (first && (run == 6'd0) && (magnitude[5:0] == 6'd1)) begin
            length = 5'd2;
        end else if (table_b15) begin
            length = b15_length(run, magnitude[5:0]);
        end else begin
            length = b14_length(run, magnitude[5:0]);
        end
    end

endmodule
