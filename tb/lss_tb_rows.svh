  // partition 0 finishes every row last, so its row flag alone holds back the refill of row y + 10,
  // whose first burst rewrites the columns that its last pixel of row y still reads
  task automatic frame_rows_lag(input int slot, input int frames);
    cycle_limit += 50000;
    load_case(slot, "lag");
    noc_latency = 4;
    run_frame(slot, 2 * WIDTH);
    expect_frame_end(slot, 2 * WIDTH, frames, 32'h1 << FRAME_TAKEN);
  endtask
