  // NoC read slave serving the previous images
  typedef struct {
    logic [31:0] address;
    int slot;
    int row;
    int column;
    longint unsigned due;
  } noc_burst_t;

  int noc_latency = 32;
  int noc_jitter = 0;
  int noc_ar_percent = 100;
  int noc_r_percent = 100;
  int noc_error_percent = 0;
  bit noc_ar_hold = 1'b0;
  bit noc_r_hold = 1'b0;
  int noc_reset_request = 0;

  // error responses on two beats in a row, the first offered while ctrl_clk is at the given level
  int noc_error_pairs = 0;
  int noc_error_phase = 0;
  bit noc_error_follow = 1'b0;

  noc_burst_t noc_bursts [$];
  int noc_beat = 0;
  bit noc_r_offered = 1'b0;
  int noc_beats_served = 0;
  int noc_errors_sent = 0;
  int noc_bursts_taken = 0;
  int noc_ar_waiting = 0;
  bit noc_live_last = 1'b0;
  bit noc_live_last2 = 1'b0;
  int noc_edges = 0;
  bit noc_reset_seen = 1'b0;
  logic noc_last_arvalid = 1'b0;
  logic noc_last_arready = 1'b0;
  logic [31:0] noc_last_araddr = '0;
  logic [12:0] noc_last_arfields = '0;

  // after rst_n alone: the waiting AR is kept, and no new AR comes while beats are owed
  bit noc_drain = 1'b0;
  bit noc_held_ar = 1'b0;
  logic [31:0] noc_held_address = '0;
  int noc_drains = 0;

  // rows cut by noc_rst_n must be read again from column 0
  int row_requested [int];
  int row_completed [int];
  bit row_reread [int];
  int noc_rereads = 0;

  function automatic bit noc_decode(input logic [31:0] address, output int slot, output int row, output int column);
    longint unsigned offset;
    longint unsigned in_row;
    slot = -1;
    row = 0;
    column = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!case_loaded[s] || longint'(address) < longint'(image_base[s]) || longint'(address) >= image_end(s))
        continue;
      offset = longint'(address) - longint'(image_base[s]);
      in_row = offset % image_stride[s];
      if (in_row >= WIDTH * 32) continue;
      slot = s;
      row = int'(offset / image_stride[s]);
      column = int'(in_row / 32);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] prev_word(int slot, int row, int column);
    if (slot < 0 || row < case_first_row[slot] || row >= case_first_row[slot] + PREV_ROWS || column >= WIDTH)
      return '0;
    return prev_mem[slot * PREV_WORDS + (row - case_first_row[slot]) * WIDTH + column];
  endfunction

  function automatic void noc_take_ar();
    noc_burst_t burst;
    int key;

    if (noc_arlen !== 8'd7 || noc_arsize !== 3'd5 || noc_arburst !== 2'd1 || noc_araddr[7:0] !== 8'h00)
      fail($sformatf("noc: AR at 0x%08h with len %0d, size %0d, burst %0d", noc_araddr, noc_arlen, noc_arsize, noc_arburst));
    if (noc_bursts.size() >= 4) fail("noc: a fifth burst was requested while four are outstanding");

    if (noc_drain) begin
      if (noc_held_ar && noc_araddr === noc_held_address) noc_held_ar = 1'b0;
      else if (noc_bursts.size() > 0 || noc_held_ar)
        fail($sformatf("noc: new AR at 0x%08h after rst_n while %0d bursts are owed", noc_araddr, noc_bursts.size()));
    end

    burst.address = noc_araddr;
    if (!noc_decode(noc_araddr, burst.slot, burst.row, burst.column) || burst.column % 8 != 0)
      fail($sformatf("noc: AR at 0x%08h is not a burst of a previous image", noc_araddr));
    burst.due = cycle + longint'(noc_latency) + longint'(noc_jitter > 0 ? pick(RANDOM_NOC, 0, noc_jitter) : 0);
    noc_bursts.push_back(burst);
    noc_bursts_taken++;

    key = burst.slot * 1024 + burst.row;
    if (burst.column == 0) begin
      row_requested[key] = 1;
      row_completed[key] = 0;
      if (row_reread.exists(key)) begin
        row_reread.delete(key);
        noc_rereads++;
      end
    end else begin
      if (row_reread.exists(key))
        fail($sformatf("noc: row %0d is read again from column %0d after noc_rst_n, not from its first beat",
                       burst.row, burst.column));
      row_requested[key] = row_requested.exists(key) ? row_requested[key] + 1 : 1;
    end
  endfunction

  // row r replaces row r - 10, so it is read only after every pixel of row r - 10 - OFF is on the
  // feature stream, which every partition needs before it can finish that row
  int noc_rows_checked = 0;

  function automatic void noc_check_order();
    int slot;
    int row;
    int column;
    int older;
    if (!noc_decode(noc_araddr, slot, row, column) || column != 0 || slot != feat_frame_slot) return;
    older = row - 10 - feat_frame_off;
    if (older < 0) return;
    noc_rows_checked++;
    if (feat_frame_pixels < (older + 1) * WIDTH)
      fail($sformatf("noc: row %0d of %s is requested before pixel (%0d, %0d) was taken on the feature stream",
                     row, case_name[slot], WIDTH - 1, older));
  endfunction

  function automatic void noc_forget();
    foreach (row_requested[key])
      if (row_requested[key] > 0 && (!row_completed.exists(key) || row_completed[key] < 45)) row_reread[key] = 1'b1;
    row_requested.delete();
    row_completed.delete();
    noc_bursts.delete();
    noc_beat = 0;
    noc_r_offered = 1'b0;
    noc_drain = 1'b0;
    noc_held_ar = 1'b0;
    noc_error_follow = 1'b0;
  endfunction

  always @(posedge clk) begin
    bit live;
    int key;
    live = noc_rst_n === 1'b1;

    // protocol of the read master
    // the reset reaches the tracker through one port register, so rready and the clearing of arvalid
    // follow noc_rst_n two edges later, also in the first cycle after it ends
    if (noc_edges >= 2) begin
      if (noc_rready !== 1'(noc_live_last2))
        fail($sformatf("noc: rready is %b, but noc_rst_n was %b two edges before", noc_rready, noc_live_last2));
      if (!noc_live_last2 && noc_arvalid !== 1'b0)
        fail(noc_live_last ? "noc: arvalid is high in the first cycle after noc_rst_n"
                           : "noc: arvalid is high two edges into noc_rst_n");
    end
    if (live && noc_live_last) begin
      if ($isunknown(noc_arvalid)) fail("noc: arvalid is unknown");
      if (noc_last_arvalid && !noc_last_arready &&
          (noc_arvalid !== 1'b1 || noc_araddr !== noc_last_araddr ||
           {noc_arlen, noc_arsize, noc_arburst} !== noc_last_arfields))
        fail("noc: AR withdrawn or changed before arready");
    end

    if (rst_n !== 1'b1 && core_reset_edges == 3 && live) begin
      noc_drain = 1'b1;
      noc_held_ar = noc_arvalid === 1'b1 && !noc_arready;
      noc_held_address = noc_araddr;
      noc_drains++;
    end

    if (live) begin
      if (noc_live_last && noc_arvalid === 1'b1 && !(noc_last_arvalid && !noc_last_arready)) noc_check_order();
      if (noc_arvalid === 1'b1 && !noc_arready) noc_ar_waiting++;
      if (noc_arvalid === 1'b1 && noc_arready) noc_take_ar();
      if (noc_rvalid && noc_rready === 1'b1) begin
        noc_r_offered = 1'b0;
        noc_beats_served++;
        if (noc_beat == 7) begin
          key = noc_bursts[0].slot * 1024 + noc_bursts[0].row;
          row_completed[key] = row_completed.exists(key) ? row_completed[key] + 1 : 1;
          void'(noc_bursts.pop_front());
          noc_beat = 0;
        end else begin
          noc_beat++;
        end
      end
      if (noc_drain && !noc_held_ar && noc_bursts.size() == 0) noc_drain = 1'b0;
    end else begin
      // the reset is shared, so the slave forgets its bursts as well
      if (noc_live_last || !noc_reset_seen) noc_forget();
      noc_reset_seen = 1'b1;
    end

    noc_live_last2 = noc_live_last;
    if (noc_edges < 2) noc_edges++;
    noc_live_last = live;
    noc_last_arvalid = noc_arvalid === 1'b1;
    noc_last_arready = noc_arready;
    noc_last_araddr = noc_araddr;
    noc_last_arfields = {noc_arlen, noc_arsize, noc_arburst};
  end

  always @(negedge clk) begin
    noc_burst_t head;

    if (noc_reset_request > 0) begin
      noc_rst_n = 1'b0;
      noc_reset_request--;
    end else begin
      noc_rst_n = 1'b1;
    end

    if (!noc_rst_n) begin
      noc_arready = 1'b0;
      noc_rvalid = 1'b0;
      noc_rlast = 1'b0;
    end else begin
      noc_arready = !noc_ar_hold && chance(RANDOM_NOC, noc_ar_percent);
      if (!noc_r_offered) begin
        noc_rvalid = 1'b0;
        noc_rdata = junk256(RANDOM_NOC);
        noc_rresp = 2'(draw(RANDOM_NOC));
        noc_rlast = 1'(draw(RANDOM_NOC));
        if (!noc_r_hold && noc_bursts.size() > 0 && cycle >= noc_bursts[0].due && chance(RANDOM_NOC, noc_r_percent)) begin
          head = noc_bursts[0];
          noc_rvalid = 1'b1;
          noc_rdata = prev_word(head.slot, head.row, head.column + noc_beat);
          noc_rresp = OKAY;
          if (chance(RANDOM_NOC, noc_error_percent)) begin
            noc_rresp = pick(RANDOM_NOC, 0, 1) == 0 ? SLVERR : 2'b11;
            noc_errors_sent++;
          end else if (noc_error_follow) begin
            noc_rresp = SLVERR;
            noc_error_follow = 1'b0;
            noc_errors_sent++;
          end else if (noc_error_pairs > 0 && noc_beat < 7 && ctrl_clk === 1'(noc_error_phase)) begin
            noc_rresp = 2'b11;
            noc_error_follow = 1'b1;
            noc_error_pairs--;
            noc_errors_sent++;
          end
          noc_rlast = noc_beat == 7;
          noc_r_offered = 1'b1;
        end
      end
    end
  end

  function automatic int noc_owed_bursts();
    return noc_bursts.size();
  endfunction
