`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  // shift mode, both clocks from the tester at 5.0 ns
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional inputs float, so every D pin may see an X and only the
  // scan path can carry the pattern.
`ifdef SCAN_TOP
  cody_lss dut (
    .clk      (clk),
    .ctrl_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  lss_part dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // pattern, one xorshift bit a chain and cycle
  logic [63:0] state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] step(logic [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  int cycles = 256;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // seen[k] is the output after k rising edges, sent[k] the input taken at edge k + 1
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    sent = new[cycles];
    seen = new[cycles + 1];
    #1;
    for (int k = 0; k <= cycles; k++) begin
      seen[k] = scan_out;
      if (k < cycles) begin
        state = step(state);
        scan_in = state[CHAINS-1:0];
        sent[k] = scan_in;
        @(negedge clk);
      end
    end
    report();
    $finish;
  end

  // the first edge after which the output is known gives the length, since
  // every flop starts at X
  task automatic report();
    for (int c = 0; c < CHAINS; c++) begin
      int first = -1;
      int matched = 0;
      logic inverted;

      for (int k = 0; k <= cycles && first < 0; k++)
        if (!$isunknown(seen[k][c]))
          first = k;
      if (first < 0) begin
        $display("chain %0d: unknown after %0d edges", c, cycles);
        continue;
      end
      inverted = seen[first][c] ^ sent[0][c];
      for (int k = first; k <= cycles; k++)
        if (seen[k][c] === (sent[k - first][c] ^ inverted))
          matched++;
      $display("chain %0d: known after %0d edges, %s, %0d of %0d bits match", c, first,
               inverted ? "inverting" : "not inverting", matched, cycles - first + 1);
    end
  endtask

endmodule
