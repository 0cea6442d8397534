`include "lss_defs.vh"

module lss_bank #(
  parameter LANE_W = $clog2(`LSS_PARTS * `LSS_LANES)
) (
  input                   clk,
  input                   rst_n,
  input                   acc_valid,
  input                   acc_write,
  input      [8:0]        acc_word,
  input      [255:0]      acc_wdata,
  input      [LANE_W-1:0] acc_lane,
  input      [4:0]        acc_tag,
  output reg              ret_valid,
  output reg [LANE_W-1:0] ret_lane,
  output reg [4:0]        ret_tag,
  output reg [255:0]      ret_data
);

  wire [255:0] low_data;
  wire [255:0] high_data;

  // word bit 8 picks the macro
  lss_sram_256x256 u_low (
    .clk   (clk),
    .ce    (acc_valid & ~acc_word[8]),
    .we    (acc_write),
    .addr  (acc_word[7:0]),
    .wdata (acc_wdata),
    .rdata (low_data)
  );

  lss_sram_256x256 u_high (
    .clk   (clk),
    .ce    (acc_valid & acc_word[8]),
    .we    (acc_write),
    .addr  (acc_word[7:0]),
    .wdata (acc_wdata),
    .rdata (high_data)
  );

  // read in flight, beside the macro input registers
  reg              read_valid;
  reg              read_high;
  reg [LANE_W-1:0] read_lane;
  reg [4:0]        read_tag;

  always @(posedge clk) begin
    read_valid <= rst_n & acc_valid & ~acc_write;
    read_high <= acc_word[8];
    read_lane <= acc_lane;
    read_tag <= acc_tag;
  end

  // output register
  always @(posedge clk) begin
    ret_valid <= rst_n & read_valid;
    ret_lane <= read_lane;
    ret_tag <= read_tag;
    ret_data <= read_high ? high_data : low_data;
  end

endmodule
