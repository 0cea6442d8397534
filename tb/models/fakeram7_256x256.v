module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];

  // A write stores the word and reads out the old one, as the kit's model does.
  // An unknown enable or address writes nothing, and rd_out holds while idle.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
