  // workload: the four pose sets of the cycle model, at rows 0 and 1 and at rows 115 and 116
  localparam int RATE_SETS = 8;
  localparam int RATE_LIMIT = 69;

  // two rows of a frame, timed from the second beat of pixel (0, 0), which is held until the window of
  // row 0 and the two rows after it are filled; the dispatch takes the first beat before it waits
  task automatic time_rows(input int slot, output real rate);
    int first;
    int last;
    longint unsigned start;

    first = case_off[slot] > 0 ? case_off[slot] : 0;
    last = case_off[slot] + 9 < HEIGHT ? case_off[slot] + 9 : HEIGHT - 1;
    program_case(slot);
    commit();
    row_requested.delete();
    row_completed.delete();
    feat_hold_beat = 1;
    feat_mark_beat = 1;
    feat_mark_cycle = 0;
    prob_mark_pixel = 2 * WIDTH - 1;
    prob_mark_cycle = 0;
    stream(slot, 0, 2 * WIDTH);

    start = cycle;
    for (int row = first; row <= last; row++) begin
      while (!row_completed.exists(slot * 1024 + row) || row_completed[slot * 1024 + row] < 45) begin
        @(negedge clk);
        if (cycle > start + 40000) give_up($sformatf("row %0d of %s to be filled", row, case_name[slot]));
      end
    end
    wait_cycles(20);
    feat_hold_beat = -1;
    wait_drained(100000);

    rate = 0.0;
    if (feat_mark_cycle == 0 || prob_mark_cycle <= feat_mark_cycle)
      fail($sformatf("the rate of %s could not be measured", case_name[slot]));
    else
      rate = real'(prob_mark_cycle - feat_mark_cycle) / real'(2 * WIDTH);
  endtask

  task automatic test_workload();
    string sets [RATE_SETS] = '{"forward", "turn", "lateral", "still", "forward", "turn", "lateral", "still"};
    int rows [RATE_SETS] = '{0, 0, 0, 0, 115, 115, 115, 115};
    real rate [RATE_SETS];
    real share;
    real worst;
    cycle_limit = 600000;
    noc_latency = 48;
    noc_jitter = 16;
    npu_valid_percent = 60;
    power_on(1'b0);

    expect_reg(ADDR_ID, ID_VALUE, '1, "ID");
    expect_reg(ADDR_STATUS, 32'h0, 32'hF, "STATUS after reset");

    worst = 0.0;
    for (int n = 0; n < RATE_SETS; n++) begin
      load_case(0, rows[n] == 0 ? {"rate_", sets[n]} : $sformatf("rate_%s_%0d", sets[n], rows[n]));
      if (n == 0) start_alongside(0, 2 * WIDTH);
      time_rows(0, rate[n]);
      if (n == 0) stop_alongside();
      expect_frame_end(0, 2 * WIDTH, n + 1, 32'h1 << FRAME_TAKEN);
      share = 1.0 - real'(outside_mem[2 * WIDTH - 1]) / real'(2 * WIDTH * 448);
      $display("rate %s, rows %0d and %0d, OFF %0d, %0.1f%% inside: %0.2f cycles a pixel", sets[n], rows[n],
               rows[n] + 1, case_off[0] - rows[n], 100.0 * share, rate[n]);
      if (rate[n] > worst) worst = rate[n];
      if (rate[n] > RATE_LIMIT)
        fail($sformatf("%s at rows %0d and %0d takes more than %0d cycles a pixel", sets[n], rows[n], rows[n] + 1,
                       RATE_LIMIT));
    end
    $display("FIGURE cycles_per_pixel %0.2f", worst);
  endtask

  // rst_n alone in mid-frame
  task automatic test_reset_core();
    int held_bursts;
    int sent;
    longint unsigned start;
    cycle_limit = 200000;
    load_case(0, "workload");
    load_case(1, "turn");
    noc_latency = 160;
    noc_jitter = 40;
    noc_r_percent = 50;
    npu_valid_percent = 70;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, WIDTH);
    wait_pixels(8, 80000);

    // a probability beat held by the sink, NoC bursts owed and an AR waiting for arready
    prob_hold = 1'b1;
    start = cycle;
    while (prob_tvalid !== 1'b1) begin
      @(negedge clk);
      if (cycle > start + 5000) give_up("a probability beat to hold");
    end
    noc_ar_hold = 1'b1;
    start = cycle;
    while (!(noc_arvalid === 1'b1 && noc_bursts.size() > 0)) begin
      @(negedge clk);
      if (cycle > start + 30000) give_up("an AR behind outstanding bursts (the refill may have ended)");
    end
    noc_r_hold = 1'b1;
    wait_cycles(3);
    held_bursts = noc_bursts.size();
    note($sformatf("rst_n falls with %0d bursts owed, an AR waiting and a probability beat on offer", held_bursts));

    fork
      pulse_core_reset(48, 0);
      begin
        wait_cycles(14);
        expect_reg(ADDR_STATUS, 32'h1 << CORE_RESET, 32'h1 << CORE_RESET, "STATUS.CORE_RESET in rst_n");
      end
    join
    if (prob_tvalid !== 1'b1) fail("the probability beat on offer was withdrawn by rst_n");
    prob_flush();

    // the source keeps its mid-frame beat and sends three more pixels, which must be discarded
    if (!feat_offered) fail("the feature source had no beat on offer through rst_n");
    feat_abort(15);
    wait_cycles(20);
    prob_hold = 1'b0;
    noc_r_hold = 1'b0;
    wait_cycles(40);
    noc_ar_hold = 1'b0;
    wait_drained(20000);
    wait_noc_quiet();
    if (noc_drains == 0) fail("rst_n was not seen by the NoC checker");
    expect_reg(ADDR_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after rst_n");
    expect_reg(ADDR_OUTSIDE_COUNT, 32'h0, '1, "OUTSIDE_COUNT after rst_n");
    expect_reg(ADDR_STATUS, 32'h0, 32'hF, "STATUS after the discarded beats");
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << FRAME_TAKEN, 32'h1F, "IRQ_STATUS after rst_n");

    // the next frame needs a commit of its own
    stream(1, 0, 180);
    expect_held(400);
    program_case(1);
    commit();
    wait_drained(60000);
    expect_frame_end(1, 180, 1, 32'h1 << FRAME_TAKEN);

    // rst_n while every lane holds taps, then the same words from pixel (0, 0) with a new commit,
    // at two points so that the pixel in work has each pixel slot
    load_case(2, "held");
    for (int cut = 0; cut < 2; cut++) begin
      program_case(2);
      commit();
      stream(2, 0, WIDTH);
      wait_pixels(prob_pixels_done + 9 + cut * 4, 60000);
      wait_cycles(pick(RANDOM_TEST, 0, 40));
      pulse_core_reset(16, cut);
      prob_flush();
      feat_abort(0);
      wait_drained(10000);
      run_frame(2, 90);
      expect_frame_end(2, 90, 1, 32'h1 << FRAME_TAKEN);
    end
  endtask

  // ctrl_rst_n alone in mid-frame
  task automatic test_reset_ctrl();
    logic [31:0] value;
    cycle_limit = 120000;
    load_case(0, "still");
    csr_ready_percent = 70;
    csr_skew_percent = 40;
    power_on(1'b0);

    reg_write(ADDR_IRQ_ENABLE, 32'h1F);
    program_case(0);
    commit();
    stream(0, 0, 240);
    wait_pixels(30, 60000);
    scramble_pending();
    reg_write(ADDR_WINDOW, 32'h0000_0011);
    commit();
    expect_reg(ADDR_STATUS, 32'h1 << COMMIT_WAITING, 32'h1 << COMMIT_WAITING, "STATUS.COMMIT_WAITING");
    expect_irq(1'b1, "with FRAME_TAKEN set and enabled");

    // a read offered through the reset is answered after it
    fork
      pulse_ctrl_reset(10);
      begin
        wait_ctrl(2);
        reg_read(ADDR_STATUS, value);
        csr_reads_checked++;
        if (value[COMMIT_WAITING] !== 1'b0) fail("STATUS.COMMIT_WAITING survives ctrl_rst_n");
        if (value[FRAME_ACTIVE] !== 1'b1) fail("STATUS.FRAME_ACTIVE is low after ctrl_rst_n in mid-frame");
      end
    join
    if (csr_irq !== 1'b0) fail("csr_irq is high after ctrl_rst_n");
    check_reset_values("after ctrl_rst_n");
    expect_reg(ADDR_FRAME_COUNT, 32'h1, '1, "FRAME_COUNT after ctrl_rst_n");

    wait_drained(60000);
    wait_noc_quiet();
    wait_ctrl(8);
    expect_reg(ADDR_OUTSIDE_COUNT, outside_mem[239], '1, "OUTSIDE_COUNT of a frame that ran through ctrl_rst_n");
    // the frame is cut short, so it stays open and FRAME_ACTIVE is not judged here
    expect_reg(ADDR_STATUS, 32'h0, 32'hD, "STATUS at the end of the frame");

    // the cleared commit must not start the next frame
    stream(0, 0, 32);
    expect_held(400);
    program_case(0);
    commit();
    wait_drained(40000);
    expect_frame_end(0, 32, 2, 32'h1 << FRAME_TAKEN);
  endtask

  // noc_rst_n alone while rows are being filled
  task automatic test_reset_noc();
    logic [31:0] value;
    longint unsigned start;
    cycle_limit = 120000;
    load_case(0, "lateral");
    noc_latency = 80;
    noc_jitter = 40;
    noc_r_percent = 50;
    noc_ar_percent = 70;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, 200);

    for (int cut = 0; cut < 3; cut++) begin
      if (cut == 2) wait_pixels(4, 60000);
      start = cycle;
      while (!(noc_bursts.size() > 0 && noc_bursts[0].column > 0 && noc_beat > 2)) begin
        @(negedge clk);
        if (cycle > start + 30000) give_up("a row in mid-refill");
      end
      note($sformatf("noc_rst_n in row %0d of %s at column %0d", noc_bursts[0].row, case_name[0],
                     noc_bursts[0].column + noc_beat));
      noc_reset_request = 2 + cut;
      wait_cycles(8);

      // beats owed while the R channel stalls
      if (cut == 1) begin
        noc_r_hold = 1'b1;
        start = cycle;
        while (noc_bursts.size() == 0) begin
          @(negedge clk);
          if (cycle > start + 5000) give_up("a burst to stall");
        end
        wait_cycles(8);
        reg_read(ADDR_STATUS, value);
        csr_reads_checked++;
        if (value[NOC_OWED] !== 1'b1) fail("STATUS.NOC_OWED is low with read beats owed");
        noc_r_hold = 1'b0;
      end
    end

    wait_drained(80000);
    if (noc_rereads < 3) fail($sformatf("only %0d of three cut rows were read again", noc_rereads));
    expect_frame_end(0, 200, 1, 32'h1 << FRAME_TAKEN);
  endtask

  // npu_w_rst_n at random and prob_rst_n with a beat on offer
  task automatic test_reset_npu_prob();
    cycle_limit = 100000;
    load_case(0, "still");
    npu_valid_percent = 70;
    npu_reset_percent = 4;
    prob_ready_percent = 80;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, 120);
    for (int cut = 0; cut < 3; cut++) begin
      wait_pixels(15 + 30 * cut, 60000);
      prob_hold = 1'b1;
      while (prob_tvalid !== 1'b1) @(negedge clk);
      wait_cycles(pick(RANDOM_TEST, 1, 3));
      prob_reset_request = 2 + cut;
      @(negedge clk);
      prob_hold = 1'b0;
      prob_ready_percent = 100;
      wait_cycles(8);
      prob_ready_percent = 80;
    end
    wait_drained(40000);
    if (prob_beats_dropped != 3)
      fail($sformatf("%0d beats were lost to three prob_rst_n pulses, expected 3", prob_beats_dropped));
    expect_frame_end(0, 120, 1, 32'h1 << FRAME_TAKEN);

    run_frame(0, 24);
    expect_frame_end(0, 24, 2, 32'h1 << FRAME_TAKEN);
    if (npu_resets < 10) fail("too few npu_w_rst_n pulses");
  endtask

  // resets at their minimum lengths, alone and together, from a random start
  task automatic test_reset_min();
    logic [31:0] value;
    int frames;
    cycle_limit = 200000;
    load_case(0, "turn");
    noc_latency = 24;
    prob_ready_percent = 70;
    power_on(1'b1);
    run_frame(0, 16);
    expect_frame_end(0, 16, 1, 32'h1 << FRAME_TAKEN);
    frames = 1;

    // rst_n alone, released in either clk cycle of a ctrl_clk cycle
    for (int phase = 0; phase < 2; phase++) begin
      program_case(0);
      commit();
      stream(0, 0, 32);
      wait_pixels(prob_pixels_done + 6, 40000);
      pulse_core_reset(16, phase);
      prob_flush();
      feat_abort(0);
      wait_drained(10000);
      expect_reg(ADDR_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after rst_n");
      run_frame(0, 16);
      expect_frame_end(0, 16, 1, 32'h1 << FRAME_TAKEN);
      frames = 1;
    end

    // ctrl_rst_n alone
    program_case(0);
    commit();
    reg_write(ADDR_IRQ_ENABLE, 32'h1F);
    stream(0, 0, 24);
    wait_pixels(prob_pixels_done + 6, 40000);
    fork
      pulse_ctrl_reset(8);
      begin
        // a write and a read offered through the reset, and so in its first cycle after
        logic [31:0] value;
        wait (ctrl_rst_n === 1'b0);
        fork
          reg_write(ADDR_IRQ_ENABLE, 32'h1F);
          reg_read(ADDR_ID, value);
        join
        csr_reads_checked++;
        if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first cycle after ctrl_rst_n", value));
        if (csr_ar_cycle <= ctrl_release_cycle || csr_aw_cycle <= ctrl_release_cycle)
          fail("a request was taken while ctrl_rst_n was low");
      end
    join
    expect_reg(ADDR_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE written in the first cycle after ctrl_rst_n");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    check_reset_values("after ctrl_rst_n at its minimum");
    wait_drained(20000);
    frames++;
    expect_frame_end(0, 24, frames, 32'h0);

    // noc_rst_n alone in a refill, once with beats owed and once with an AR waiting, and arready high
    // in the first cycle after it
    for (int cut = 0; cut < 2; cut++) begin
      int rereads;
      longint unsigned start;
      rereads = noc_rereads;
      program_case(0);
      commit();
      stream(0, 0, 16);
      start = cycle;
      while (!(noc_bursts.size() > 0 && noc_bursts[0].column > 0)) begin
        @(negedge clk);
        if (cycle > start + 20000) give_up("a row in mid-refill");
      end
      if (cut == 1) begin
        noc_ar_hold = 1'b1;
        while (noc_arvalid !== 1'b1) begin
          @(negedge clk);
          if (cycle > start + 20000) give_up("an AR to hold");
        end
      end
      noc_reset_request = 2;
      wait (noc_rst_n === 1'b0);
      noc_ar_hold = 1'b0;
      wait (noc_rst_n === 1'b1);
      if (noc_arready !== 1'b1) fail("the NoC model did not offer arready in the first cycle after noc_rst_n");
      wait_drained(20000);
      frames++;
      expect_frame_end(0, 16, frames, 32'h1 << FRAME_TAKEN);
      if (noc_rereads == rereads) fail("no row cut by noc_rst_n at its minimum was read again");
      reg_write(ADDR_IRQ_STATUS, 32'h1F);
    end

    // npu_w_rst_n and prob_rst_n alone
    program_case(0);
    commit();
    stream(0, 0, 16);
    npu_reset_request = 2;
    wait_pixels(prob_pixels_done + 4, 40000);
    prob_hold = 1'b1;
    while (prob_tvalid !== 1'b1) @(negedge clk);
    prob_reset_request = 2;
    npu_reset_request = 2;
    @(negedge clk);
    prob_hold = 1'b0;
    wait_drained(20000);
    if (prob_beats_dropped != 1) fail("prob_rst_n at its minimum did not drop exactly the beat on offer");
    frames++;
    expect_frame_end(0, 16, frames, 32'h1 << FRAME_TAKEN);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);

    // all together in mid-frame, released in either phase
    for (int phase = 0; phase < 2; phase++) begin
      program_case(0);
      commit();
      stream(0, 0, 24);
      wait_pixels(prob_pixels_done + 4, 40000);
      fork
        pulse_core_reset(16, phase);
        pulse_ctrl_reset(8);
        begin
          noc_reset_request = 2;
          prob_reset_request = 2;
          npu_reset_request = 2;
        end
      join
      prob_flush();
      feat_abort(0);
      wait_drained(10000);
      check_reset_values("after every reset at its minimum");
      run_frame(0, 16);
      expect_frame_end(0, 16, 1, 32'h1 << FRAME_TAKEN);
      reg_write(ADDR_IRQ_STATUS, 32'h1F);
    end
    frames = 1;

    // a frame start landing in either clk cycle of a ctrl_clk cycle, with a STATUS read beside it
    for (int phase = 0; phase < 2; phase++) begin
      program_case(0);
      commit();
      feat_hold = 1'b1;
      stream(0, 0, 16);
      fork
        begin
          ctrl_drive_point();
          if (phase == 1) @(negedge clk);
          feat_hold = 1'b0;
        end
        begin
          reg_read(ADDR_STATUS, value);
          if (value[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET set at a frame start");
        end
      join
      wait_drained(20000);
      frames++;
      expect_frame_end(0, 16, frames, 32'h1 << FRAME_TAKEN);
      reg_write(ADDR_IRQ_STATUS, 32'h1F);

      // and a COMMIT landing while the first beat waits, offered in either cycle
      program_case(0);
      feat_hold = 1'b1;
      stream(0, 0, 16);
      ctrl_drive_point();
      if (phase == 1) @(negedge clk);
      feat_hold = 1'b0;
      fork
        commit();
        expect_reg(ADDR_STATUS, 32'h0, 32'h1, "STATUS beside a COMMIT");
      join
      wait_drained(20000);
      frames++;
      expect_frame_end(0, 16, frames, 32'h1 << FRAME_TAKEN);
      reg_write(ADDR_IRQ_STATUS, 32'h1F);
    end
  endtask

  // back-pressure, a slow NoC with stalls and error responses
  task automatic test_stress();
    cycle_limit = 200000;
    load_case(0, "workload");
    feat_gap_percent = 40;
    prob_ready_percent = 35;
    csr_ready_percent = 50;
    csr_skew_percent = 50;
    noc_latency = 120;
    noc_jitter = 120;
    noc_ar_percent = 40;
    noc_r_percent = 60;
    noc_error_percent = 3;
    npu_valid_percent = 90;
    npu_reset_percent = 1;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, 2 * WIDTH);
    start_alongside(0, 2 * WIDTH);

    // a long NoC stall while the window of row 1 is still being filled
    wait_pixels(2, 80000);
    noc_r_hold = 1'b1;
    noc_ar_hold = 1'b1;
    wait_cycles(6000);
    noc_r_hold = 1'b0;
    noc_ar_hold = 1'b0;

    wait_pixels(100, 80000);
    prob_hold = 1'b1;
    wait_cycles(800);
    prob_hold = 1'b0;
    wait_pixels(200, 80000);
    feat_hold = 1'b1;
    wait_cycles(800);
    feat_hold = 1'b0;

    wait_drained(150000);
    stop_alongside();
    if (noc_errors_sent == 0) fail("no NoC error response was sent");
    expect_frame_end(0, 2 * WIDTH, 1, (32'h1 << FRAME_TAKEN) | (32'h1 << NOC_ERROR));
  endtask

  // error beats in pairs, the refill held back by the last pixel of a row, a window above the image
  task automatic test_refill();
    longint unsigned start;
    cycle_limit = 260000;
    load_case(0, "still");
    load_case(1, "above");
    noc_latency = 40;
    power_on(1'b0);

    reg_write(ADDR_IRQ_ENABLE, 32'h1 << NOC_ERROR);
    program_case(0);
    commit();
    feat_hold_beat = (WIDTH - 1) * 5;
    stream(0, 0, WIDTH);

    // the first error beat offered before a rising and before a falling ctrl_clk edge
    for (int phase = 0; phase < 2; phase++) begin
      noc_error_phase = phase;
      noc_error_pairs = 1;
      start = cycle;
      while (noc_error_pairs > 0 || noc_error_follow) begin
        @(negedge clk);
        if (cycle > start + 20000) give_up("two error beats in a row");
      end
      wait_ctrl(8);
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << NOC_ERROR, 32'h1 << NOC_ERROR,
                 $sformatf("IRQ_STATUS after two error beats in a row (ctrl_clk %0d)", phase));
      if (csr_irq !== 1'b1) fail("csr_irq is low with NOC_ERROR set and enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h1 << NOC_ERROR);
      expect_irq(1'b0, "after clearing NOC_ERROR");
    end

    // partitions 0 to 2 finish row 0 while pixel (359, 0) is held, which keeps row 10 out of row 0's slot
    wait_pixels(WIDTH - 1, 60000);
    wait_cycles(2000);
    if (!row_completed.exists(9) || row_completed[9] != 45)
      fail("rows 0 to 9 were not all read while the frame waited on its last pixel of row 0");
    feat_hold_beat = -1;
    wait_drained(20000);
    wait_noc_quiet();
    if (!row_requested.exists(10)) fail("row 10 was not requested once row 0 was finished");
    if (noc_rows_checked == 0) fail("no refill request was checked against the feature stream");
    expect_frame_end(0, WIDTH, 1, 32'h1 << FRAME_TAKEN);

    // OFF of -8: row 0 needs no image row and row 1 needs row 0
    run_frame(1, 2 * WIDTH);
    expect_frame_end(1, 2 * WIDTH, 2, 32'h1 << FRAME_TAKEN);

    // every lane on a few banks, and each row's last pixels read the columns that the first bursts
    // of the row replacing their window's top row write, so a refill that runs ahead of the last
    // partition to finish a row changes its probabilities; the NoC answers at once to let it
    load_case(2, "crowd");
    noc_latency = 4;
    run_frame(2, 4 * WIDTH);
    expect_frame_end(2, 4 * WIDTH, 3, 32'h1 << FRAME_TAKEN);
    frame_rows_lag(0, 4);
  endtask

  // frames back to back from two images, writes during a frame, a late commit
  task automatic test_frames();
    cycle_limit = 300000;
    load_case(0, "workload");
    load_case(1, "frame_b");
    load_case(2, "turn");
    prob_ready_percent = 90;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, 120);
    stream(1, 0, 120);
    wait_pixels(10, 60000);
    program_case(1);
    commit();
    expect_reg(ADDR_STATUS, 32'h1 << COMMIT_WAITING, 32'h1 << COMMIT_WAITING, "STATUS.COMMIT_WAITING for frame_b");

    wait (feat_frames_sent == 2);
    @(negedge clk);
    if (prob_pixels_done < 120 || prob_last_cycle >= feat_frame_cycle)
      fail($sformatf("frame_b started with %0d of 120 pixels of the previous frame out", prob_pixels_done));

    // writes to the pending set while frame_b runs
    scramble_pending();
    reg_write(ADDR_WINDOW, 32'h0000_0020);
    reg_write(ADDR_GROUP_LO, 32'h7F7F7F7F);
    reg_write(ADDR_GROUP_HI, 32'h80808080);
    wait_drained(60000);
    expect_frame_end(1, 120, 2, 32'h1 << FRAME_TAKEN);

    // a commit just before the first beat
    feat_hold = 1'b1;
    stream(2, 0, 60);
    program_case(2);
    fork
      commit();
      begin
        longint unsigned mark;
        mark = csr_w_cycle;
        wait (csr_w_cycle != mark);
        @(negedge clk);
        feat_hold = 1'b0;
      end
    join
    wait_drained(40000);
    expect_frame_end(2, 60, 3, 32'h1 << FRAME_TAKEN);

    // the same pixels under eight weight sets, which put every digit of every group weight in each pattern
    load_case(0, "weights");
    for (int set = 0; set < case_sets[0]; set++) begin
      program_set(0, set);
      commit();
      stream_set(0, set);
      wait_drained(40000);
      expect_frame_end(0, (set + 1) * case_set_pixels[0], 4 + set, 32'h1 << FRAME_TAKEN);
    end

    // held taps through pixels and rows, then a frame on the same words with other features
    begin
      real rate;
      load_case(1, "held");
      load_case(2, "held_b");
      time_rows(1, rate);
      note($sformatf("held: %0.2f cycles a pixel over rows 0 and 1", rate));
      expect_frame_end(1, 2 * WIDTH, 12, 32'h1 << FRAME_TAKEN);
      run_frame(2, WIDTH);
      expect_frame_end(2, WIDTH, 13, 32'h1 << FRAME_TAKEN);
    end
  endtask

  // whole frames that end at pixel (359, 231), each followed by beats that are discarded and by the
  // next frame start, once with its commit written during the whole frame and once without
  localparam int FRAME_PIXELS = WIDTH * HEIGHT;

  task automatic test_frame_restart();
    int discards [2] = '{23, 31};
    logic [31:0] status;
    logic [31:0] frames;
    int done;
    cycle_limit = 12000000;
    load_case(0, "whole");
    load_case(1, "turn");
    load_case(2, "still");
    noc_latency = 20;
    power_on(1'b0);

    // the next frame's commit written during the whole frame
    program_case(0);
    commit();
    stream(0, 0, FRAME_PIXELS);
    stream_discard(discards[0]);
    stream(1, 0, 100);
    wait_pixels(1000, 200000);
    program_case(1);
    commit();
    expect_reg(ADDR_STATUS, 32'h1 << COMMIT_WAITING, 32'h1 << COMMIT_WAITING,
               "STATUS.COMMIT_WAITING during a whole frame");

    wait (feat_frames_sent == 2);
    if (prob_pixels_done < FRAME_PIXELS)
      fail($sformatf({"the frame start after a whole frame and %0d discarded beats was taken with %0d of the %0d ",
                      "pixels before it out"}, discards[0], prob_pixels_done, FRAME_PIXELS));
    wait_pixels(FRAME_PIXELS, FRAME_PIXELS * 80);
    wait_ctrl(40);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_FRAME_COUNT, frames);
    csr_reads_checked += 2;
    if (status[COMMIT_WAITING] !== 1'b0 || frames !== 32'd2) begin
      fail($sformatf({"the frame start after a whole frame and %0d discarded beats took no commit: ",
                      "COMMIT_WAITING %b and FRAME_COUNT %0d once the last pixel before it had left"},
                     discards[0], status[COMMIT_WAITING], frames));
      finish_run();
    end
    wait_drained(60000);
    expect_frame_end(1, 100, 2, (32'h1 << FRAME_TAKEN) | (32'h1 << FRAME_DONE));
    reg_write(ADDR_IRQ_STATUS, 32'h1F);

    // the next frame's commit written only after the whole frame is out
    program_case(0);
    commit();
    stream(0, 0, FRAME_PIXELS);
    stream_discard(discards[1]);
    stream(2, 0, 100);
    done = prob_pixels_done;
    wait_pixels(done + FRAME_PIXELS, FRAME_PIXELS * 80);
    wait_noc_quiet();
    if (feat_frames_sent != 3 || !feat_offered || feat_tuser !== 1'b1) begin
      fail($sformatf({"the frame start after a whole frame and %0d discarded beats was not held for its commit ",
                      "(%0d frame starts and %0d discarded beats taken)"},
                     discards[1], feat_frames_sent, feat_beats_discarded));
      finish_run();
    end
    expect_reg(ADDR_STATUS, 32'h0, 32'hF, "STATUS after a whole frame, with the next start waiting for its commit");
    expect_reg(ADDR_OUTSIDE_COUNT, frame_outside(0, FRAME_PIXELS), '1, "OUTSIDE_COUNT of a whole frame");
    expect_reg(ADDR_FRAME_COUNT, 32'h3, '1, "FRAME_COUNT after a whole frame");
    expect_reg(ADDR_IRQ_STATUS, (32'h1 << FRAME_TAKEN) | (32'h1 << FRAME_DONE), 32'h1F,
               "IRQ_STATUS after a whole frame");
    program_case(2);
    commit();
    wait_drained(60000);
    expect_frame_end(2, 100, 4, (32'h1 << FRAME_TAKEN) | (32'h1 << FRAME_DONE));
  endtask

  // taps outside the window and the image
  task automatic test_outside();
    int pixels;
    cycle_limit = 160000;
    load_case(0, "outside");
    pixels = case_pixels[0] < WIDTH ? case_pixels[0] : WIDTH;
    power_on(1'b0);

    program_case(0);
    commit();
    stream(0, 0, pixels);
    start_alongside(0, pixels);
    wait_drained(80000);
    stop_alongside();
    expect_frame_end(0, pixels, 1, 32'h1 << FRAME_TAKEN);

    // the count starts again with the next frame
    run_frame(0, 16);
    expect_frame_end(0, 16, 2, 32'h1 << FRAME_TAKEN);

    // taps outside the window on the words that the lane holds
    load_case(1, "alias");
    run_frame(1, WIDTH);
    expect_frame_end(1, WIDTH, 3, 32'h1 << FRAME_TAKEN);
  endtask

  // registers, commits and interrupts
  task automatic test_commit();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    cycle_limit = 120000;
    load_case(0, "still");
    load_case(1, "turn");
    csr_ready_percent = 60;
    csr_skew_percent = 50;
    power_on(1'b0);

    // register file
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID");
    expect_reg(ADDR_ID | 12'h3, ID_VALUE, '1, "ID at offset 3");
    expect_reg(ADDR_STATUS, 32'h0, 32'hF, "STATUS after reset");
    expect_reg(ADDR_OUTSIDE_COUNT, 32'h0, '1, "OUTSIDE_COUNT after reset");
    expect_reg(ADDR_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after reset");
    check_reset_values("after reset");
    for (int i = 0; i < 12; i++) reg_write(ADDR_POSE0 + 12'(4 * i), 32'h1111_1111 * (i + 1));
    reg_write(ADDR_GROUP_LO, 32'hA5A5_5A5A);
    reg_write(ADDR_GROUP_HI, 32'h0102_0304);
    reg_write(ADDR_PREV_BASE, 32'hFFFF_FFFF);
    reg_write(ADDR_PREV_STRIDE, 32'h1234_5678);
    reg_write(ADDR_WINDOW, 32'h0000_0081);
    for (int i = 0; i < 12; i++)
      expect_reg(ADDR_POSE0 + 12'(4 * i), 32'h1111_1111 * (i + 1), '1, $sformatf("POSE%0d", i));
    expect_reg(ADDR_GROUP_LO, 32'hA5A5_5A5A, '1, "GROUP_LO");
    expect_reg(ADDR_GROUP_HI, 32'h0102_0304, '1, "GROUP_HI");
    expect_reg(ADDR_PREV_BASE, 32'hFFFF_FF00, '1, "PREV_BASE");
    expect_reg(ADDR_PREV_STRIDE, 32'h1234_5600, '1, "PREV_STRIDE");
    expect_reg(ADDR_WINDOW, 32'h0000_0081, 32'hFF, "WINDOW");

    // byte strobes and address bits 1:0
    reg_write(ADDR_POSE0 + 12'h4, 32'h0000_0000, 4'b0101);
    expect_reg(ADDR_POSE0 + 12'h4, 32'h2200_2200, '1, "POSE1 after a write with wstrb 0101");
    reg_write(ADDR_POSE0 + 12'h8 + 12'h2, 32'hCAFE_F00D, 4'b1000);
    expect_reg(ADDR_POSE0 + 12'h8, 32'hCA33_3333, '1, "POSE2 after a write at offset 2 with wstrb 1000");

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_OUTSIDE_COUNT, 32'h55);
    reg_write(ADDR_FRAME_COUNT, 32'h55);
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(ADDR_OUTSIDE_COUNT, 32'h0, '1, "OUTSIDE_COUNT after a write");
    expect_reg(ADDR_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after a write");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] hole;
      hole = i == 0 ? 12'h004 : i == 1 ? 12'h020 : i == 2 ? 12'h03C : i == 3 ? 12'h084 : 12'hFFC;
      reg_write(hole, 32'hFFFF_FFFF, 4'hF, SLVERR);
      reg_read(hole, value, SLVERR);
      csr_reads_checked++;
      if (value !== 32'h0) fail($sformatf("csr: unmapped 0x%03h reads 0x%08h, expected 0", hole, value));
    end
    expect_reg(ADDR_POSE0, 32'h1111_1111, '1, "POSE0 after writes to unmapped addresses");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE after writes to unmapped addresses");

    // a write and a read of one register offered together
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = draw(RANDOM_TEST);
      new_value = ~old_value;
      reg_write(ADDR_POSE0 + 12'hC, old_value);
      fork
        reg_write(ADDR_POSE0 + 12'hC, new_value);
        reg_read(ADDR_POSE0 + 12'hC, value);
      join
      csr_reads_checked++;
      if (csr_ar_cycle <= csr_write_cycle() && value !== old_value)
        fail($sformatf("a read taken with the write returns 0x%08h, not the old 0x%08h", value, old_value));
      if (csr_ar_cycle > csr_write_cycle() + 4 && value !== new_value)
        fail($sformatf("a read taken after the write returns 0x%08h, not the new 0x%08h", value, new_value));
    end

    // interrupts and commits
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
    expect_irq(1'b0, "with IRQ_STATUS clear");
    program_case(0);
    commit();
    expect_reg(ADDR_STATUS, 32'h1 << COMMIT_WAITING, 32'hF, "STATUS with a commit waiting");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after a COMMIT");
    scramble_pending();
    commit();
    expect_reg(ADDR_STATUS, 32'h1 << COMMIT_WAITING, 32'hF, "STATUS after a second COMMIT");
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << COMMIT_OVERRUN, 32'h1F, "IRQ_STATUS after a second COMMIT");
    expect_irq(1'b1, "with COMMIT_OVERRUN set");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << COMMIT_OVERRUN, 32'h1F, "IRQ_STATUS after writing 0");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << COMMIT_OVERRUN);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after clearing COMMIT_OVERRUN");
    expect_irq(1'b0, "after clearing COMMIT_OVERRUN");

    // the frame runs on the first set, not on the overrun one
    stream(0, 0, 40);
    wait_pixels(2, 40000);
    expect_reg(ADDR_STATUS, 32'h1 << FRAME_ACTIVE, 32'h7, "STATUS while a frame runs");
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << FRAME_TAKEN, 32'h1F, "IRQ_STATUS after the frame took its commit");
    expect_irq(1'b1, "with FRAME_TAKEN set");
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << FRAME_DONE);
    expect_irq(1'b0, "with FRAME_TAKEN set and masked");
    wait_drained(40000);
    expect_frame_end(0, 40, 1, 32'h1 << FRAME_TAKEN);
    reg_write(ADDR_IRQ_STATUS, 32'h1 << FRAME_TAKEN);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << FRAME_TAKEN);

    // a frame with no commit waiting is held until one comes
    stream(1, 0, 40);
    expect_held(500);
    // the frame before is cut short by the waiting start, so it stays active
    expect_reg(ADDR_STATUS, 32'h1 << FRAME_ACTIVE, 32'hF, "STATUS while a frame waits for its commit");
    expect_reg(ADDR_FRAME_COUNT, 32'h1, '1, "FRAME_COUNT while a frame waits for its commit");
    expect_irq(1'b0, "before the commit");
    program_case(1);
    commit();
    wait_drained(40000);
    expect_irq(1'b1, "after the held frame took its commit");
    expect_frame_end(1, 40, 2, 32'h1 << FRAME_TAKEN);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);

    // a commit just before the first beat
    feat_hold = 1'b1;
    stream(0, 0, 24);
    program_case(0);
    fork
      commit();
      begin
        longint unsigned mark;
        mark = csr_w_cycle;
        wait (csr_w_cycle != mark);
        feat_hold = 1'b0;
      end
    join
    wait_drained(40000);
    expect_frame_end(0, 24, 3, 32'h1 << FRAME_TAKEN);

    check_frame_active(3);
  endtask

  // STATUS read back to back, each value with the cycle at which its read was taken
  bit status_watch_on = 1'b0;
  bit status_watch_idle = 1'b1;
  longint unsigned status_cycles [$];
  logic [31:0] status_values [$];

  task automatic watch_status();
    logic [31:0] value;
    status_watch_idle = 1'b0;
    while (status_watch_on) begin
      reg_read(ADDR_STATUS, value);
      csr_reads_checked++;
      status_cycles.push_back(csr_ar_cycle);
      status_values.push_back(value);
    end
    status_watch_idle = 1'b1;
  endtask

  // FRAME_ACTIVE of frames that a new frame start cuts short, on cases still and turn in slots 0
  // and 1, after the given number of frames
  task automatic check_frame_active(input int frames);
    int ready_percent;
    int between;
    longint unsigned first_start;
    longint unsigned last_out;
    longint unsigned next_start;

    // the next start with its commit waiting, held only while the pixels before it leave and the
    // set goes to the partitions
    ready_percent = csr_ready_percent;
    csr_ready_percent = 100;
    status_cycles.delete();
    status_values.delete();
    program_case(0);
    commit();
    prob_mark_pixel = 50 - 1;
    stream(0, 0, 50);
    stream(1, 0, 40);
    status_watch_on = 1'b1;
    fork
      watch_status();
    join_none
    wait (feat_frames_sent == frames + 1);
    first_start = feat_frame_cycle;
    wait_pixels(prob_pixels_done + 10, 40000);
    program_case(1);
    commit();
    wait (feat_frames_sent == frames + 2);
    next_start = feat_frame_cycle;
    last_out = prob_mark_cycle;
    wait_cycles(100);
    status_watch_on = 1'b0;
    wait (status_watch_idle);
    prob_mark_pixel = -1;
    csr_ready_percent = ready_percent;

    between = 0;
    foreach (status_cycles[i]) begin
      if (status_cycles[i] > first_start + 16 && status_values[i][FRAME_ACTIVE] !== 1'b1)
        fail($sformatf({"STATUS.FRAME_ACTIVE reads 0 at clk %0d while a frame start that cut a frame short waits: ",
                        "the last pixel before it left at clk %0d, the start was taken at clk %0d"},
                       status_cycles[i], last_out, next_start));
      if (status_cycles[i] >= last_out && status_cycles[i] <= next_start) between++;
    end
    if (last_out == 0 || last_out >= next_start) begin
      fail($sformatf("the last pixel before the frame start at clk %0d was not seen leaving ahead of it", next_start));
    end else begin
      if (between < 2)
        fail($sformatf("only %0d STATUS reads fell in the %0d cycles from the last pixel out to the next frame start",
                       between, next_start - last_out));
      note($sformatf("%0d STATUS reads, %0d in the %0d cycles from the last pixel out to the next frame start",
                     status_cycles.size(), between, next_start - last_out));
    end
    wait_drained(40000);
    expect_frame_end(1, 40, frames + 2, 32'h1 << FRAME_TAKEN);

    // the next start with no commit waiting
    expect_reg(ADDR_STATUS, 32'h1 << FRAME_ACTIVE, 32'hF,
               "STATUS once the pixels of a frame that is still open have left");
    stream(0, 0, 30);
    expect_held(200);
    expect_reg(ADDR_STATUS, 32'h1 << FRAME_ACTIVE, 32'hF,
               "STATUS while a frame start that cut the frame short waits for its commit");
    program_case(0);
    commit();
    wait_drained(40000);
    expect_frame_end(0, 30, frames + 3, 32'h1 << FRAME_TAKEN);

    // rst_n ends the frame, and a start waiting after it cuts no frame short
    pulse_core_reset(16, 0);
    prob_flush();
    feat_abort(0);
    wait_drained(10000);
    stream(1, 0, 20);
    expect_held(200);
    expect_reg(ADDR_STATUS, 32'h0, 32'hF, "STATUS while the first frame start after rst_n waits for its commit");
    program_case(1);
    commit();
    wait_drained(40000);
    expect_frame_end(1, 20, 1, 32'h1 << FRAME_TAKEN);
  endtask

  task automatic test_frame_active();
    cycle_limit = 80000;
    load_case(0, "still");
    load_case(1, "turn");
    power_on(1'b0);
    check_frame_active(0);
  endtask

  // tlast errors, tuser on later beats, NoC error responses
  task automatic test_errors();
    cycle_limit = 120000;
    load_case(0, "turn");
    power_on(1'b0);
    reg_write(ADDR_IRQ_ENABLE, (32'h1 << STREAM_ERROR) | (32'h1 << NOC_ERROR));

    run_frame(0, 24);
    expect_frame_end(0, 24, 1, 32'h1 << FRAME_TAKEN);
    expect_irq(1'b0, "after a clean frame");

    // tlast early and on a middle beat, tuser on beats other than the first
    feat_tlast_flip[5 * 5 + 4] = 1'b1;
    feat_tlast_flip[8 * 5 + 2] = 1'b1;
    feat_tuser_extra[9 * 5 + 2] = 1'b1;
    feat_tuser_extra[12 * 5 + 4] = 1'b1;
    run_frame(0, 24);
    expect_frame_end(0, 24, 2, (32'h1 << FRAME_TAKEN) | (32'h1 << STREAM_ERROR));
    expect_irq(1'b1, "with STREAM_ERROR set");
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    expect_irq(1'b0, "after clearing STREAM_ERROR");
    feat_tlast_flip.delete();
    feat_tuser_extra.delete();

    // tlast missing at x = 359, and error responses on refill beats
    feat_tlast_flip[(WIDTH - 1) * 5 + 4] = 1'b1;
    noc_error_percent = 4;
    program_case(0);
    commit();
    stream(0, 0, WIDTH);
    wait_drained(60000);
    if (noc_errors_sent == 0) fail("no NoC error response was sent");
    expect_frame_end(0, WIDTH, 3, (32'h1 << FRAME_TAKEN) | (32'h1 << NOC_ERROR) | (32'h1 << STREAM_ERROR));
    expect_irq(1'b1, "with NOC_ERROR and STREAM_ERROR set");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << NOC_ERROR);
    expect_irq(1'b1, "with STREAM_ERROR still set");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << STREAM_ERROR);
    expect_irq(1'b0, "after clearing both");
  endtask
