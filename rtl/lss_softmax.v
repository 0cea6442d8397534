module lss_softmax (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  ready,
  input         room,
  output        start,
  output        region_done,
  output        region,
  output        sc_ren,
  output [5:0]  sc_raddr,
  input  [63:0] sc_rdata,
  output        ob_wen,
  output [63:0] ob_wdata
);

  localparam IDLE   = 3'd0;
  localparam PASS1  = 3'd1;
  localparam DRAIN  = 3'd2;
  localparam DIVIDE = 3'd3;
  localparam PASS2  = 3'd4;

  genvar k;

  reg  [2:0]  state;
  reg         region_q;
  reg  [4:0]  word;
  reg         gap;
  reg  [4:0]  step;
  reg         s_final;
  reg  [8:0]  m_run;
  reg  [8:0]  m_final;
  reg  [29:0] s_run;
  reg  [29:0] rem;
  reg  [23:0] quotient;

  // sequencing
  wire last_word = word == 5'd27;
  wire issue2 = state == PASS2 && !gap;

  assign start = state == IDLE && ready[region_q] && room;
  assign sc_ren = state == PASS1 || issue2;
  assign sc_raddr = {region_q, word};
  assign region_done = issue2 && last_word;
  assign region = region_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      region_q <= 1'b0;
      word <= 5'd0;
      gap <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS1;
          end
        end
        PASS1: begin
          word <= last_word ? 5'd0 : word + 5'd1;
          if (last_word) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (s_final) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step == 5'd23) begin
            state <= PASS2;
          end
        end
        default: begin
          gap <= !gap && !region_done;
          if (!gap) begin
            word <= last_word ? 5'd0 : word + 5'd1;
          end
          if (region_done) begin
            state <= IDLE;
            region_q <= !region_q;
          end
        end
      endcase
    end
  end

  // read tags
  reg i_valid;
  reg i_pass;
  reg i_first;
  reg i_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= sc_ren;
    end
    i_pass <= state == PASS2;
    i_first <= word == 5'd0;
    i_last <= last_word;
  end

  // score word, held between the two halves of a pass 2 word
  reg        r_valid;
  reg        r_pass;
  reg        r_first;
  reg        r_last;
  reg [63:0] r_score;
  wire       score_clk;

  lss_clock_gate u_score_gate (
    .clk     (clk),
    .en      (i_valid),
    .test_en (scan_en),
    .gclk    (score_clk)
  );

  always @(posedge score_clk) begin
    r_score <= sc_rdata;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= i_valid;
    end
    r_pass <= i_pass;
    r_first <= i_first;
    r_last <= i_last;
  end

  // base two: t = (score * 23637 + 8192) >>> 14
  reg        t_valid;
  reg        t_pass;
  reg        t_first;
  reg        t_last;
  reg [67:0] t_value;
  wire [67:0] t_next;

  for (k = 0; k < 4; k = k + 1) begin : g_scale
    wire signed [31:0] scaled = $signed(r_score[16*k +: 16]) * 32'sd23637 + 32'sd8192;

    assign t_next[17*k +: 17] = scaled[30:14];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= r_valid;
    end
    t_pass <= r_pass;
    t_first <= r_first;
    t_last <= r_last;
    t_value <= t_next;
  end

  // integer part, table of the fraction, word maximum
  reg         e_valid;
  reg         e_pass;
  reg         e_first;
  reg         e_last;
  reg  [35:0] e_int;
  reg  [55:0] e_exp;
  reg  [8:0]  e_max;
  wire [35:0] int_next;
  wire [55:0] exp_next;

  for (k = 0; k < 4; k = k + 1) begin : g_table
    assign int_next[9*k +: 9] = t_value[17*k+8 +: 9];

    lss_exp2_table u_table (
      .frac  (t_value[17*k +: 8]),
      .value (exp_next[14*k +: 14])
    );
  end

  wire [8:0] max_low = $signed(int_next[17:9]) > $signed(int_next[8:0]) ? int_next[17:9] : int_next[8:0];
  wire [8:0] max_high = $signed(int_next[35:27]) > $signed(int_next[26:18]) ? int_next[35:27] : int_next[26:18];

  always @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= t_valid;
    end
    e_pass <= t_pass;
    e_first <= t_first;
    e_last <= t_last;
    e_int <= int_next;
    e_exp <= exp_next;
    e_max <= $signed(max_high) > $signed(max_low) ? max_high : max_low;
  end

  // pass 1: running maximum
  reg        m_valid;
  reg        m_first;
  reg        m_last;
  reg [4:0]  m_shift;
  reg [35:0] m_int;
  reg [55:0] m_exp;

  wire       m_take = e_valid && !e_pass;
  wire [9:0] rise = {e_max[8], e_max} - {m_run[8], m_run};
  wire       grow = !rise[9] && rise != 10'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= m_take;
    end
    if (m_take && (e_first || grow)) begin
      m_run <= e_max;
    end
    if (e_first || !grow) begin
      m_shift <= 5'd0;
    end else if (rise[8:5] != 4'd0) begin
      m_shift <= 5'd31;
    end else begin
      m_shift <= rise[4:0];
    end
    m_first <= e_first;
    m_last <= e_last;
    m_int <= e_int;
    m_exp <= e_exp;
  end

  // pass 1: terms against the running maximum
  reg         s1_valid;
  reg         s1_first;
  reg         s1_last;
  reg  [4:0]  s1_shift;
  reg  [91:0] s1_term;
  wire [91:0] term_next;

  for (k = 0; k < 4; k = k + 1) begin : g_term
    wire [9:0] distance = {m_run[8], m_run} - {m_int[9*k+8], m_int[9*k +: 9]};
    wire       far = distance[9:5] != 5'd0 || distance[4:0] > 5'd23;
    wire [22:0] scaled = {1'b1, m_exp[14*k +: 14], 8'd0};

    assign term_next[23*k +: 23] = far ? 23'd0 : scaled >> distance[4:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= m_valid;
    end
    s1_first <= m_first;
    s1_last <= m_last;
    s1_shift <= m_shift;
    s1_term <= term_next;
  end

  // pass 1: word sum; the first word clears the running sum by a full shift
  reg [4:0]  s2_shift;
  reg [24:0] s2_sum;
  reg        s2_last;

  always @(posedge clk) begin
    if (!s1_valid) begin
      s2_shift <= 5'd0;
    end else if (s1_first) begin
      s2_shift <= 5'd31;
    end else begin
      s2_shift <= s1_shift;
    end
    if (!s1_valid) begin
      s2_sum <= 25'd0;
    end else begin
      s2_sum <= {2'd0, s1_term[22:0]} + {2'd0, s1_term[45:23]} + {2'd0, s1_term[68:46]} + {2'd0, s1_term[91:69]};
    end
    s2_last <= s1_valid && s1_last;
  end

  // pass 1: running sum, below 112 * 2^23 so 30 bits wide
  always @(posedge clk) begin
    if (!rst_n) begin
      s_final <= 1'b0;
    end else begin
      s_final <= s2_last;
    end
    s_run <= (s_run >> s2_shift) + {5'd0, s2_sum};
  end

  // R = floor(255 * 2^38 / S), one quotient bit a cycle; the division starts from
  // 255 * 2^14, which is below every S, so 24 steps give the whole quotient
  wire [30:0] rem_twice = {rem, 1'b0};
  wire [31:0] rem_diff = {1'b0, rem_twice} - {2'b0, s_run};
  wire        rem_fits = !rem_diff[31];

  always @(posedge clk) begin
    if (state == DRAIN) begin
      rem <= 30'd4177920;
      step <= 5'd0;
      m_final <= m_run;
    end
    if (state == DIVIDE) begin
      rem <= rem_fits ? rem_diff[29:0] : rem_twice[29:0];
      quotient <= {quotient[22:0], rem_fits};
      step <= step + 5'd1;
    end
  end

  // pass 2: two bins a cycle
  reg        pair_high;
  reg        p_valid;
  reg [17:0] p_int;
  reg [27:0] p_exp;

  wire       p_take = e_valid && e_pass;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_high <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      pair_high <= p_take;
      p_valid <= p_take || pair_high;
    end
    p_int <= pair_high ? e_int[35:18] : e_int[17:0];
    p_exp <= pair_high ? e_exp[55:28] : e_exp[27:0];
  end

  // pass 2: term * R = ((E >> (sh - 8)) * R) << (8 - sh), so the multiplier is 15 bits wide
  reg         h_valid;
  reg  [29:0] h_exp;
  reg  [7:0]  h_down;
  wire [29:0] h_exp_next;
  wire [7:0]  h_down_next;

  for (k = 0; k < 2; k = k + 1) begin : g_align
    wire [9:0]  distance = {m_final[8], m_final} - {p_int[9*k+8], p_int[9*k +: 9]};
    wire        far = distance[9:5] != 5'd0 || distance[4:0] > 5'd23;
    wire        near = distance[9:3] == 7'd0;
    wire [4:0]  drop = distance[4:0] - 5'd8;
    wire [14:0] value = {1'b1, p_exp[14*k +: 14]};

    assign h_exp_next[15*k +: 15] = far ? 15'd0 : near ? value : value >> drop[3:0];
    assign h_down_next[4*k +: 4] = near ? {1'b0, distance[2:0]} : 4'd8;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= p_valid;
    end
    h_exp <= h_exp_next;
    h_down <= h_down_next;
  end

  // the product in two halves; its low 12 bits never reach bit 29, where the rounding starts
  reg         u_valid;
  reg  [29:0] u_low;
  reg  [53:0] u_high;
  reg  [7:0]  u_down;
  wire [53:0] low_full;

  assign low_full[26:0] = h_exp[14:0] * quotient[11:0];
  assign low_full[53:27] = h_exp[29:15] * quotient[11:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= h_valid;
    end
    u_low <= {low_full[53:39], low_full[26:12]};
    u_high[26:0] <= h_exp[14:0] * quotient[23:12];
    u_high[53:27] <= h_exp[29:15] * quotient[23:12];
    u_down <= h_down;
  end

  // bits 38 to 29 of the product
  reg         v_valid;
  reg  [19:0] v_top;
  reg  [7:0]  v_down;
  wire [53:0] v_sum;

  assign v_sum[26:0] = u_high[26:0] + {12'd0, u_low[14:0]};
  assign v_sum[53:27] = u_high[53:27] + {12'd0, u_low[29:15]};

  always @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= u_valid;
    end
    v_top <= {v_sum[53:44], v_sum[26:17]};
    v_down <= u_down;
  end

  // p = min(255, (term * R + 2^37) >> 38), from bits 46 to 37 of term * R
  reg         o_valid;
  reg  [15:0] o_pair;
  wire [15:0] o_next;

  for (k = 0; k < 2; k = k + 1) begin : g_round
    wire [9:0]  upper = v_top[10*k +: 10] >> v_down[4*k +: 4];
    wire [10:0] bumped = {1'b0, upper} + 11'd1;

    assign o_next[8*k +: 8] = bumped[10:9] != 2'd0 ? 8'd255 : bumped[8:1];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= v_valid;
    end
    o_pair <= o_next;
  end

  // eight probabilities a word
  reg [1:0]  pair_count;
  reg [47:0] gather;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 2'd0;
    end else if (o_valid) begin
      pair_count <= pair_count + 2'd1;
    end
    if (o_valid) begin
      gather <= {o_pair, gather[47:16]};
    end
  end

  assign ob_wen = o_valid && pair_count == 2'd3;
  assign ob_wdata = {o_pair, gather};

endmodule
