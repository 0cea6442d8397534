`include "lss_defs.vh"

module lss_bank_arbiter #(
  parameter LANES = `LSS_PARTS * `LSS_LANES,
  parameter BIDS  = 4
) (
  input                    clk,
  input                    rst_n,
  input  [BIDS*LANES-1:0]  bid,
  input                    block,
  output [BIDS*LANES-1:0]  winner,
  output [BIDS-1:0]        oldest
);

  // Lanes above the last one granted go first. A grant moves the order even
  // when the lane takes an older one, which keeps the lane's choice off this
  // path. The pairwise order is registered to save a gate on the address path,
  // and the caller masks the winners of a bank that a refill takes.
  wire [LANES-1:0]       won;
  wire [LANES-1:0]       ahead_next;
  reg  [LANES*LANES-1:0] order;
  wire [LANES*LANES-1:0] order_next;
  wire [LANES*LANES-1:0] leads;
  wire [BIDS-2:0]        any;

  genvar n;
  genvar m;
  genvar p;
  generate
    for (n = 0; n < LANES; n = n + 1) begin : g_ahead
      if (n == 0) begin : g_low
        assign ahead_next[n] = 1'b0;
      end
      else begin : g_high
        assign ahead_next[n] = |won[n-1:0];
      end
    end

    // lane m leads lane n when both bid at one position
    for (n = 0; n < LANES; n = n + 1) begin : g_order
      for (m = 0; m < LANES; m = m + 1) begin : g_other
        if (m < n) begin : g_lower
          assign order_next[n*LANES + m] = ahead_next[m] | ~ahead_next[n];
          assign leads[n*LANES + m] = order[n*LANES + m];

          always @(posedge clk) begin
            if (!rst_n)
              order[n*LANES + m] <= 1'b1;
            else if (|won)
              order[n*LANES + m] <= order_next[n*LANES + m];
          end
        end
        else if (m > n) begin : g_upper
          assign leads[n*LANES + m] = ~order[m*LANES + n];
        end
        else begin : g_self
          assign leads[n*LANES + m] = 1'b0;
        end
      end
    end

    // round robin within each position, kept apart from the position choice
    // so that the word select can start before the oldest position is known
    for (p = 0; p < BIDS; p = p + 1) begin : g_position
      wire [LANES-1:0] lanes = bid[p*LANES +: LANES];

      for (n = 0; n < LANES; n = n + 1) begin : g_lane
        wire beaten = |(lanes & leads[n*LANES +: LANES]);

        assign winner[p*LANES + n] = lanes[n] & ~beaten;
      end

      if (p < BIDS - 1) begin : g_any
        assign any[p] = |lanes;
      end

      // the oldest position with a bidder wins
      if (p == 0) begin : g_head
        assign oldest[p] = any[p];
      end
      else if (p < BIDS - 1) begin : g_middle
        assign oldest[p] = any[p] & ~(|any[p-1:0]);
      end
      else begin : g_last
        assign oldest[p] = ~(|any[p-1:0]);
      end
    end

    for (n = 0; n < LANES; n = n + 1) begin : g_won
      wire [BIDS-1:0] positions;

      for (p = 0; p < BIDS; p = p + 1) begin : g_position
        assign positions[p] = winner[p*LANES + n] & oldest[p];
      end

      assign won[n] = ~block & (|positions);
    end
  endgenerate

endmodule
