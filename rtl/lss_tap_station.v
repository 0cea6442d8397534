`include "lss_defs.vh"

module lss_tap_station (
  input                            clk,
  input                            rst_n,
  input                            scan_en,
  input      [`LSS_LANES-1:0]      in_valid,
  input      [256*`LSS_LANES-1:0]  in_data,
  input      [5*`LSS_LANES-1:0]    in_tag,
  output reg [`LSS_LANES-1:0]      out_valid,
  output     [256*`LSS_LANES-1:0]  out_data,
  output     [5*`LSS_LANES-1:0]    out_tag
);

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= {`LSS_LANES{1'b0}};
    else
      out_valid <= in_valid;
  end

  // data and tag are only loaded with a tap
  genvar lane;
  generate
    for (lane = 0; lane < `LSS_LANES; lane = lane + 1) begin : g_lane
      reg  [255:0] data;
      reg  [4:0]   tag;
      wire         data_clk;

      lss_clock_gate u_gate (
        .clk     (clk),
        .en      (in_valid[lane]),
        .test_en (scan_en),
        .gclk    (data_clk)
      );

      always @(posedge data_clk) begin
        data <= in_data[256*lane +: 256];
        tag <= in_tag[5*lane +: 5];
      end

      assign out_data[256*lane +: 256] = data;
      assign out_tag[5*lane +: 5] = tag;
    end
  endgenerate

endmodule
