  // pixels of a case, in raster order from pixel first; the frame's pixel (0, 0) is pixel origin.
  // With discard set, that many beats between frames instead, which carry no pixel.
  typedef struct {
    int slot;
    int first;
    int count;
    int origin;
    int discard;
  } segment_t;

  // a frame longer than its case takes the case's pixels again, which suits only a case whose
  // results do not depend on the position
  function automatic int case_pixel(int slot, int pixel);
    return pixel % case_pixels[slot];
  endfunction

  function automatic int segment_beats(segment_t segment);
    return segment.discard > 0 ? segment.discard : segment.count * 5;
  endfunction

  // feature stream source
  segment_t feat_plan [$];
  int feat_index = 0;
  bit feat_offered = 1'b0;
  int feat_gap_percent = 0;
  bit feat_hold = 1'b0;
  int feat_stop_after = 0;
  bit feat_tlast_flip [int];
  bit feat_tuser_extra [int];
  int feat_beats_sent = 0;
  int feat_beats_discarded = 0;
  int feat_frames_sent = 0;
  int feat_mark_beat = -1;
  longint unsigned feat_mark_cycle = 0;
  longint unsigned feat_frame_cycle = 0;
  int feat_hold_beat = -1;

  // the frame on the stream: its case, OFF, and the pixels taken whole
  int feat_frame_slot = -1;
  int feat_frame_off = 0;
  int feat_frame_pixels = 0;

  always @(negedge clk) begin
    int pixel;
    int beat;
    int key;

    if (!feat_offered) begin
      pixel = feat_plan.size() > 0 ? feat_plan[0].first - feat_plan[0].origin + feat_index / 5 : -1;
      beat = feat_index % 5;
      if (feat_plan.size() > 0 && !feat_hold && pixel * 5 + beat != feat_hold_beat &&
          !chance(RANDOM_FEAT, feat_gap_percent)) begin
        key = pixel * 5 + beat;
        if (feat_plan[0].discard > 0) begin
          feat_tdata = junk256(RANDOM_FEAT);
          feat_tlast = 1'b0;
          feat_tuser = 1'b0;
        end else begin
          feat_tdata = feat_mem[feat_plan[0].slot * MAX_PIXELS * 5 +
                                case_pixel(feat_plan[0].slot, feat_plan[0].origin + pixel) * 5 + beat];
          feat_tlast = (beat == 4 && pixel % WIDTH == WIDTH - 1) ^ feat_tlast_flip.exists(key);
          feat_tuser = (beat == 0 && pixel == 0) || feat_tuser_extra.exists(key);
        end
        feat_tvalid = 1'b1;
        feat_offered = 1'b1;
      end else begin
        feat_tvalid = 1'b0;
        feat_tdata = junk256(RANDOM_FEAT);
        feat_tlast = 1'(draw(RANDOM_FEAT));
        feat_tuser = 1'(draw(RANDOM_FEAT));
      end
    end
  end

  always @(posedge clk) begin
    int pixel;

    if (rst_n !== 1'b1 && core_reset_edges >= 3 && feat_tready !== 1'b0)
      fail("feat: tready is high while rst_n is low");
    if (rst_n === 1'b1 && core_reset_edges == 0 && $isunknown(feat_tready)) fail("feat: tready is unknown");

    if (feat_offered && feat_tready === 1'b1) begin
      pixel = feat_plan[0].first - feat_plan[0].origin + feat_index / 5;
      feat_offered = 1'b0;
      feat_beats_sent++;
      last_progress = cycle;
      if (feat_plan[0].discard > 0) begin
        feat_beats_discarded++;
      end else begin
        if (pixel * 5 + feat_index % 5 == feat_mark_beat) feat_mark_cycle = cycle;
        if (feat_index % 5 == 0 && pixel == 0) begin
          feat_frame_cycle = cycle;
          feat_frames_sent++;
          feat_frame_slot = feat_plan[0].slot;
          feat_frame_off = int'($signed(regs_mem[feat_frame_slot * REG_WORDS + 12][7:0]));
          feat_frame_pixels = 0;
        end
        if (feat_index % 5 == 4) feat_frame_pixels = pixel + 1;
      end
      feat_index++;
      if (feat_index == segment_beats(feat_plan[0])) begin
        void'(feat_plan.pop_front());
        feat_index = 0;
        if (feat_plan.size() == 0) feat_stop_after = 0;
      end
      if (feat_stop_after > 0) begin
        feat_stop_after--;
        if (feat_stop_after == 0) begin
          feat_plan.delete();
          feat_index = 0;
        end
      end
    end
  end

  // finish the pixel on offer and extra beats more, then drop the plan
  function automatic void feat_abort(int extra);
    if (feat_offered) begin
      feat_stop_after = 5 - feat_index % 5 + extra;
    end else begin
      feat_plan.delete();
      feat_index = 0;
      feat_stop_after = 0;
    end
  endfunction

  function automatic int feat_pixels_left();
    int left;
    left = 0;
    foreach (feat_plan[i]) left += feat_plan[i].count;
    return feat_plan.size() > 0 && feat_plan[0].discard > 0 ? left : left - feat_index / 5;
  endfunction

  // probability stream sink and checker
  segment_t prob_plan [$];
  int prob_index = 0;
  int prob_ready_percent = 100;
  bit prob_hold = 1'b0;
  int prob_reset_request = 0;
  bit prob_flush_after_beat = 1'b0;
  int prob_flush_count = 0;
  bit prob_live_last = 1'b0;
  bit prob_reset_seen = 1'b0;
  int prob_beats_checked = 0;
  int prob_beats_dropped = 0;
  int prob_beats_kept = 0;
  int prob_pixels_done = 0;
  int prob_mark_pixel = -1;
  longint unsigned prob_mark_cycle = 0;
  longint unsigned prob_last_cycle = 0;
  logic prob_last_tvalid = 1'b0;
  logic prob_last_taken = 1'b0;
  logic [255:0] prob_last_tdata = '0;
  logic [1:0] prob_last_flags = '0;

  always @(negedge clk) begin
    if (prob_reset_request > 0) begin
      prob_rst_n = 1'b0;
      prob_reset_request--;
    end else begin
      prob_rst_n = 1'b1;
    end
    prob_tready = prob_rst_n && !prob_hold && chance(RANDOM_PROB, prob_ready_percent);
  end

  function automatic void prob_advance();
    int pixel;
    pixel = prob_plan[0].first - prob_plan[0].origin + prob_index / 4;
    if (prob_index % 4 == 3) begin
      prob_pixels_done++;
      if (pixel == prob_mark_pixel) prob_mark_cycle = cycle;
    end
    prob_index++;
    if (prob_index == prob_plan[0].count * 4) begin
      void'(prob_plan.pop_front());
      prob_index = 0;
    end
  endfunction

  function automatic void prob_check_beat();
    int slot;
    int pixel;
    int beat;
    logic [255:0] expected;
    int byte_index;

    if (prob_plan.size() == 0) begin
      fail($sformatf("prob: a beat came with no pixel owed (tuser %b, tlast %b)", prob_tuser, prob_tlast));
      return;
    end
    slot = prob_plan[0].slot;
    pixel = prob_plan[0].first - prob_plan[0].origin + prob_index / 4;
    beat = prob_index % 4;
    expected = prob_mem[slot * MAX_PIXELS * 4 + case_pixel(slot, prob_plan[0].origin + pixel) * 4 + beat];

    if (prob_tdata !== expected) begin
      byte_index = 0;
      while (byte_index < 31 && prob_tdata[8 * byte_index +: 8] === expected[8 * byte_index +: 8]) byte_index++;
      fail($sformatf("prob: %s pixel (%0d, %0d) beat %0d: bin %0d is 0x%02h, expected 0x%02h",
                     case_name[slot], pixel % WIDTH, pixel / WIDTH, beat, 32 * beat + byte_index,
                     prob_tdata[8 * byte_index +: 8], expected[8 * byte_index +: 8]));
    end
    if (beat == 3 && prob_tdata[255:128] !== '0)
      fail($sformatf("prob: %s pixel (%0d, %0d): padding bins 112 to 127 are not zero",
                     case_name[slot], pixel % WIDTH, pixel / WIDTH));
    if (prob_tuser !== (pixel == 0 && beat == 0))
      fail($sformatf("prob: %s pixel (%0d, %0d) beat %0d: tuser is %b", case_name[slot], pixel % WIDTH,
                     pixel / WIDTH, beat, prob_tuser));
    if (prob_tlast !== (beat == 3 && pixel % WIDTH == WIDTH - 1))
      fail($sformatf("prob: %s pixel (%0d, %0d) beat %0d: tlast is %b", case_name[slot], pixel % WIDTH,
                     pixel / WIDTH, beat, prob_tlast));
    prob_beats_checked++;
    prob_last_cycle = cycle;
    prob_advance();
  endfunction

  always @(posedge clk) begin
    bit live;
    int segments;
    live = prob_rst_n === 1'b1;

    // protocol of the source side
    if (prob_reset_seen && !prob_live_last && prob_tvalid !== 1'b0) fail("prob: tvalid is high in prob_rst_n");
    if (prob_reset_seen && prob_live_last) begin
      if ($isunknown(prob_tvalid)) fail("prob: tvalid is unknown");
      if (prob_last_tvalid && !prob_last_taken &&
          (prob_tvalid !== 1'b1 || prob_tdata !== prob_last_tdata || {prob_tuser, prob_tlast} !== prob_last_flags))
        fail("prob: tvalid, tdata, tuser or tlast changed before tready");
    end

    if (!live) begin
      // the offered beat is lost with the output register
      if (prob_live_last && prob_reset_seen && prob_tvalid === 1'b1 && prob_plan.size() > 0) begin
        prob_beats_dropped++;
        prob_advance();
      end
      prob_reset_seen = 1'b1;
    end else if (prob_tvalid === 1'b1 && prob_tready) begin
      last_progress = cycle;
      segments = prob_plan.size();
      prob_check_beat();
      if (prob_flush_after_beat) begin
        prob_beats_kept++;
        repeat (prob_flush_count - (segments - prob_plan.size())) void'(prob_plan.pop_front());
        prob_index = 0;
        prob_flush_after_beat = 1'b0;
      end
    end

    prob_live_last = live;
    prob_last_tvalid = prob_tvalid === 1'b1;
    prob_last_taken = live && prob_tvalid === 1'b1 && prob_tready;
    prob_last_tdata = prob_tdata;
    prob_last_flags = {prob_tuser, prob_tlast};
  end

  // after rst_n alone the beat on offer is still owed and the rest of the frame is gone
  function automatic void prob_flush();
    if (prob_tvalid === 1'b1) begin
      prob_flush_after_beat = 1'b1;
      prob_flush_count = prob_plan.size();
    end else begin
      prob_plan.delete();
      prob_index = 0;
    end
  endfunction

  function automatic int prob_pixels_owed();
    int owed;
    owed = 0;
    foreach (prob_plan[i]) owed += prob_plan[i].count;
    return owed - prob_index / 4;
  endfunction
