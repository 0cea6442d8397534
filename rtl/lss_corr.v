module lss_corr (
  input              clk,
  input              rst_n,
  input              tap_valid,
  input      [4:0]   tap_tag,
  input      [255:0] tap_data,
  input              tap_pslot,
  input      [511:0] cur_feat,
  output reg         sum_valid,
  output reg [4:0]   sum_tag,
  output     [143:0] sum_group
);

  genvar n;

  // tap input stage, with the pixel slot already looked up
  reg         in_valid;
  reg [4:0]   in_tag;
  reg [255:0] in_data;
  reg         in_pslot;
  reg         prod_valid;
  reg [4:0]   prod_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      prod_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      in_valid <= tap_valid;
      prod_valid <= in_valid;
      sum_valid <= prod_valid;
    end
  end

  always @(posedge clk) begin
    in_tag <= tap_tag;
    in_data <= tap_data;
    in_pslot <= tap_pslot;
    prod_tag <= in_tag;
    sum_tag <= prod_tag;
  end

  wire [255:0] feat = in_pslot ? cur_feat[511:256] : cur_feat[255:0];

  generate
    for (n = 0; n < 32; n = n + 1) begin : chan
      reg signed [15:0] prod;

      always @(posedge clk)
        prod <= $signed(feat[8*n +: 8]) * $signed(in_data[8*n +: 8]);
    end
  endgenerate

  // group sums c_j over channels 4j to 4j + 3
  generate
    for (n = 0; n < 8; n = n + 1) begin : group
      reg signed [17:0] sum;

      always @(posedge clk)
        sum <= chan[4*n].prod + chan[4*n+1].prod + chan[4*n+2].prod + chan[4*n+3].prod;

      assign sum_group[18*n +: 18] = sum;
    end
  endgenerate

endmodule
