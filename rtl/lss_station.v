module lss_station (
  input          clk,
  input          in_valid,
  input          in_clear_n,
  input  [511:0] in_data,
  input          scan_en,
  output         out_valid,
  output [511:0] out_data
);

  reg         valid;
  reg [511:0] data;
  wire        data_clk;

  always @(posedge clk) begin
    valid <= in_valid & in_clear_n;
  end

  // data is only loaded with a valid word
  lss_clock_gate u_data_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk)
    data <= in_data;

  assign out_valid = valid;
  assign out_data = data;

endmodule
