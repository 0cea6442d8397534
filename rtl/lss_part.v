`include "lss_defs.vh"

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

  genvar l;
  genvar k;
  integer bid;
  integer winner;
  integer lane;

  // core reset, registered again at the port
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // input registers
  reg                 cfg_valid_q;
  reg [4:0]           cfg_addr_q;
  reg [31:0]          cfg_data_q;
  reg                 pix_valid_q;
  reg                 pix_last_q;
  reg [63:0]          pix_data_q;
  reg [LANES-1:0]     req_credit_q;
  reg [LANES-1:0]     tap_valid_q;
  reg [W*LANES-1:0]   tap_tag_q;
  reg                 out_credit_q;
  wire                cfg_data_clk;
  wire                pix_data_clk;

  always @(posedge clk) begin
    if (!rst_q) begin
      cfg_valid_q <= 1'b0;
      pix_valid_q <= 1'b0;
      req_credit_q <= {LANES{1'b0}};
      tap_valid_q <= {LANES{1'b0}};
      out_credit_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      pix_valid_q <= pix_valid;
      req_credit_q <= req_credit;
      tap_valid_q <= tap_valid;
      out_credit_q <= out_credit;
    end
    cfg_addr_q <= cfg_addr;
    pix_last_q <= pix_last;
    tap_tag_q <= tap_tag;
  end

  lss_clock_gate u_cfg_data_gate (
    .clk     (clk),
    .en      (cfg_valid),
    .test_en (scan_en),
    .gclk    (cfg_data_clk)
  );

  always @(posedge cfg_data_clk) begin
    cfg_data_q <= cfg_data;
  end

  lss_clock_gate u_pix_data_gate (
    .clk     (clk),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (pix_data_clk)
  );

  always @(posedge pix_data_clk) begin
    pix_data_q <= pix_data;
  end

  // frame registers: POSE0 to POSE11, WINDOW, GROUP_LO, GROUP_HI
  wire [479:0] cfg_words;
  wire [383:0] cfg_pose = cfg_words[383:0];
  wire [7:0]   cfg_off = cfg_words[391:384];
  wire [63:0]  cfg_group = cfg_words[479:416];
  wire [31:0]  cfg_next = rst_q ? cfg_data_q : 32'd0;

  // reset opens every gate so that the frame registers clear

  for (k = 0; k < 15; k = k + 1) begin : g_cfg
    localparam BITS = k == 12 ? 8 : 32;

    reg [BITS-1:0] value;
    wire           cfg_clk;

    lss_clock_gate u_cfg_gate (
      .clk     (clk),
      .en      ((cfg_valid_q && cfg_addr_q == k) || !rst_q),
      .test_en (scan_en),
      .gclk    (cfg_clk)
    );

    always @(posedge cfg_clk) begin
      value <= cfg_next[BITS-1:0];
    end

    assign cfg_words[32*k +: 32] = {{(32-BITS){1'b0}}, value};
  end

  // lane phase, common to every partition from reset
  reg [1:0] phase;

  always @(posedge clk) begin
    if (!rst_q) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // pixel buffer
  wire [1:0]    loaded;
  wire [33:0]   coord;
  wire [511:0]  cur_feat;
  wire [1791:0] cur_logit;
  reg           free_slot;
  wire          free_now;

  lss_pixel_buf u_pixel_buf (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (pix_valid_q),
    .in_data   (pix_data_q),
    .in_last   (pix_last_q),
    .free      (free_now),
    .free_slot (free_slot),
    .loaded    (loaded),
    .coord     (coord),
    .feat      (cur_feat),
    .logit     (cur_logit)
  );

  // lanes
  reg  [1:0]          busy;
  wire [LANES-1:0]    lane_req_valid;
  wire [3*LANES-1:0]  lane_req_bank;
  wire [9*LANES-1:0]  lane_req_word;
  wire [W*LANES-1:0]  lane_req_tag;
  wire [LANES-1:0]    sc_valid;
  reg  [LANES-1:0]    sc_ready;
  wire [LANES-1:0]    sc_slot;
  wire [7*LANES-1:0]  sc_bin;
  wire [16*LANES-1:0] sc_score;
  wire [3*LANES-1:0]  lane_outside;

  for (l = 0; l < LANES; l = l + 1) begin : g_lane
    reg          next_slot;
    reg  [1:0]   taken;
    reg  [255:0] tap_data_q;
    wire         tap_data_clk;
    wire         px_ready;
    wire [16:0]  px_coord = next_slot ? coord[33:17] : coord[16:0];

    // a pixel waits until the softmax has read the last scores of its slot
    wire         px_valid = loaded[next_slot] && !taken[next_slot] && !busy[next_slot];

    lss_clock_gate u_tap_data_gate (
      .clk     (clk),
      .en      (tap_valid[l]),
      .test_en (scan_en),
      .gclk    (tap_data_clk)
    );

    always @(posedge tap_data_clk) begin
      tap_data_q <= tap_data[256*l +: 256];
    end

    // both lanes take every pixel, in load order
    always @(posedge clk) begin
      if (!rst_q) begin
        next_slot <= 1'b0;
        taken <= 2'b00;
      end else begin
        if (px_valid && px_ready) begin
          next_slot <= !next_slot;
          taken[next_slot] <= 1'b1;
        end
        if (free_now) begin
          taken[free_slot] <= 1'b0;
        end
      end
    end

    lss_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_q),
      .cfg_pose   (cfg_pose),
      .cfg_off    (cfg_off),
      .cfg_group  (cfg_group),
      .phase      (phase),
      .px_valid   (px_valid),
      .px_ready   (px_ready),
      .px_slot    (next_slot),
      .px_x       (px_coord[8:0]),
      .px_y       (px_coord[16:9]),
      .cur_feat   (cur_feat),
      .cur_logit  (cur_logit),
      .req_valid  (lane_req_valid[l]),
      .req_bank   (lane_req_bank[3*l +: 3]),
      .req_word   (lane_req_word[9*l +: 9]),
      .req_tag    (lane_req_tag[W*l +: W]),
      .req_credit (req_credit_q[l]),
      .tap_valid  (tap_valid_q[l]),
      .tap_data   (tap_data_q),
      .tap_tag    (tap_tag_q[W*l +: W]),
      .sc_valid   (sc_valid[l]),
      .sc_ready   (sc_ready[l]),
      .sc_slot    (sc_slot[l]),
      .sc_bin     (sc_bin[7*l +: 7]),
      .sc_score   (sc_score[16*l +: 16]),
      .outside    (lane_outside[3*l +: 3])
    );
  end

  // tap requests (E0)
  reg [LANES-1:0]   req_valid_q;
  reg [3*LANES-1:0] req_bank_q;
  reg [9*LANES-1:0] req_word_q;
  reg [W*LANES-1:0] req_tag_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      req_valid_q <= {LANES{1'b0}};
    end else begin
      req_valid_q <= lane_req_valid;
    end
    req_bank_q <= lane_req_bank;
    req_word_q <= lane_req_word;
    req_tag_q <= lane_req_tag;
  end

  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_word = req_word_q;
  assign req_tag = req_tag_q;

  // the phase rule keeps the lanes of a partition on different banks; the
  // check waits for a first reset, and its flag feeds only the assertion
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_q)
      checking <= 1'b1;
  end

  for (l = 0; l < LANES; l = l + 1) begin : g_bank_check
    for (k = l + 1; k < LANES; k = k + 1) begin : g_other
      always @(posedge clk) begin
        if (rst_q && checking) begin
          assert (!(req_valid_q[l] && req_valid_q[k] && req_bank_q[3*l +: 3] == req_bank_q[3*k +: 3]));
        end
      end
    end
  end

  // score write, round robin over the lanes
  wire [LANES-1:0] upper;
  reg  [LANES-1:0] upper_next;
  reg              found;
  reg              seen;
  reg              grant_slot;
  reg  [6:0]       grant_bin;
  reg  [15:0]      grant_score;
  reg              sw_valid;
  reg              sw_slot;
  reg  [6:0]       sw_bin;
  reg  [15:0]      sw_score;

  // lanes above the last winner go first
  always @(*) begin
    sc_ready = {LANES{1'b0}};
    found = 1'b0;
    for (bid = 0; bid < LANES; bid = bid + 1) begin
      if (!found && sc_valid[bid] && upper[bid]) begin
        sc_ready[bid] = 1'b1;
        found = 1'b1;
      end
    end
    for (bid = 0; bid < LANES; bid = bid + 1) begin
      if (!found && sc_valid[bid]) begin
        sc_ready[bid] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always @(*) begin
    upper_next = {LANES{1'b0}};
    seen = 1'b0;
    grant_slot = 1'b0;
    grant_bin = 7'd0;
    grant_score = 16'd0;
    for (winner = 0; winner < LANES; winner = winner + 1) begin
      upper_next[winner] = seen;
      seen = seen | sc_ready[winner];
      grant_slot = grant_slot | (sc_ready[winner] & sc_slot[winner]);
      grant_bin = grant_bin | ({7{sc_ready[winner]}} & sc_bin[7*winner +: 7]);
      grant_score = grant_score | ({16{sc_ready[winner]}} & sc_score[16*winner +: 16]);
    end
  end

  // lane 0 is never above a winner
  if (LANES > 1) begin : g_turn
    reg [LANES-1:1] upper_q;

    always @(posedge clk) begin
      if (!rst_q) begin
        upper_q <= {(LANES-1){1'b0}};
      end else if (found) begin
        upper_q <= upper_next[LANES-1:1];
      end
    end

    assign upper = {upper_q, 1'b0};
  end else begin : g_single
    assign upper = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= found;
    end
    sw_slot <= grant_slot;
    sw_bin <= grant_bin;
    sw_score <= grant_score;
  end

  // score buffer: two pixels of 28 words, bin 4n + k in bits 16k + 15 to 16k
  wire        sm_ren;
  wire [5:0]  sm_raddr;
  wire [63:0] sm_rdata;
  wire [63:0] sw_mask;

  for (k = 0; k < 4; k = k + 1) begin : g_mask
    assign sw_mask[16*k +: 16] = {16{sw_bin[1:0] == k}};
  end

  lss_rf_64x64 u_score_buf (
    .clk   (clk),
    .ren   (sm_ren),
    .raddr (sm_raddr),
    .rdata (sm_rdata),
    .wen   (sw_valid),
    .waddr ({sw_slot, sw_bin[6:2]}),
    .wdata ({4{sw_score}}),
    .wmask (sw_mask)
  );

  // pixel completion, in load order; a count holds the scores written at or before this edge
  reg [13:0] count;
  reg        pix_free_q;
  reg        row_done_q;

  assign free_now = (free_slot ? count[13:7] : count[6:0]) == 7'd112;

  for (k = 0; k < 2; k = k + 1) begin : g_count
    always @(posedge clk) begin
      if (!rst_q) begin
        count[7*k +: 7] <= 7'd0;
      end else if (free_now && free_slot == k) begin
        count[7*k +: 7] <= 7'd0;
      end else if (sw_valid && sw_slot == k) begin
        count[7*k +: 7] <= count[7*k +: 7] + 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      free_slot <= 1'b0;
      pix_free_q <= 1'b0;
      row_done_q <= 1'b0;
    end else begin
      free_slot <= free_slot ^ free_now;
      pix_free_q <= free_now;
      row_done_q <= free_now && (free_slot ? coord[25:17] : coord[8:0]) >= 9'd356;
    end
  end

  assign pix_free = pix_free_q;
  assign sts_row_done = row_done_q;

  // softmax, one pixel at a time
  wire        sm_start;
  wire        sm_done;
  wire        sm_region;
  wire        ob_wen;
  wire [63:0] ob_wdata;
  reg  [6:0]  ob_used;

  always @(posedge clk) begin
    if (!rst_q) begin
      busy <= 2'b00;
    end else begin
      if (sm_done) begin
        busy[sm_region] <= 1'b0;
      end
      if (free_now) begin
        busy[free_slot] <= 1'b1;
      end
    end
  end

  lss_softmax u_softmax (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .ready       (busy),
    .room        (ob_used <= 7'd112),
    .start       (sm_start),
    .region_done (sm_done),
    .region      (sm_region),
    .sc_ren      (sm_ren),
    .sc_raddr    (sm_raddr),
    .sc_rdata    (sm_rdata),
    .ob_wen      (ob_wen),
    .ob_wdata    (ob_wdata)
  );

  // output buffer: nine pixels of 14 words in a ring of 126
  reg  [6:0]  ob_wptr;
  reg  [6:0]  ob_rptr;
  reg  [6:0]  ob_avail;
  reg  [3:0]  ob_word;
  reg  [4:0]  credit;
  wire        out_issue = ob_avail != 7'd0 && credit != 5'd0;
  wire [63:0] ob_rdata;

  lss_rf_128x64 u_out_buf (
    .clk   (clk),
    .ren   (out_issue),
    .raddr (ob_rptr),
    .rdata (ob_rdata),
    .wen   (ob_wen),
    .waddr (ob_wptr),
    .wdata (ob_wdata),
    .wmask ({64{1'b1}})
  );

  always @(posedge clk) begin
    if (!rst_q) begin
      ob_wptr <= 7'd0;
      ob_rptr <= 7'd0;
      ob_avail <= 7'd0;
      ob_used <= 7'd0;
      ob_word <= 4'd0;
      credit <= `LSS_OUT_CREDITS;
    end else begin
      if (ob_wen) begin
        ob_wptr <= ob_wptr == 7'd125 ? 7'd0 : ob_wptr + 7'd1;
      end
      if (out_issue) begin
        ob_rptr <= ob_rptr == 7'd125 ? 7'd0 : ob_rptr + 7'd1;
        ob_word <= ob_word == 4'd13 ? 4'd0 : ob_word + 4'd1;
      end
      // a word counts from the edge that writes it, so a read never meets its own write
      ob_avail <= ob_avail + {6'd0, ob_wen} - {6'd0, out_issue};
      ob_used <= ob_used + (sm_start ? 7'd14 : 7'd0) - {6'd0, out_issue};
      credit <= credit + {4'd0, out_credit_q} - {4'd0, out_issue};
    end
  end

  // output registers, two cycles behind the read
  reg        issue_q;
  reg        issue_last;
  reg        out_valid_q;
  reg        out_last_q;
  reg [63:0] out_data_q;
  wire       out_data_clk;

  always @(posedge clk) begin
    if (!rst_q) begin
      issue_q <= 1'b0;
      issue_last <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      issue_q <= out_issue;
      issue_last <= out_issue && ob_word == 4'd13;
      out_valid_q <= issue_q;
      out_last_q <= issue_last;
    end
  end

  lss_clock_gate u_out_data_gate (
    .clk     (clk),
    .en      (issue_q),
    .test_en (scan_en),
    .gclk    (out_data_clk)
  );

  always @(posedge out_data_clk) begin
    out_data_q <= ob_rdata;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

  // taps found outside this cycle
  reg [3:0] outside_sum;
  reg [3:0] outside_q;

  always @(*) begin
    outside_sum = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      outside_sum = outside_sum + lane_outside[3*lane +: 3];
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      outside_q <= 4'd0;
    end else begin
      outside_q <= outside_sum;
    end
  end

  assign sts_outside = outside_q;

  // chains are stitched after synthesis, scan_in has no load until then
  assign scan_out = 8'd0;

endmodule
