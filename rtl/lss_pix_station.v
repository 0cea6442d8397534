module lss_pix_station (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             in_cfg_valid,
  input      [4:0]  in_cfg_addr,
  input      [31:0] in_cfg_data,
  input             in_pix_valid,
  input      [63:0] in_pix_data,
  input             in_pix_last,
  output reg        out_cfg_valid,
  output reg [4:0]  out_cfg_addr,
  output reg [31:0] out_cfg_data,
  output reg        out_pix_valid,
  output reg [63:0] out_pix_data,
  output reg        out_pix_last
);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_cfg_valid <= 1'b0;
      out_pix_valid <= 1'b0;
      out_pix_last <= 1'b0;
    end else begin
      out_cfg_valid <= in_cfg_valid;
      out_pix_valid <= in_pix_valid;
      if (in_pix_valid)
        out_pix_last <= in_pix_last;
    end
  end

  // words are only loaded when they are for this partition
  wire cfg_clk;
  wire pix_clk;

  lss_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (in_cfg_valid),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  lss_clock_gate u_pix_gate (
    .clk     (clk),
    .en      (in_pix_valid),
    .test_en (scan_en),
    .gclk    (pix_clk)
  );

  always @(posedge cfg_clk) begin
    out_cfg_addr <= in_cfg_addr;
    out_cfg_data <= in_cfg_data;
  end

  always @(posedge pix_clk) begin
    out_pix_data <= in_pix_data;
  end

endmodule
