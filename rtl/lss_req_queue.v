`include "lss_defs.vh"

module lss_req_queue #(
  parameter DEPTH = `LSS_REQ_CREDITS,
  parameter BIDS  = 4
) (
  input                           clk,
  input                           rst_n,
  input                           in_valid,
  input  [2:0]                    in_bank,
  input  [8:0]                    in_word,
  input  [`LSS_TAG_W-1:0]         in_tag,
  input  [BIDS-1:0]               take,
  output [BIDS*`LSS_BANKS-1:0]    bid,
  output [BIDS*9-1:0]             bid_word,
  output [BIDS*`LSS_TAG_W-1:0]    bid_tag
);

  localparam BANKS = `LSS_BANKS;
  localparam TAG_W = `LSS_TAG_W;

  // entries oldest first, an empty one without a bank bit
  reg  [BANKS-1:0] bank_hot [0:DEPTH-1];
  reg  [8:0]       word     [0:DEPTH-1];
  reg  [TAG_W-1:0] tag      [0:DEPTH-1];

  wire [DEPTH:0]   used;
  wire [DEPTH-1:0] take_all = {{(DEPTH-BIDS){1'b0}}, take};
  wire [DEPTH-1:0] shift;
  wire [DEPTH-1:0] load;
  wire [BANKS-1:0] in_hot;

  assign used[DEPTH] = 1'b0;

  genvar e;
  generate
    for (e = 0; e < BANKS; e = e + 1) begin : g_decode
      assign in_hot[e] = in_bank == e;
    end

    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire [BANKS-1:0] next_hot;
      wire [8:0]       next_word;
      wire [TAG_W-1:0] next_tag;

      assign used[e] = |bank_hot[e];

      // close the gap left by the taken entry
      if (e == 0) begin : g_head
        assign shift[e] = take_all[e];
        assign load[e] = in_valid & (shift[e] ? used[e] & ~used[e+1] : ~used[e]);
      end
      else begin : g_body
        assign shift[e] = shift[e-1] | take_all[e];
        assign load[e] = in_valid & (shift[e] ? used[e] & ~used[e+1] : ~used[e] & used[e-1]);
      end

      // nothing behind the last entry, so it empties and keeps its data
      if (e == DEPTH - 1) begin : g_tail
        assign next_hot = {BANKS{1'b0}};
        assign next_word = word[e];
        assign next_tag = tag[e];
      end
      else begin : g_inner
        assign next_hot = bank_hot[e+1];
        assign next_word = word[e+1];
        assign next_tag = tag[e+1];
      end

      always @(posedge clk) begin
        if (!rst_n)
          bank_hot[e] <= {BANKS{1'b0}};
        else if (load[e])
          bank_hot[e] <= in_hot;
        else if (shift[e])
          bank_hot[e] <= next_hot;
      end

      always @(posedge clk) begin
        if (load[e]) begin
          word[e] <= in_word;
          tag[e] <= in_tag;
        end
        else if (shift[e]) begin
          word[e] <= next_word;
          tag[e] <= next_tag;
        end
      end
    end

    for (e = 0; e < BIDS; e = e + 1) begin : g_bid
      assign bid[e*BANKS +: BANKS] = bank_hot[e];
      assign bid_word[e*9 +: 9] = word[e];
      assign bid_tag[e*TAG_W +: TAG_W] = tag[e];
    end
  endgenerate

  // the check waits for a first reset, since the queue holds any value at power-up;
  // the flag feeds only the assertion, so synthesis removes it
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking)
      assert (!(in_valid && used[DEPTH-1] && take == {BIDS{1'b0}}));
  end

endmodule
