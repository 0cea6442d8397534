`include "lss_defs.vh"

module lss_warp #(
  parameter LANE = 0,
  parameter LANES = `LSS_LANES
) (
  input             clk,
  input             rst_n,
  input  [383:0]    cfg_pose,
  input  [7:0]      cfg_off,
  input  [1:0]      phase,
  input             step,
  input             px_valid,
  output            px_ready,
  input             px_slot,
  input  [8:0]      px_x,
  input  [7:0]      px_y,
  output reg        out_valid,
  output reg        out_pslot,
  output reg [6:0]  out_index,
  output reg [3:0]  out_inside,
  output reg        out_parity,
  output reg [11:0] out_bank,
  output reg [35:0] out_word,
  output reg [7:0]  out_fu,
  output reg [7:0]  out_fv
);

  localparam SAMPLES = (112 - LANE + LANES - 1) / LANES;

  // (row mod 10) >> 1 is (row >> 1) mod 5, and 16 is 1 mod 5
  function [2:0] row_pair;
    input [7:0] row;
    reg   [4:0] fold;
    begin
      fold = row[7:5] + row[4:1];
      if (fold >= 5'd20)
        row_pair = fold - 5'd20;
      else if (fold >= 5'd15)
        row_pair = fold - 5'd15;
      else if (fold >= 5'd10)
        row_pair = fold - 5'd10;
      else if (fold >= 5'd5)
        row_pair = fold - 5'd5;
      else
        row_pair = fold[2:0];
    end
  endfunction

  genvar k;
  genvar i;

  // pixel set-up
  reg        setup_busy;
  reg        setup_slot;
  reg  [4:0] setup_count;
  reg        setup_first;
  reg        setup_second;
  reg        setup_last;
  reg  [8:0] setup_x;
  reg  [8:0] setup_y;
  reg        ready;
  reg        ready_slot;
  reg  [9:0] window0;
  reg  [9:0] window1;

  wire gen_load;
  wire px_take = px_valid && px_ready;
  assign px_ready = !setup_busy && !ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (px_take)
        setup_busy <= 1'b1;
      else if (setup_busy && setup_last)
        setup_busy <= 1'b0;
      if (setup_busy && setup_last)
        ready <= 1'b1;
      else if (gen_load)
        ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (px_take) begin
      setup_slot <= px_slot;
      setup_count <= 5'd18;
      setup_first <= 1'b1;
      setup_second <= 1'b0;
      setup_last <= 1'b0;
      setup_x <= px_x;
      setup_y <= {1'b0, px_y};
    end else if (setup_busy) begin
      setup_count <= setup_count - 5'd1;
      setup_first <= 1'b0;
      setup_second <= !setup_second;
      setup_last <= setup_count == 5'd1;
      if (setup_second) begin
        setup_x <= {setup_x[7:0], 1'b0};
        setup_y <= {setup_y[7:0], 1'b0};
      end
    end
    if (setup_busy && setup_last)
      ready_slot <= setup_slot;
  end

  // first window row y + OFF of each pixel slot
  wire [9:0] window_next = {2'b00, px_y} + {{2{cfg_off[7]}}, cfg_off};

  always @(posedge clk) begin
    if (px_take && !px_slot)
      window0 <= window_next;
    if (px_take && px_slot)
      window1 <= window_next;
  end

  // s_k = A_k x + B_k y + C_k by Horner over the bits of x and y, kept per pixel slot;
  // a bit takes two cycles, A_k in the first and B_k in the second, to keep to one adder
  generate
    for (k = 0; k < 3; k = k + 1) begin : coef
      wire [31:0] a = cfg_pose[128*k +: 32];
      wire [31:0] b = cfg_pose[128*k + 32 +: 32];
      wire [31:0] c = cfg_pose[128*k + 64 +: 32];
      wire [31:0] t = cfg_pose[128*k + 96 +: 32];
      reg  [31:0] slot0;
      reg  [31:0] slot1;

      wire [31:0] held = setup_slot ? slot1 : slot0;
      wire [31:0] base = setup_first ? 32'd0 : ((setup_second || setup_last) ? held : {held[30:0], 1'b0});
      wire [31:0] add_x = (setup_x[8] && !setup_second) ? a : 32'd0;
      wire [31:0] add_y = (setup_y[8] && setup_second) ? b : 32'd0;
      wire [31:0] addend = setup_last ? c : (add_x | add_y);
      wire [31:0] sum = base + addend;

      always @(posedge clk) begin
        if (setup_busy && !setup_slot)
          slot0 <= sum;
        if (setup_busy && setup_slot)
          slot1 <= sum;
      end
    end
  endgenerate

  // sample generator
  reg        gen_valid;
  reg        gen_slot;
  reg  [6:0] gen_index;
  reg [31:0] gen_p2;

  wire        gen_last = gen_index == SAMPLES - 1;
  wire [31:0] gen_s2 = gen_slot ? coef[2].slot1 : coef[2].slot0;
  wire [31:0] ready_s2 = ready_slot ? coef[2].slot1 : coef[2].slot0;
  assign gen_load = ready && (!gen_valid || (step && gen_last));
  wire        gen_live = !gen_p2[31] && (gen_p2[30:15] != 16'd0);

  always @(posedge clk) begin
    if (!rst_n)
      gen_valid <= 1'b0;
    else if (gen_load)
      gen_valid <= 1'b1;
    else if (step && gen_valid && gen_last)
      gen_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (gen_load) begin
      gen_slot <= ready_slot;
      gen_index <= 7'd0;
      gen_p2 <= coef[2].t + ready_s2 * (LANE + 1);
    end else if (step) begin
      gen_index <= gen_index + 7'd1;
      gen_p2 <= gen_p2 + gen_s2 * LANES;
    end
  end

  // a stage works only in the frame after it was loaded, so a stalled chain keeps its results
  reg fresh;

  always @(posedge clk) begin
    if (!rst_n)
      fresh <= 1'b0;
    else if (phase == 2'd3)
      fresh <= step;
  end

  // restoring reciprocal floor(2^38 / p_2), two quotient bits a cycle over three stages
  // the second bit is chosen from 4P - D and 4P - 3D, which are formed beside 2P - D, so a step is one subtraction deep
  generate
    for (i = 0; i < 3; i = i + 1) begin : div
      reg        valid;
      reg        live;
      reg        slot;
      reg  [6:0] index;
      reg [30:0] den;
      reg [30:0] rem;
      reg [23:0] quo;

      wire [33:0] four = {1'b0, rem, 2'b00};
      wire [33:0] once = {2'b00, rem, 1'b0} - {3'b000, den};
      wire [33:0] over1 = four - {3'b000, den};
      wire [33:0] over3 = four - {3'b000, den} - {2'b00, den, 1'b0};
      wire        bit0 = !once[33];
      wire        bit1 = bit0 ? !over3[33] : !over1[33];
      wire [30:0] rem_bit0 = bit1 ? over3[30:0] : {once[29:0], 1'b0};
      wire [30:0] rem_bit1 = bit1 ? over1[30:0] : four[30:0];
      wire [30:0] rem1 = bit0 ? rem_bit0 : rem_bit1;
      wire [23:0] quo1 = {quo[21:0], bit0, bit1};

      wire [30:0] rem_out = fresh ? rem1 : rem;
      wire [23:0] quo_out = fresh ? quo1 : quo;

      if (i == 0) begin : head
        always @(posedge clk) begin
          if (!rst_n)
            valid <= 1'b0;
          else if (step)
            valid <= gen_valid;
        end

        always @(posedge clk) begin
          if (step) begin
            live <= gen_live;
            slot <= gen_slot;
            index <= gen_index;
            den <= gen_p2[30:0];
            // the dividend 2^38 shifted down by the 24 quotient bits
            rem <= 31'h4000;
          end else if (fresh) begin
            rem <= rem1;
            quo <= quo1;
          end
        end
      end else begin : body
        always @(posedge clk) begin
          if (!rst_n)
            valid <= 1'b0;
          else if (step)
            valid <= div[i-1].valid;
        end

        always @(posedge clk) begin
          if (step) begin
            live <= div[i-1].live;
            slot <= div[i-1].slot;
            index <= div[i-1].index;
            den <= div[i-1].den;
            rem <= div[i-1].rem_out;
            quo <= div[i-1].quo_out;
          end else if (fresh) begin
            rem <= rem1;
            quo <= quo1;
          end
        end
      end
    end
  endgenerate

  // projection S = (p * r) >>> 16, one byte of r a cycle
  // the low byte of each partial sum is final once shifted out, so the sum stays 40 bits wide
  reg               m_valid;
  reg               m_live;
  reg               m_slot;
  reg         [6:0] m_index;
  reg        [23:0] m_r;
  reg        [31:0] m_p0;
  reg        [31:0] m_p1;
  reg signed [39:0] m_u;
  reg signed [39:0] m_v;

  wire        next_slot = div[2].slot;
  wire        next_first = div[2].index == 7'd0;
  wire [31:0] next_s0 = next_slot ? coef[0].slot1 : coef[0].slot0;
  wire [31:0] next_s1 = next_slot ? coef[1].slot1 : coef[1].slot0;

  always @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else if (step)
      m_valid <= div[2].valid;
  end

  always @(posedge clk) begin
    if (step) begin
      m_live <= div[2].live;
      m_slot <= div[2].slot;
      m_index <= div[2].index;
      m_r <= div[2].quo_out;
    end else if (fresh && phase != 2'd3) begin
      m_r <= {8'd0, m_r[23:8]};
    end
    if (step && div[2].valid) begin
      m_p0 <= next_first ? coef[0].t + next_s0 * (LANE + 1) : m_p0 + next_s0 * LANES;
      m_p1 <= next_first ? coef[1].t + next_s1 * (LANE + 1) : m_p1 + next_s1 * LANES;
    end
  end

  wire signed [8:0] r_term = {1'b0, m_r[7:0]};
  wire signed [40:0] u_prod = $signed(m_p0) * r_term;
  wire signed [40:0] v_prod = $signed(m_p1) * r_term;
  wire signed [39:0] u_carry = (phase == 2'd0) ? 40'sd0 : (m_u >>> 8);
  wire signed [39:0] v_carry = (phase == 2'd0) ? 40'sd0 : (m_v >>> 8);
  wire signed [40:0] u_next = u_prod + u_carry;
  wire signed [40:0] v_next = v_prod + v_carry;

  always @(posedge clk) begin
    if (fresh && phase != 2'd3) begin
      m_u <= u_next[39:0];
      m_v <= v_next[39:0];
    end
  end

  // tap stage, u_fix = S >>> 14
  reg               c_valid;
  reg               c_live;
  reg               c_slot;
  reg         [6:0] c_index;
  reg signed [17:0] c_u0;
  reg signed [17:0] c_v0;
  reg signed [18:0] c_dv;
  reg         [7:0] c_fu;
  reg         [7:0] c_fv;

  wire signed [17:0] v0 = m_v[39:22];
  wire signed  [9:0] window = m_slot ? window1 : window0;

  always @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (step)
      c_valid <= m_valid;
  end

  always @(posedge clk) begin
    if (step) begin
      c_live <= m_live;
      c_slot <= m_slot;
      c_index <= m_index;
      c_u0 <= m_u[39:22];
      c_v0 <= v0;
      c_dv <= v0 - window;
      c_fu <= m_u[21:14];
      c_fv <= m_v[21:14];
    end
  end

  wire col_in0 = (c_u0 >= 18'sd0) && (c_u0 <= 18'sd359);
  wire col_in1 = (c_u0 >= -18'sd1) && (c_u0 <= 18'sd358);
  wire row_in0 = (c_v0 >= 18'sd0) && (c_v0 <= 18'sd231) && (c_dv >= 19'sd0) && (c_dv <= 19'sd7);
  wire row_in1 = (c_v0 >= -18'sd1) && (c_v0 <= 18'sd230) && (c_dv >= -19'sd1) && (c_dv <= 19'sd6);

  wire [8:0] col0 = c_u0[8:0];
  wire [8:0] col1 = c_u0[8:0] + 9'd1;
  wire [7:0] row0 = c_v0[7:0];
  wire [7:0] row1 = c_v0[7:0] + 8'd1;
  wire [8:0] base0 = row_pair(row0) * 7'd90;
  wire [8:0] base1 = row_pair(row1) * 7'd90;

  // the outputs trail the tap stage by one cycle, which is harmless because they are read
  // only in phases 2 and 3, long after the stage was loaded
  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= c_valid;
  end

  always @(posedge clk) begin
    out_pslot <= c_slot;
    out_index <= c_index;
    out_inside[0] <= c_live && col_in0 && row_in0;
    out_inside[1] <= c_live && col_in1 && row_in0;
    out_inside[2] <= c_live && col_in0 && row_in1;
    out_inside[3] <= c_live && col_in1 && row_in1;
    out_parity <= c_v0[0];
    out_bank <= {row1[0], col1[1:0], row1[0], col0[1:0], row0[0], col1[1:0], row0[0], col0[1:0]};
    out_word[8:0] <= base0 + col0[8:2];
    out_word[17:9] <= base0 + col1[8:2];
    out_word[26:18] <= base1 + col0[8:2];
    out_word[35:27] <= base1 + col1[8:2];
    out_fu <= c_fu;
    out_fv <= c_fv;
  end

endmodule
