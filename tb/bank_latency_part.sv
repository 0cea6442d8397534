`include "lss_defs.vh"

// Stands in for the partition in the bank latency bench. It keeps the
// partition's own port registers, the request register (E0) and the tap
// input register (E6), and the bench drives the requests.
module lss_part #(
  parameter LANES = `LSS_LANES
) (
  input                          clk,
  input                          rst_n,
  input                          cfg_valid,
  input  [4:0]                   cfg_addr,
  input  [31:0]                  cfg_data,
  input                          pix_valid,
  input  [63:0]                  pix_data,
  input                          pix_last,
  output                         pix_free,
  output [LANES-1:0]             req_valid,
  output [3*LANES-1:0]           req_bank,
  output [9*LANES-1:0]           req_word,
  output [`LSS_TAG_W*LANES-1:0]  req_tag,
  input  [LANES-1:0]             req_credit,
  input  [LANES-1:0]             tap_valid,
  input  [256*LANES-1:0]         tap_data,
  input  [`LSS_TAG_W*LANES-1:0]  tap_tag,
  output                         out_valid,
  output [63:0]                  out_data,
  output                         out_last,
  input                          out_credit,
  output [3:0]                   sts_outside,
  output                         sts_row_done,
  input                          scan_en,
  input  [7:0]                   scan_in,
  output [7:0]                   scan_out
);

  localparam W = `LSS_TAG_W;

  logic [LANES-1:0]   issue_valid = '0;
  logic [3*LANES-1:0] issue_bank = '0;
  logic [9*LANES-1:0] issue_word = '0;
  logic [W*LANES-1:0] issue_tag = '0;

  // E0
  reg [LANES-1:0]   req_valid_q;
  reg [3*LANES-1:0] req_bank_q;
  reg [9*LANES-1:0] req_word_q;
  reg [W*LANES-1:0] req_tag_q;

  always @(posedge clk) begin
    if (!rst_n)
      req_valid_q <= '0;
    else
      req_valid_q <= issue_valid;
    req_bank_q <= issue_bank;
    req_word_q <= issue_word;
    req_tag_q <= issue_tag;
  end

  // E6
  reg [LANES-1:0]   tap_valid_q;
  reg [W*LANES-1:0] tap_tag_q;

  always @(posedge clk) begin
    if (!rst_n)
      tap_valid_q <= '0;
    else
      tap_valid_q <= tap_valid;
    tap_tag_q <= tap_tag;
  end

  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_word = req_word_q;
  assign req_tag = req_tag_q;

  assign pix_free = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign sts_outside = '0;
  assign sts_row_done = 1'b0;
  assign scan_out = '0;

endmodule
