// Stream source of the testbench

module mdu_tb_source #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 1024
) (
  input  wire             clk,
  input  wire             ready,
  input  wire             rewind,
  input  wire [6:0]       gap_percent,
  input  wire             hold,
  output reg              valid,
  output reg [WIDTH-1:0]  data
);

  reg [WIDTH-1:0] words [0:DEPTH];
  int             count;
  int             next;
  int             gap;
  bit [63:0]      random_state;

  // Leave the count and random state to the load call, because the order of
  // initial blocks is not defined
  initial begin
    valid = 1'b0;
    data = '0;
    next = 0;
    gap = 0;
  end

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit [WIDTH-1:0] junk();
    bit [WIDTH+31:0] value;
    for (int part = 0; part < WIDTH; part = part + 32) begin
      value[part +: 32] = random32();
    end
    return value[WIDTH-1:0];
  endfunction

  // Load a case file
  task automatic load(input string path, input bit [63:0] seed, output bit ok, output string reason);
    int handle;
    ok = 1'b0;
    reason = "";
    count = 0;
    random_state = seed | 64'h1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      reason = $sformatf("%s is missing", path);
      return;
    end
    $fclose(handle);
    words[0] = '0;
    $readmemh(path, words);
    if ($isunknown(words[0]) || words[0] > DEPTH) begin
      reason = $sformatf("%s has no valid word count (at most %0d words)", path, DEPTH);
      return;
    end
    count = int'(words[0]);
    for (int index = 1; index <= count; index = index + 1) begin
      if ($isunknown(words[index])) begin
        reason = $sformatf("%s holds fewer than the %0d words it declares", path, count);
        return;
      end
    end
    ok = 1'b1;
  endtask

  // Offer, hold and space the words
  always @(posedge clk) begin
    if (rewind) begin
      next = 0;
      gap = 0;
      valid <= 1'b0;
      data <= junk();
    end else begin
      if (valid && ready === 1'b1) begin
        next = next + 1;
        if (random32() % 100 < gap_percent) begin
          gap = 1 + random32() % 8;
        end
      end
      if (valid && ready !== 1'b1) begin
        valid <= 1'b1;
      end else if (gap > 0) begin
        gap = gap - 1;
        valid <= 1'b0;
        data <= junk();
      end else if (hold) begin
        valid <= 1'b0;
        data <= junk();
      end else if (next < count) begin
        valid <= 1'b1;
        data <= words[next + 1];
      end else begin
        valid <= 1'b0;
        data <= junk();
      end
    end
  end

endmodule
