`include "lss_defs.vh"

module lss_xbar #(
  parameter LANES_TOTAL = `LSS_PARTS * `LSS_LANES,
  parameter LANE_W      = $clog2(LANES_TOTAL)
) (
  input                               clk,
  input                               rst_n,

  input      [LANES_TOTAL-1:0]        req_valid,
  input      [3*LANES_TOTAL-1:0]      req_bank,
  input      [9*LANES_TOTAL-1:0]      req_word,
  input      [5*LANES_TOTAL-1:0]      req_tag,
  output reg [LANES_TOTAL-1:0]        req_credit,

  input                               fill_valid,
  input      [2:0]                    fill_bank,
  input      [8:0]                    fill_word,
  input      [255:0]                  fill_data,

  output     [7:0]                    acc_valid,
  output     [7:0]                    acc_write,
  output reg [71:0]                   acc_word,
  output     [255:0]                  acc_wdata,
  output reg [8*LANE_W-1:0]           acc_lane,
  output reg [39:0]                   acc_tag,

  input      [7:0]                    ret_valid,
  input      [8*LANE_W-1:0]           ret_lane,
  input      [39:0]                   ret_tag,
  input      [2047:0]                 ret_data,

  output reg [LANES_TOTAL-1:0]        tap_valid,
  output reg [256*LANES_TOTAL-1:0]    tap_data,
  output reg [5*LANES_TOTAL-1:0]      tap_tag
);

  localparam N     = LANES_TOTAL;
  localparam BANKS = `LSS_BANKS;
  localparam BIDS  = 4;
  localparam TAG_W = `LSS_TAG_W;

  function [BIDS-1:0] first_one;
    input [BIDS-1:0] positions;
    integer k;
    reg seen;
    begin
      seen = 1'b0;
      for (k = 0; k < BIDS; k = k + 1) begin
        first_one[k] = positions[k] & ~seen;
        seen = seen | positions[k];
      end
    end
  endfunction

  // lane n, position p, bank b at (n*BIDS + p)*BANKS + b
  wire [N*BIDS*BANKS-1:0] lane_bid;
  wire [N*BIDS*9-1:0]     lane_word;
  wire [N*BIDS*TAG_W-1:0] lane_tag;

  // bank b, position p, lane n at (b*BIDS + p)*N + n
  reg  [BANKS*BIDS*N-1:0] bank_bid;
  wire [BANKS*BIDS*N-1:0] winner;
  wire [BANKS*BIDS-1:0]   oldest;
  reg  [BANKS*BIDS*N-1:0] grant;

  reg  [N*BIDS-1:0]       granted;
  reg  [N*BIDS-1:0]       take;
  wire [BANKS-1:0]        fill_hit;

  // request queues
  genvar g;
  generate
    for (g = 0; g < N; g = g + 1) begin : g_lane
      lss_req_queue #(
        .BIDS (BIDS)
      ) u_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (req_valid[g]),
        .in_bank  (req_bank[3*g +: 3]),
        .in_word  (req_word[9*g +: 9]),
        .in_tag   (req_tag[TAG_W*g +: TAG_W]),
        .take     (take[BIDS*g +: BIDS]),
        .bid      (lane_bid[BIDS*BANKS*g +: BIDS*BANKS]),
        .bid_word (lane_word[BIDS*9*g +: BIDS*9]),
        .bid_tag  (lane_tag[BIDS*TAG_W*g +: BIDS*TAG_W])
      );
    end
  endgenerate

  always @* begin : bank_major
    integer b;
    integer p;
    integer n;

    for (b = 0; b < BANKS; b = b + 1)
      for (p = 0; p < BIDS; p = p + 1)
        for (n = 0; n < N; n = n + 1)
          bank_bid[(b*BIDS + p)*N + n] = lane_bid[(n*BIDS + p)*BANKS + b];
  end

  // bank arbiters
  generate
    for (g = 0; g < BANKS; g = g + 1) begin : g_bank
      assign fill_hit[g] = fill_valid & (fill_bank == g);

      lss_bank_arbiter #(
        .LANES (N),
        .BIDS  (BIDS)
      ) u_arbiter (
        .clk    (clk),
        .rst_n  (rst_n),
        .bid    (bank_bid[BIDS*N*g +: BIDS*N]),
        .block  (fill_hit[g]),
        .winner (winner[BIDS*N*g +: BIDS*N]),
        .oldest (oldest[BIDS*g +: BIDS])
      );
    end
  endgenerate

  // a refill write takes the bank
  always @* begin : refill_block
    integer b;
    integer p;

    for (b = 0; b < BANKS; b = b + 1)
      for (p = 0; p < BIDS; p = p + 1)
        grant[(b*BIDS + p)*N +: N] = winner[(b*BIDS + p)*N +: N] & {N{oldest[b*BIDS + p] & ~fill_hit[b]}};
  end

  // every lane takes its oldest grant
  always @* begin : lane_grants
    integer n;
    integer p;
    integer b;

    granted = {N*BIDS{1'b0}};
    for (n = 0; n < N; n = n + 1)
      for (p = 0; p < BIDS; p = p + 1)
        for (b = 0; b < BANKS; b = b + 1)
          granted[n*BIDS + p] = granted[n*BIDS + p] | grant[(b*BIDS + p)*N + n];
  end

  always @* begin : oldest_grant
    integer n;

    for (n = 0; n < N; n = n + 1)
      take[BIDS*n +: BIDS] = first_one(granted[BIDS*n +: BIDS]);
  end

  always @(posedge clk) begin : credit
    integer n;

    for (n = 0; n < N; n = n + 1)
      req_credit[n] <= rst_n & (|granted[BIDS*n +: BIDS]);
  end

  // macro pins, no register before the macros
  assign acc_write = fill_hit;
  assign acc_wdata = fill_data;

  // A bank reads for its grant even when the lane takes an older one, so the
  // lane's choice stays off the macro pins. The read returns with its lane
  // and is dropped at the lane select two cycles later.
  reg [BANKS-1:0] refused;
  reg [BANKS-1:0] drop_read;
  reg [BANKS-1:0] drop_return;

  always @* begin : refusal
    integer b;
    integer p;
    integer n;

    refused = {BANKS{1'b0}};
    for (b = 0; b < BANKS; b = b + 1)
      for (p = 0; p < BIDS; p = p + 1)
        for (n = 0; n < N; n = n + 1)
          refused[b] = refused[b] | (grant[(b*BIDS + p)*N + n] & ~take[n*BIDS + p]);
  end

  generate
    for (g = 0; g < BANKS; g = g + 1) begin : g_access
      assign acc_valid[g] = fill_hit[g] | (|bank_bid[BIDS*N*g +: BIDS*N]);
    end
  endgenerate

  always @(posedge clk) begin
    drop_read <= refused;
    drop_return <= drop_read;
  end

  // The word select picks a lane at every position first and the position
  // last, and leaves the refill to the final mux.
  reg [8:0]             read_word;
  reg [LANE_W-1:0]      read_lane;
  reg [TAG_W-1:0]       read_tag;
  reg [BIDS*9-1:0]      position_word;
  reg [BIDS*LANE_W-1:0] position_lane;
  reg [BIDS*TAG_W-1:0]  position_tag;

  always @* begin : word_select
    integer b;
    integer p;
    integer n;

    for (b = 0; b < BANKS; b = b + 1) begin
      position_word = {BIDS*9{1'b0}};
      position_lane = {BIDS*LANE_W{1'b0}};
      position_tag = {BIDS*TAG_W{1'b0}};
      for (p = 0; p < BIDS; p = p + 1)
        for (n = 0; n < N; n = n + 1) begin
          position_word[9*p +: 9] = position_word[9*p +: 9] | (lane_word[(n*BIDS + p)*9 +: 9] & {9{winner[(b*BIDS + p)*N + n]}});
          position_lane[LANE_W*p +: LANE_W] = position_lane[LANE_W*p +: LANE_W] | (n[LANE_W-1:0] & {LANE_W{winner[(b*BIDS + p)*N + n]}});
          position_tag[TAG_W*p +: TAG_W] = position_tag[TAG_W*p +: TAG_W] | (lane_tag[(n*BIDS + p)*TAG_W +: TAG_W] & {TAG_W{winner[(b*BIDS + p)*N + n]}});
        end

      read_word = 9'd0;
      read_lane = {LANE_W{1'b0}};
      read_tag = {TAG_W{1'b0}};
      for (p = 0; p < BIDS; p = p + 1) begin
        read_word = read_word | (position_word[9*p +: 9] & {9{oldest[b*BIDS + p]}});
        read_lane = read_lane | (position_lane[LANE_W*p +: LANE_W] & {LANE_W{oldest[b*BIDS + p]}});
        read_tag = read_tag | (position_tag[TAG_W*p +: TAG_W] & {TAG_W{oldest[b*BIDS + p]}});
      end

      acc_word[9*b +: 9] = fill_hit[b] ? fill_word : read_word;
      acc_lane[LANE_W*b +: LANE_W] = read_lane;
      acc_tag[TAG_W*b +: TAG_W] = read_tag;
    end
  end

  // lane select of the returns, at most one bank answers a lane
  reg [BANKS*N-1:0]      hit;
  reg [N-1:0]            tap_valid_next;
  reg [N*TAG_W-1:0]      tap_tag_next;
  reg [256*N-1:0]        tap_data_next;

  always @* begin : lane_select
    integer n;
    integer b;

    for (n = 0; n < N; n = n + 1) begin
      tap_valid_next[n] = 1'b0;
      tap_tag_next[TAG_W*n +: TAG_W] = {TAG_W{1'b0}};
      tap_data_next[256*n +: 256] = 256'd0;
      for (b = 0; b < BANKS; b = b + 1) begin
        hit[N*b + n] = ret_valid[b] & ~drop_return[b] & (ret_lane[LANE_W*b +: LANE_W] == n[LANE_W-1:0]);
        tap_valid_next[n] = tap_valid_next[n] | hit[N*b + n];
        tap_tag_next[TAG_W*n +: TAG_W] = tap_tag_next[TAG_W*n +: TAG_W] | (ret_tag[TAG_W*b +: TAG_W] & {TAG_W{hit[N*b + n]}});
        tap_data_next[256*n +: 256] = tap_data_next[256*n +: 256] | (ret_data[256*b +: 256] & {256{hit[N*b + n]}});
      end
    end
  end

  always @(posedge clk) begin
    tap_valid <= tap_valid_next & {N{rst_n}};
    tap_tag <= tap_tag_next;
    tap_data <= tap_data_next;
  end

endmodule
