`include "lss_defs.vh"

module lss_lane #(
  parameter LANE = 0,
  parameter LANES = `LSS_LANES
) (
  input           clk,
  input           rst_n,
  input  [383:0]  cfg_pose,
  input  [7:0]    cfg_off,
  input  [63:0]   cfg_group,
  input  [1:0]    phase,
  input           px_valid,
  output          px_ready,
  input           px_slot,
  input  [8:0]    px_x,
  input  [7:0]    px_y,
  input  [511:0]  cur_feat,
  input  [1791:0] cur_logit,
  output          req_valid,
  output [2:0]    req_bank,
  output [8:0]    req_word,
  output [4:0]    req_tag,
  input           req_credit,
  input           tap_valid,
  input  [255:0]  tap_data,
  input  [4:0]    tap_tag,
  output          sc_valid,
  input           sc_ready,
  output          sc_slot,
  output [6:0]    sc_bin,
  output [15:0]   sc_score,
  output [2:0]    outside
);

  localparam SAMPLES = (112 - LANE + LANES - 1) / LANES;
  localparam SPAN = 1 << $clog2(SAMPLES);
  localparam [0:0] ODD = LANE[0];

  genvar n;

  // local copy of the phase counter, so the chain controls start at a register
  reg  [1:0]  frame_phase;

  always @(posedge clk)
    frame_phase <= phase + 2'd1;

  // sample chain
  reg         step;
  wire        warp_valid;
  wire        warp_pslot;
  wire [6:0]  warp_index;
  wire [3:0]  warp_inside;
  wire        warp_parity;
  wire [11:0] warp_bank;
  wire [35:0] warp_word;
  wire [7:0]  warp_fu;
  wire [7:0]  warp_fv;

  lss_warp #(
    .LANE(LANE),
    .LANES(LANES)
  ) u_warp (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_pose(cfg_pose),
    .cfg_off(cfg_off),
    .phase(frame_phase),
    .step(step),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_slot(px_slot),
    .px_x(px_x),
    .px_y(px_y),
    .out_valid(warp_valid),
    .out_pslot(warp_pslot),
    .out_index(warp_index),
    .out_inside(warp_inside),
    .out_parity(warp_parity),
    .out_bank(warp_bank),
    .out_word(warp_word),
    .out_fu(warp_fu),
    .out_fv(warp_fv)
  );

  // tap issue
  // an even lane sends even rows in phases 0 and 1 and odd rows in phases 2 and 3, an odd lane the reverse
  // a held tap goes to the replay queue in its phase and needs room there instead of a credit
  reg  [3:0]  issue_pend;
  reg  [3:0]  issue_held;
  reg  [3:0]  issue_entry;
  reg  [2:0]  issue_slot;
  reg         issue_parity;
  reg  [11:0] issue_bank;
  reg  [35:0] issue_word;
  reg  [3:0]  credits;
  wire        room;
  wire        room_next;

  wire [1:0] issue_tap = {frame_phase[1] ^ issue_parity ^ ODD, frame_phase[0]};
  wire [3:0] issue_due = issue_pend & (4'b0001 << issue_tap);
  wire       due_held = issue_held[issue_tap];
  wire       may_send = due_held ? room : (credits != 4'd0);
  wire [3:0] issue_sent = may_send ? issue_due : 4'b0000;
  wire [3:0] issue_left = issue_pend & ~issue_sent;
  wire       push = (issue_sent != 4'd0) && due_held;

  assign req_valid = (issue_sent != 4'd0) && !due_held;
  assign req_bank = issue_bank[3*issue_tap +: 3];
  assign req_word = issue_word[9*issue_tap +: 9];
  assign req_tag = {issue_slot, issue_tap};

  // entries that a held tap still to be queued refers to
  reg [1:0] issue_refs;
  integer   r;

  always @(*) begin
    issue_refs = 2'b00;
    for (r = 0; r < 4; r = r + 1)
      if (issue_pend[r] && issue_held[r])
        issue_refs[issue_entry[r]] = 1'b1;
  end

  wire [3:0] credits_next = credits + {3'd0, req_credit} - {3'd0, req_valid};

  always @(posedge clk) begin
    if (!rst_n)
      credits <= `LSS_REQ_CREDITS;
    else
      credits <= credits_next;
  end

  // chain step at the end of a frame
  // it is decided in phase 2 from the credit count that phase 3 will see, which is exact, and from the
  // free slots, which can only grow until the step
  wire [7:0] slot_free;
  wire [7:0] slot_pslot;
  wire       alloc;
  reg  [2:0] alloc_slot;

  wire [1:0] last_tap = {~(issue_parity ^ ODD), 1'b1};
  wire       last_may = issue_held[last_tap] ? room_next : (credits_next != 4'd0);
  wire [3:0] last_sent = last_may ? (issue_left & (4'b0001 << last_tap)) : 4'b0000;
  wire       issue_clear = (issue_left & ~last_sent) == 4'd0;
  wire       step_next = (frame_phase == 2'd2) && (!warp_valid || (issue_clear && slot_free != 8'd0));

  always @(posedge clk) begin
    if (!rst_n)
      step <= 1'b0;
    else
      step <= step_next;
  end

  integer m;

  always @(*) begin
    alloc_slot = 3'd0;
    for (m = 7; m >= 0; m = m - 1)
      if (slot_free[m])
        alloc_slot = m[2:0];
  end

  assign alloc = step && warp_valid;

  always @(posedge clk) begin
    if (!rst_n)
      issue_pend <= 4'd0;
    else if (alloc)
      issue_pend <= warp_inside;
    else
      issue_pend <= issue_left;
  end

  // held taps of the new sample
  wire [3:0] alloc_held;
  wire [3:0] alloc_entry;
  wire       fill_valid;
  wire [4:0] fill_tag;
  wire [17:0] fill_value;
  wire       sum_valid;
  wire       replay_valid;
  wire [4:0] replay_tag;
  wire [17:0] replay_value;

  lss_held u_held (
    .clk(clk),
    .rst_n(rst_n),
    .alloc(alloc),
    .alloc_slot(alloc_slot),
    .alloc_pslot(warp_pslot),
    .alloc_inside(warp_inside),
    .alloc_bank(warp_bank),
    .alloc_word(warp_word),
    .alloc_held(alloc_held),
    .alloc_entry(alloc_entry),
    .issue_refs(issue_refs),
    .push(push),
    .push_entry(issue_entry[issue_tap]),
    .push_tag({issue_slot, issue_tap}),
    .room(room),
    .room_next(room_next),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_value(fill_value),
    .sum_valid(sum_valid),
    .replay_valid(replay_valid),
    .replay_tag(replay_tag),
    .replay_value(replay_value)
  );

  always @(posedge clk) begin
    if (!rst_n)
      issue_held <= 4'd0;
    else if (alloc)
      issue_held <= alloc_held;
  end

  always @(posedge clk) begin
    if (alloc) begin
      issue_entry <= alloc_entry;
      issue_slot <= alloc_slot;
      issue_parity <= warp_parity;
      issue_bank <= warp_bank;
      issue_word <= warp_word;
    end
  end

  // outside taps, counted when the sample takes its slot
  reg [2:0] outside_count;

  wire [2:0] inside_count = warp_inside[0] + warp_inside[1] + warp_inside[2] + warp_inside[3];

  always @(posedge clk) begin
    if (!rst_n)
      outside_count <= 3'd0;
    else if (alloc)
      outside_count <= 3'd4 - inside_count;
    else
      outside_count <= 3'd0;
  end

  assign outside = outside_count;

  // logits of this lane's bins, padded to a power of two for the index
  wire [8*SPAN-1:0] logit0;
  wire [8*SPAN-1:0] logit1;

  generate
    for (n = 0; n < SPAN; n = n + 1) begin : bin_logit
      if (n < SAMPLES) begin : used
        assign logit0[8*n +: 8] = cur_logit[8*(LANE + LANES*n) +: 8];
        assign logit1[8*n +: 8] = cur_logit[896 + 8*(LANE + LANES*n) +: 8];
      end else begin : pad
        assign logit0[8*n +: 8] = 8'd0;
        assign logit1[8*n +: 8] = 8'd0;
      end
    end
  endgenerate

  wire [7:0] alloc_logit = warp_pslot ? logit1[8*warp_index[$clog2(SPAN)-1:0] +: 8] : logit0[8*warp_index[$clog2(SPAN)-1:0] +: 8];
  wire [6:0] alloc_bin = warp_index * LANES + LANE;

  // correlation with the current features of the tap's pixel
  wire [4:0]   sum_tag;
  wire [143:0] sum_group;

  lss_corr u_corr (
    .clk(clk),
    .rst_n(rst_n),
    .tap_valid(tap_valid),
    .tap_tag(tap_tag),
    .tap_data(tap_data),
    .tap_pslot(slot_pslot[tap_tag[4:2]]),
    .cur_feat(cur_feat),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_group(sum_group)
  );

  lss_blend u_blend (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_group(cfg_group),
    .alloc_valid(alloc),
    .alloc_slot(alloc_slot),
    .alloc_pslot(warp_pslot),
    .alloc_bin(alloc_bin),
    .alloc_logit(alloc_logit),
    .alloc_fu(warp_fu),
    .alloc_fv(warp_fv),
    .alloc_count(inside_count),
    .slot_free(slot_free),
    .slot_pslot(slot_pslot),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_group(sum_group),
    .replay_valid(replay_valid),
    .replay_tag(replay_tag),
    .replay_value(replay_value),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_value(fill_value),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .sc_slot(sc_slot),
    .sc_bin(sc_bin),
    .sc_score(sc_score)
  );

endmodule
