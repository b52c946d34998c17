// Record output
module mdu_out #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rec_valid,
    output reg         rec_ready,
    input  wire [63:0] rec_data,

    output reg         dec_valid,
    input  wire        dec_ready,
    output reg  [63:0] dec_data,

    output reg         rec_moved,
    output reg         rec_moved_last
);

    // Second entry behind the output register
    reg        held_valid;
    reg [63:0] held_data;

    wire move = dec_valid && dec_ready;
    wire take = rec_valid && rec_ready;
    wire output_free = !dec_valid || move;

    wire [1:0] count = {1'b0, dec_valid} + {1'b0, held_valid};
    wire [1:0] count_next = count + {1'b0, take} - {1'b0, move};

    // dec_ready steers the output register directly, so a record that moves is
    // replaced at the same edge and never offered twice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_data <= 64'd0;
            held_valid <= 1'b0;
            rec_ready <= 1'b0;
            rec_moved <= 1'b0;
            rec_moved_last <= 1'b0;
        end else begin
            if (output_free) begin
                if (held_valid) begin
                    dec_valid <= 1'b1;
                    dec_data <= held_data;
                    held_valid <= take;
                end else begin
                    dec_valid <= take;
                    if (take) begin
                        dec_data <= rec_data;
                    end
                end
            end else if (take) begin
                held_valid <= 1'b1;
            end
            rec_ready <= (count_next != 2'd2);
            rec_moved <= move;
            rec_moved_last <= move && dec_data[54];
        end
    end

    always @(posedge clk) begin
        if (take && !(output_free && !held_valid)) begin
            held_data <= rec_data;
        end
    end

endmodule
