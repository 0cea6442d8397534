module lss_blend (
  input             clk,
  input             rst_n,
  input  [63:0]     cfg_group,
  input             alloc_valid,
  input  [2:0]      alloc_slot,
  input             alloc_pslot,
  input  [6:0]      alloc_bin,
  input  [7:0]      alloc_logit,
  input  [7:0]      alloc_fu,
  input  [7:0]      alloc_fv,
  input  [2:0]      alloc_count,
  output [7:0]      slot_free,
  output [7:0]      slot_pslot,
  input             sum_valid,
  input  [4:0]      sum_tag,
  input  [143:0]    sum_group,
  input             replay_valid,
  input  [4:0]      replay_tag,
  input  [17:0]     replay_value,
  output            fill_valid,
  output [4:0]      fill_tag,
  output [17:0]     fill_value,
  output reg        sc_valid,
  input             sc_ready,
  output reg        sc_slot,
  output reg [6:0]  sc_bin,
  output reg [15:0] sc_score
);

  localparam FREE = 2'd0;
  localparam BUSY = 2'd1;
  localparam DONE = 2'd2;
  localparam SHOWN = 2'd3;

  genvar n;

  wire [63:0]  slot_fu;
  wire [63:0]  slot_fv;
  wire [23:0]  slot_count;
  wire [231:0] slot_acc;
  wire [63:0]  slot_logit;
  wire [55:0]  slot_bin;
  wire [7:0]   slot_done;

  // bilinear weight factors
  // a held tap enters only in a cycle without a tap from the correlation
  reg        b1_valid;
  reg        b1_replay;
  reg [4:0]  b1_tag;
  reg [8:0]  b1_wu;
  reg [8:0]  b1_wv;
  reg [17:0] b1_value;

  wire [4:0] tap_tag = sum_valid ? sum_tag : replay_tag;
  wire [7:0] tap_fu = slot_fu[8*tap_tag[4:2] +: 8];
  wire [7:0] tap_fv = slot_fv[8*tap_tag[4:2] +: 8];

  always @(posedge clk) begin
    b1_tag <= tap_tag;
    b1_wu <= tap_tag[0] ? {1'b0, tap_fu} : 9'd256 - {1'b0, tap_fu};
    b1_wv <= tap_tag[1] ? {1'b0, tap_fv} : 9'd256 - {1'b0, tap_fv};
    b1_value <= replay_value;
  end

  // e_t as four sums over the radix-4 digits of the group weights, so the multiply spans two stages
  // a negative digit adds the complement of the group sum, and the missing ones are counted apart
  genvar d;

  generate
    for (d = 0; d < 4; d = d + 1) begin : digit
      wire [19:0] term [0:7];
      reg  [22:0] part;

      for (n = 0; n < 8; n = n + 1) begin : group
        wire        mid = cfg_group[8*n + 2*d];
        wire        low;
        reg         high;
        reg         one;
        reg         two;
        wire [19:0] sum = {{2{sum_group[18*n + 17]}}, sum_group[18*n +: 18]};
        wire [19:0] pick = two ? {sum[18:0], 1'b0} : (one ? sum : 20'd0);

        if (d == 0) begin : first
          assign low = 1'b0;
        end else begin : next
          assign low = cfg_group[8*n + 2*d - 1];
        end

        // the weights hold for a frame, so their digits are registered once for timing
        always @(posedge clk) begin
          high <= cfg_group[8*n + 2*d + 1];
          one <= mid ^ low;
          two <= cfg_group[8*n + 2*d + 1] ? (!mid && !low) : (mid && low);
        end

        assign term[n] = pick ^ {20{high}};
      end

      reg  [3:0] ones;

      always @(posedge clk)
        ones <= cfg_group[8*0 + 2*d + 1] + cfg_group[8*1 + 2*d + 1] + cfg_group[8*2 + 2*d + 1]
              + cfg_group[8*3 + 2*d + 1] + cfg_group[8*4 + 2*d + 1] + cfg_group[8*5 + 2*d + 1]
              + cfg_group[8*6 + 2*d + 1] + cfg_group[8*7 + 2*d + 1];

      always @(posedge clk)
        part <= {{3{term[0][19]}}, term[0]} + {{3{term[1][19]}}, term[1]} + {{3{term[2][19]}}, term[2]}
              + {{3{term[3][19]}}, term[3]} + {{3{term[4][19]}}, term[4]} + {{3{term[5][19]}}, term[5]}
              + {{3{term[6][19]}}, term[6]} + {{3{term[7][19]}}, term[7]} + {19'd0, ones};
    end
  endgenerate

  // e_t >>> 10 and w_t, where a factor of 256 passes the other one through
  reg               b2_valid;
  reg         [4:0] b2_tag;
  reg         [8:0] b2_weight;
  reg signed [17:0] b2_e;

  wire        [15:0] weight_low = b1_wu[7:0] * b1_wv[7:0];
  wire signed [27:0] e_full = $signed(digit[0].part) + ($signed(digit[1].part) <<< 2) + ($signed(digit[2].part) <<< 4)
                            + ($signed(digit[3].part) <<< 6);

  assign fill_valid = b1_valid && !b1_replay;
  assign fill_tag = b1_tag;
  assign fill_value = e_full[27:10];

  always @(posedge clk) begin
    b2_tag <= b1_tag;
    b2_weight <= b1_wu[8] ? b1_wv : (b1_wv[8] ? b1_wu : {1'b0, weight_low[15:8]});
    b2_e <= b1_replay ? b1_value : e_full[27:10];
  end

  // w_t * (e_t >>> 10)
  reg               b3_valid;
  reg         [4:0] b3_tag;
  reg signed [26:0] b3_part;

  wire signed [8:0]  weight_term = {1'b0, b2_weight[7:0]};
  wire signed [26:0] weight_whole = b2_e <<< 8;

  always @(posedge clk) begin
    b3_tag <= b2_tag;
    b3_part <= b2_weight[8] ? weight_whole : weight_term * b2_e;
  end

  // accumulation per sample slot
  // the read-modify-write takes one cycle, so back-to-back taps of one slot see each other's sums
  wire        [2:0]  acc_slot = b3_tag[4:2];
  wire signed [28:0] acc_held = slot_acc[29*acc_slot +: 29];
  wire signed [28:0] acc_sum = acc_held + b3_part;
  wire        [2:0]  acc_left = slot_count[3*acc_slot +: 3];

  reg       fin_valid;
  reg [2:0] fin_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_replay <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      fin_valid <= 1'b0;
    end else begin
      b1_valid <= sum_valid || replay_valid;
      b1_replay <= replay_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      fin_valid <= b3_valid && acc_left == 3'd1;
    end
  end

  always @(posedge clk)
    fin_slot <= acc_slot;

  // score = sat16((acc >>> 8) + logit * 32)
  wire signed [28:0] fin_acc = slot_acc[29*fin_slot +: 29];
  wire signed  [7:0] fin_logit = slot_logit[8*fin_slot +: 8];
  wire signed [21:0] fin_total = $signed(fin_acc[28:8]) + (fin_logit <<< 5);
  wire        [15:0] fin_score = (fin_total > 22'sd32767) ? 16'h7fff :
                                 ((fin_total < -22'sd32768) ? 16'h8000 : fin_total[15:0]);

  wire signed [28:0] alloc_acc = (alloc_count == 3'd0) ? {{16{alloc_logit[7]}}, alloc_logit, 5'd0} : 29'sd0;

  // score hand-over, lowest done slot first
  reg  [2:0] shown_slot;
  reg  [2:0] pick;
  wire       out_load = (!sc_valid || sc_ready) && (slot_done != 8'd0);
  wire       out_take = sc_valid && sc_ready;

  integer m;

  always @(*) begin
    pick = 3'd0;
    for (m = 7; m >= 0; m = m - 1)
      if (slot_done[m])
        pick = m[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      sc_valid <= 1'b0;
    else if (out_load)
      sc_valid <= 1'b1;
    else if (sc_ready)
      sc_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (out_load) begin
      shown_slot <= pick;
      sc_slot <= slot_pslot[pick];
      sc_bin <= slot_bin[7*pick +: 7];
      sc_score <= slot_acc[29*pick +: 16];
    end
  end

  // sample slots
  generate
    for (n = 0; n < 8; n = n + 1) begin : slot
      reg  [1:0]  state;
      reg         pslot;
      reg  [6:0]  bin;
      reg  [7:0]  logit;
      reg  [7:0]  fu;
      reg  [7:0]  fv;
      reg  [2:0]  count;
      reg  [28:0] acc;

      wire alloc_hit = alloc_valid && alloc_slot == n;
      wire acc_hit = b3_valid && acc_slot == n;
      wire fin_hit = fin_valid && fin_slot == n;
      wire pick_hit = out_load && pick == n;
      wire take_hit = out_take && shown_slot == n;

      always @(posedge clk) begin
        if (!rst_n)
          state <= FREE;
        else if (alloc_hit)
          state <= (alloc_count == 3'd0) ? DONE : BUSY;
        else if (fin_hit)
          state <= DONE;
        else if (pick_hit)
          state <= SHOWN;
        else if (take_hit)
          state <= FREE;
      end

      always @(posedge clk) begin
        if (alloc_hit) begin
          pslot <= alloc_pslot;
          bin <= alloc_bin;
          logit <= alloc_logit;
          fu <= alloc_fu;
          fv <= alloc_fv;
        end
        if (alloc_hit)
          count <= alloc_count;
        else if (acc_hit)
          count <= count - 3'd1;
        if (alloc_hit)
          acc <= alloc_acc;
        else if (acc_hit)
          acc <= acc_sum;
        else if (fin_hit)
          acc <= {{13{fin_score[15]}}, fin_score};
      end

      assign slot_free[n] = state == FREE;
      assign slot_done[n] = state == DONE;
      assign slot_pslot[n] = pslot;
      assign slot_bin[7*n +: 7] = bin;
      assign slot_logit[8*n +: 8] = logit;
      assign slot_fu[8*n +: 8] = fu;
      assign slot_fv[8*n +: 8] = fv;
      assign slot_count[3*n +: 3] = count;
      assign slot_acc[29*n +: 29] = acc;
    end
  endgenerate

endmodule
