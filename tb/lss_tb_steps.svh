  // verdict
  // the caller stops here, so that nothing is printed after the verdict
  task automatic finish_run();
    if (finished) wait (1'b0);
    finished = 1'b1;
    $display("checked %0d probability beats (%0d lost to prob_rst_n, %0d held across rst_n), %0d feature beats,",
             prob_beats_checked, prob_beats_dropped, prob_beats_kept, feat_beats_sent);
    $display("  %0d NoC beats (%0d with an error response, %0d rows read again, %0d row requests checked in order),",
             noc_beats_served, noc_errors_sent, noc_rereads, noc_rows_checked);
    $display("  %0d through-bus beats, %0d register reads", npu_beats_checked, csr_reads_checked);
`ifdef LSS_UNIT_RULES
    $display("  %0d bank grants, %0d tap lookups (%0d held) and %0d score buffer reads against the unit rules",
             lss_rules::grants, lss_rules::lookups, lss_rules::held, lss_rules::reads);
    errors += lss_rules::broken;
`endif
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
    wait (1'b0);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (!finished && cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run is over its %0d cycles", cycle_limit));
      finish_run();
    end
    if (!finished && (prob_plan.size() > 0 || feat_plan.size() > 0) && cycle > last_progress + 40000) begin
      fail($sformatf("watchdog: no stream beat for 40000 cycles, %0d pixels owed, %0d to send, %0d bursts open",
                     prob_pixels_owed(), feat_pixels_left(), noc_bursts.size()));
      finish_run();
    end
  end

  // resets
  task automatic power_on(input bit minimum);
    int core_edges;
    int ctrl_edges;
    core_edges = minimum ? 16 : 24;
    ctrl_edges = minimum ? 8 : 12;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    noc_reset_request = minimum ? 1 : 4;
    prob_reset_request = minimum ? 1 : 4;
    npu_reset_request = minimum ? 1 : 4;
    fork
      begin
        repeat (core_edges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ctrl_edges) @(posedge ctrl_clk);
        @(negedge clk);
        ctrl_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
  endtask

  // phase 0 releases rst_n in the clk cycle that ends on a ctrl_clk rising edge, phase 1 in the other
  task automatic pulse_core_reset(input int edges, input int phase);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    while (ctrl_clk !== 1'(phase)) @(negedge clk);
    rst_n = 1'b1;
  endtask

  longint unsigned ctrl_release_cycle = 0;

  task automatic pulse_ctrl_reset(input int edges);
    ctrl_drive_point();
    ctrl_rst_n = 1'b0;
    repeat (edges) @(posedge ctrl_clk);
    @(negedge clk);
    ctrl_rst_n = 1'b1;
    ctrl_release_cycle = cycle;
  endtask

  // frames
  task automatic program_case(input int slot);
    for (int i = 0; i < 15; i++) reg_write(ADDR_POSE0 + 12'(4 * i), regs_mem[slot * REG_WORDS + i]);
    reg_write(ADDR_PREV_BASE, image_base[slot]);
    reg_write(ADDR_PREV_STRIDE, image_stride[slot]);
  endtask

  task automatic program_set(input int slot, input int set);
    program_case(slot);
    reg_write(ADDR_GROUP_LO, groups_mem[slot * 2 * MAX_SETS + 2 * set]);
    reg_write(ADDR_GROUP_HI, groups_mem[slot * 2 * MAX_SETS + 2 * set + 1]);
  endtask

  task automatic scramble_pending();
    for (int i = 0; i < 15; i++) reg_write(ADDR_POSE0 + 12'(4 * i), draw(RANDOM_TEST));
    reg_write(ADDR_PREV_BASE, draw(RANDOM_TEST));
    reg_write(ADDR_PREV_STRIDE, draw(RANDOM_TEST));
  endtask

  task automatic stream(input int slot, input int first, input int count);
    segment_t segment;
    segment.slot = slot;
    segment.first = first;
    segment.count = count;
    segment.origin = 0;
    segment.discard = 0;
    feat_plan.push_back(segment);
    prob_plan.push_back(segment);
  endtask

  // beats after a frame that belong to no pixel, for the block to accept and discard
  task automatic stream_discard(input int beats);
    segment_t segment;
    segment.slot = 0;
    segment.first = 0;
    segment.count = 0;
    segment.origin = 0;
    segment.discard = beats;
    feat_plan.push_back(segment);
  endtask

  // a frame of one weight set, whose pixels follow those of the sets before it
  task automatic stream_set(input int slot, input int set);
    segment_t segment;
    segment.slot = slot;
    segment.first = set * case_set_pixels[slot];
    segment.count = case_set_pixels[slot];
    segment.origin = segment.first;
    segment.discard = 0;
    feat_plan.push_back(segment);
    prob_plan.push_back(segment);
  endtask

  task automatic run_frame(input int slot, input int count);
    program_case(slot);
    commit();
    stream(slot, 0, count);
    wait_drained(40000 + 400 * count);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic give_up(input string what);
    fail($sformatf("timed out waiting for %s", what));
    finish_run();
  endtask

  task automatic wait_drained(input int limit);
    longint unsigned start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle > start + longint'(limit)) give_up($sformatf("the stream to drain (%0d pixels owed)", prob_pixels_owed()));
    end while (feat_plan.size() > 0 || feat_offered || prob_plan.size() > 0);
  endtask

  task automatic wait_pixels(input int count, input int limit);
    longint unsigned start;
    start = cycle;
    while (prob_pixels_done < count) begin
      @(negedge clk);
      if (cycle > start + longint'(limit)) give_up($sformatf("%0d pixels out", count));
    end
  endtask

  task automatic wait_noc_quiet();
    int quiet;
    longint unsigned start;
    quiet = 0;
    start = cycle;
    while (quiet < 200) begin
      @(negedge clk);
      quiet = noc_bursts.size() == 0 && noc_arvalid !== 1'b1 ? quiet + 1 : 0;
      if (cycle > start + 40000) give_up("the NoC to go quiet");
    end
  endtask

  task automatic wait_ctrl(input int count);
    repeat (count) @(posedge ctrl_clk);
    @(negedge clk);
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_ctrl(3);
    if (csr_irq !== level) fail($sformatf("csr_irq is %b %s", csr_irq, what));
  endtask

  // a frame's first beat must wait while no commit is waiting
  task automatic expect_held(input int count);
    int sent;
    sent = feat_beats_sent;
    wait_cycles(count);
    if (feat_beats_sent != sent) fail("a frame's first beat was taken with no commit waiting");
    if (!feat_offered || feat_tuser !== 1'b1) fail("the frame's first beat is not on offer");
  endtask

  // OUTSIDE_COUNT after the first pixels of a frame, which may take the case's pixels more than once
  function automatic logic [31:0] frame_outside(input int slot, input int pixels);
    longint unsigned total;
    int rest;
    total = longint'(pixels / case_pixels[slot]) * outside_mem[slot * MAX_PIXELS + case_pixels[slot] - 1];
    rest = pixels % case_pixels[slot];
    if (rest > 0) total += outside_mem[slot * MAX_PIXELS + rest - 1];
    return total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(total);
  endfunction

  task automatic expect_frame_end(input int slot, input int pixels, input int frames, input logic [31:0] irq_status);
    wait_noc_quiet();
    wait_ctrl(8);
    // the bench streams only the first rows, so the frame stays open and FRAME_ACTIVE is not judged here
    expect_reg(ADDR_STATUS, 32'h0, 32'hD, "STATUS at the end of a frame");
    expect_reg(ADDR_OUTSIDE_COUNT, frame_outside(slot, pixels), '1, "OUTSIDE_COUNT");
    expect_reg(ADDR_FRAME_COUNT, frames, '1, "FRAME_COUNT");
    expect_reg(ADDR_IRQ_STATUS, irq_status, 32'h1F, "IRQ_STATUS");
  endtask

  // register reads beside a running frame
  bit alongside_on = 1'b0;
  bit alongside_idle = 1'b1;

  task automatic read_alongside(input int slot, input int pixels);
    logic [31:0] value;
    logic [31:0] outside_seen;
    bit owed;
    alongside_idle = 1'b0;
    outside_seen = '0;
    while (alongside_on) begin
      owed = prob_pixels_owed() > 4 && feat_frames_sent > 0 && cycle > feat_frame_cycle + 16;
      reg_read(ADDR_STATUS, value);
      csr_reads_checked++;
      if (owed && prob_pixels_owed() > 4 && value[FRAME_ACTIVE] !== 1'b1)
        fail($sformatf("STATUS.FRAME_ACTIVE is low with %0d pixels owed", prob_pixels_owed()));
      if (value[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET is set out of rst_n");
      reg_read(ADDR_OUTSIDE_COUNT, value);
      csr_reads_checked++;
      if (value < outside_seen || value > outside_mem[slot * MAX_PIXELS + pixels - 1])
        fail($sformatf("OUTSIDE_COUNT reads %0d after %0d, with %0d at the end", value, outside_seen,
                       outside_mem[slot * MAX_PIXELS + pixels - 1]));
      outside_seen = value;
      wait_cycles(pick(RANDOM_TEST, 8, 60));
    end
    alongside_idle = 1'b1;
  endtask

  task automatic start_alongside(input int slot, input int pixels);
    alongside_on = 1'b1;
    fork
      read_alongside(slot, pixels);
    join_none
  endtask

  task automatic stop_alongside();
    alongside_on = 1'b0;
    wait (alongside_idle);
  endtask

  task automatic check_reset_values(input string when);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1F, {"IRQ_STATUS ", when});
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'h1F, {"IRQ_ENABLE ", when});
    for (int i = 0; i < 12; i++) expect_reg(ADDR_POSE0 + 12'(4 * i), 32'h0, '1, $sformatf("POSE%0d %s", i, when));
    expect_reg(ADDR_WINDOW, WINDOW_RESET, 32'hFF, {"WINDOW ", when});
    expect_reg(ADDR_GROUP_LO, 32'h0, '1, {"GROUP_LO ", when});
    expect_reg(ADDR_GROUP_HI, 32'h0, '1, {"GROUP_HI ", when});
    expect_reg(ADDR_PREV_BASE, 32'h0, '1, {"PREV_BASE ", when});
    expect_reg(ADDR_PREV_STRIDE, 32'h0, '1, {"PREV_STRIDE ", when});
  endtask
