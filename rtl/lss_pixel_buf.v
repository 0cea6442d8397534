module lss_pixel_buf (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           in_valid,
  input  [63:0]   in_data,
  input           in_last,
  input           free,
  input           free_slot,
  output [1:0]    loaded,
  output [33:0]   coord,
  output [511:0]  feat,
  output [1791:0] logit
);

  genvar s;
  genvar w;

  reg [4:0] word;
  reg       load_slot;
  reg [1:0] loaded_q;

  // load pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      word <= 5'd0;
      load_slot <= 1'b0;
    end else if (in_valid) begin
      word <= in_last ? 5'd0 : word + 5'd1;
      load_slot <= load_slot ^ in_last;
    end
  end

  // slot state, slots are freed in load order
  for (s = 0; s < 2; s = s + 1) begin : g_state
    always @(posedge clk) begin
      if (!rst_n) begin
        loaded_q[s] <= 1'b0;
      end else if (in_valid && in_last && load_slot == s) begin
        loaded_q[s] <= 1'b1;
      end else if (free && free_slot == s) begin
        loaded_q[s] <= 1'b0;
      end
    end
  end

  assign loaded = loaded_q;

  // one clock gate a word, so the stream feeds the flops without a mux
  for (s = 0; s < 2; s = s + 1) begin : g_slot
    reg [16:0] header;
    wire       header_clk;

    lss_clock_gate u_header_gate (
      .clk     (clk),
      .en      (in_valid && word == 5'd0 && load_slot == s),
      .test_en (scan_en),
      .gclk    (header_clk)
    );

    always @(posedge header_clk) begin
      header <= in_data[16:0];
    end

    assign coord[17*s +: 17] = header;

    for (w = 1; w < 19; w = w + 1) begin : g_word
      reg [63:0] data;
      wire       word_clk;

      lss_clock_gate u_word_gate (
        .clk     (clk),
        .en      (in_valid && word == w && load_slot == s),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always @(posedge word_clk) begin
        data <= in_data;
      end

      if (w < 5) begin : g_feat
        assign feat[256*s + 64*(w-1) +: 64] = data;
      end else begin : g_logit
        assign logit[896*s + 64*(w-5) +: 64] = data;
      end
    end
  end

  // the top sends a pixel only with a credit; the check waits for a first
  // reset, since the slots hold any value at power-up, and its flag feeds
  // only the assertion, so synthesis removes it
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking && in_valid && word == 5'd0) begin
      assert (!loaded_q[load_slot]);
    end
  end

endmodule
