module lss_sync #(
  parameter STAGES = 2
) (
  input  clk,
  input  d,
  output q
);

  reg [STAGES-1:0] chain;

  integer i;

  always @(posedge clk) begin
    chain[0] <= d;
    for (i = 1; i < STAGES; i = i + 1)
      chain[i] <= chain[i-1];
  end

  assign q = chain[STAGES-1];

endmodule
