`timescale 1ns/1ps
`include "lss_defs.vh"

module lss_part_tb;

  localparam int LANES = `LSS_LANES;
  localparam int W = `LSS_TAG_W;
  localparam int WIDTH = 360;
  localparam int HEIGHT = 232;
  localparam int SLOTS = 3;
  localparam int MAX_PIXELS = 1440;
  localparam int PREV_ROWS = 16;
  localparam int PREV_WORDS = PREV_ROWS * WIDTH;
  localparam int REG_WORDS = 17;
  localparam int MAX_SETS = 8;
  localparam int QUEUE_DEPTH = `LSS_REQ_CREDITS;
  localparam int OUT_ROOM = `LSS_OUT_CREDITS;

  // clock
  real period_ns = 0.714;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // partition ports
  logic rst_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic [4:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic pix_last = 1'b0;
  wire pix_free;
  wire [LANES-1:0] req_valid;
  wire [3*LANES-1:0] req_bank;
  wire [9*LANES-1:0] req_word;
  wire [W*LANES-1:0] req_tag;
  logic [LANES-1:0] req_credit = '0;
  logic [LANES-1:0] tap_valid = '0;
  logic [256*LANES-1:0] tap_data = '0;
  logic [W*LANES-1:0] tap_tag = '0;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  logic out_credit = 1'b0;
  wire [3:0] sts_outside;
  wire sts_row_done;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  lss_part dut (.*);

  // run bookkeeping
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 200000;
  longint unsigned last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR at %0.3f ns (clk %0d): %s", $realtime, cycle, text);
    if (errors == 30) $display("further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns (clk %0d): %s", $realtime, cycle, text);
  endfunction

  // random streams
  localparam int RANDOM_TEST = 0;
  localparam int RANDOM_PIX = 1;
  localparam int RANDOM_TAP = 2;
  localparam int RANDOM_OUT = 3;

  logic [63:0] random_state [4] = '{default: 64'h1};

  function automatic void seed_random(int unsigned value);
    for (int i = 0; i < 4; i++)
      random_state[i] = (64'h9E3779B97F4A7C15 * 64'(value + 1)) ^ (64'hD1B54A32D192ED03 * 64'(i + 1)) | 64'h1;
  endfunction

  function automatic int unsigned draw(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic logic [255:0] junk256(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = draw(stream);
    return value;
  endfunction

  // test vectors
  localparam logic [255:0] UNREAD = {8{32'hDEC0ADDE}};

  logic [255:0] feat_mem [SLOTS * MAX_PIXELS * 5];
  logic [255:0] prob_mem [SLOTS * MAX_PIXELS * 4];
  logic [255:0] prev_mem [SLOTS * PREV_WORDS];
  logic [31:0] outside_mem [SLOTS * MAX_PIXELS];
  logic [31:0] regs_mem [SLOTS * REG_WORDS];
  logic [31:0] info_mem [SLOTS * 4];
  logic [31:0] groups_mem [SLOTS * 2 * MAX_SETS];

  string case_name [SLOTS] = '{default: ""};
  int case_sets [SLOTS] = '{default: 1};
  int case_set_pixels [SLOTS] = '{default: 0};

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // a missing or short file ends the run
  task automatic load_case(input int slot, input string name);
    string folder;
    string files [6];
    int pixels;

    folder = {"tests/cases/", name, "/"};
    files = '{"info.hex", "regs.hex", "prev.hex", "feat.hex", "prob.hex", "outside.hex"};
    foreach (files[i])
      if (!file_present({folder, files[i]})) begin
        fail($sformatf("missing test vector file %s%s", folder, files[i]));
        finish_run();
      end

    for (int i = 0; i < 4; i++) info_mem[slot * 4 + i] = UNREAD[31:0];
    $readmemh({folder, "info.hex"}, info_mem, slot * 4, slot * 4 + 3);
    pixels = int'(info_mem[slot * 4]);
    // the tap server holds the image from row 0
    if (info_mem[slot * 4 + 3] !== 32'd0 || pixels < 1 || pixels > MAX_PIXELS) begin
      fail($sformatf("%sinfo.hex gives %0d pixels", folder, pixels));
      finish_run();
    end

    regs_mem[slot * REG_WORDS + REG_WORDS - 1] = UNREAD[31:0];
    prev_mem[slot * PREV_WORDS + PREV_WORDS - 1] = UNREAD;
    feat_mem[slot * MAX_PIXELS * 5 + pixels * 5 - 1] = UNREAD;
    prob_mem[slot * MAX_PIXELS * 4 + pixels * 4 - 1] = UNREAD;
    outside_mem[slot * MAX_PIXELS + pixels - 1] = UNREAD[31:0];

    $readmemh({folder, "regs.hex"}, regs_mem, slot * REG_WORDS, slot * REG_WORDS + REG_WORDS - 1);
    $readmemh({folder, "prev.hex"}, prev_mem, slot * PREV_WORDS, slot * PREV_WORDS + PREV_WORDS - 1);
    $readmemh({folder, "feat.hex"}, feat_mem, slot * MAX_PIXELS * 5, slot * MAX_PIXELS * 5 + pixels * 5 - 1);
    $readmemh({folder, "prob.hex"}, prob_mem, slot * MAX_PIXELS * 4, slot * MAX_PIXELS * 4 + pixels * 4 - 1);
    $readmemh({folder, "outside.hex"}, outside_mem, slot * MAX_PIXELS, slot * MAX_PIXELS + pixels - 1);

    if (regs_mem[slot * REG_WORDS + REG_WORDS - 1] === UNREAD[31:0] ||
        prev_mem[slot * PREV_WORDS + PREV_WORDS - 1] === UNREAD ||
        feat_mem[slot * MAX_PIXELS * 5 + pixels * 5 - 1] === UNREAD ||
        prob_mem[slot * MAX_PIXELS * 4 + pixels * 4 - 1] === UNREAD ||
        outside_mem[slot * MAX_PIXELS + pixels - 1] === UNREAD[31:0]) begin
      fail($sformatf("a file in %s is shorter than %0d pixels", folder, pixels));
      finish_run();
    end

    case_sets[slot] = 1;
    if (file_present({folder, "groups.hex"})) begin
      for (int i = 0; i < 2 * MAX_SETS; i++) groups_mem[slot * 2 * MAX_SETS + i] = UNREAD[31:0];
      $readmemh({folder, "groups.hex"}, groups_mem, slot * 2 * MAX_SETS, slot * 2 * MAX_SETS + 2 * MAX_SETS - 1);
      while (case_sets[slot] < MAX_SETS && groups_mem[slot * 2 * MAX_SETS + 2 * case_sets[slot]] !== UNREAD[31:0])
        case_sets[slot]++;
      if (case_sets[slot] < 2 || pixels % case_sets[slot] != 0) begin
        fail($sformatf("%sgroups.hex gives %0d weight sets for %0d pixels", folder, case_sets[slot], pixels));
        finish_run();
      end
    end

    case_name[slot] = name;
    case_set_pixels[slot] = pixels / case_sets[slot];
    note($sformatf("case %s in slot %0d: %0d pixels", name, slot, pixels));
  endtask

  // pixels, in the order the partition gets them; index counts from the frame's pixel (0, 0) at origin
  typedef struct {
    int slot;
    int origin;
    int index;
    longint unsigned freed;
  } pixel_t;

  function automatic int pixel_x(pixel_t pixel);
    return pixel.index % WIDTH;
  endfunction

  function automatic int pixel_y(pixel_t pixel);
    return pixel.index / WIDTH;
  endfunction

  function automatic string pixel_name(pixel_t pixel);
    return $sformatf("%s pixel (%0d, %0d)", case_name[pixel.slot], pixel_x(pixel), pixel_y(pixel));
  endfunction

  function automatic int pixel_outside(pixel_t pixel);
    int key;
    key = pixel.slot * MAX_PIXELS + pixel.origin + pixel.index;
    return int'(outside_mem[key]) - (pixel.index == 0 ? 0 : int'(outside_mem[key - 1]));
  endfunction

  function automatic int frame_off();
    return int'($signed(regs_mem[frame_slot * REG_WORDS + 12][7:0]));
  endfunction

  int frame_slot = 0;

  pixel_t send_plan [$];
  pixel_t inflight [$];
  pixel_t owed [$];

  // pixel source
  int pix_credits = `LSS_PIX_CREDITS;
  int pix_word = 0;
  int pix_gap_percent = 0;
  bit pix_hold = 1'b0;
  int pixels_sent = 0;

  function automatic logic [63:0] pixel_word(pixel_t pixel, int word);
    int base;
    base = (pixel.slot * MAX_PIXELS + pixel.origin + pixel.index) * 5;
    if (word == 0) return {47'd0, 8'(pixel_y(pixel)), 9'(pixel_x(pixel))};
    if (word < 5) return feat_mem[base][64 * (word - 1) +: 64];
    return feat_mem[base + 1 + (word - 5) / 4][64 * ((word - 5) % 4) +: 64];
  endfunction

  function automatic void drive_pixel();
    bit go;
    go = send_plan.size() > 0 && !pix_hold && !in_reset && (pix_word > 0 || pix_credits > 0) &&
         !chance(RANDOM_PIX, pix_gap_percent);
    if (go) begin
      if (pix_word == 0) pix_credits--;
      pix_valid = 1'b1;
      pix_data = pixel_word(send_plan[0], pix_word);
      pix_last = pix_word == 18;
      if (pix_word == 18) begin
        inflight.push_back(send_plan[0]);
        owed.push_back(send_plan[0]);
        void'(send_plan.pop_front());
        pixels_sent++;
        pix_word = 0;
      end else begin
        pix_word++;
      end
    end else begin
      pix_valid = 1'b0;
      pix_data = {draw(RANDOM_PIX), draw(RANDOM_PIX)};
      pix_last = 1'(draw(RANDOM_PIX));
    end
  endfunction

  // line cache and crossbar on the far side of the request and return ports
  typedef struct {
    logic [W-1:0] tag;
    logic [255:0] data;
    longint unsigned due;
    bit held;
  } tap_t;

  tap_t queue [LANES][$];
  tap_t returns [LANES][$];
  int lane_credits [LANES];
  int grant_percent = 100;
  int bid_depth = 4;
  int latency_low = 5;
  int latency_high = 5;
  bit hold_next [LANES] = '{default: 1'b0};
  int held_taps = 0;
  bit release_held = 1'b0;
  int taps_served = 0;
  int taps_held_total = 0;

  // the row of a slot is the one of the two in-flight rows' ten that maps to it
  function automatic void take_request(int lane);
    logic [2:0] bank;
    logic [8:0] word;
    logic [W-1:0] tag;
    int slot;
    int column;
    int row;
    int low;
    int high;
    tap_t tap;

    bank = req_bank[3 * lane +: 3];
    word = req_word[9 * lane +: 9];
    tag = req_tag[W * lane +: W];
    if (lane_credits[lane] == 0) fail($sformatf("tap: lane %0d sent a request with no credit", lane));
    lane_credits[lane]--;
    if (inflight.size() == 0) begin
      fail($sformatf("tap: lane %0d sent a request with no pixel in the partition", lane));
      return;
    end
    if (word >= 450) begin
      fail($sformatf("tap: lane %0d asks for word %0d of bank %0d", lane, word, bank));
      return;
    end
    slot = 2 * (int'(word) / 90) + int'(bank[2]);
    column = 4 * (int'(word) % 90) + int'(bank[1:0]);
    low = pixel_y(inflight[0]) + frame_off();
    high = pixel_y(inflight[inflight.size() - 1]) + frame_off() + 7;
    row = low + ((slot - low) % 10 + 10) % 10;
    if (row > high || row < 0 || row >= HEIGHT)
      fail($sformatf("tap: lane %0d reads slot %0d column %0d, outside the windows of rows %0d to %0d", lane,
                     slot, column, pixel_y(inflight[0]), pixel_y(inflight[inflight.size() - 1])));
    if (row >= PREV_ROWS || row < 0) begin
      fail($sformatf("tap: lane %0d reads row %0d, which the case does not hold", lane, row));
      return;
    end
    tap.tag = tag;
    tap.data = prev_mem[frame_slot * PREV_WORDS + row * WIDTH + column];
    tap.due = 0;
    tap.held = hold_next[lane];
    if (hold_next[lane]) begin
      hold_next[lane] = 1'b0;
      held_taps++;
      taps_held_total++;
      note($sformatf("tap: holds lane %0d's request for row %0d column %0d in its queue", lane, row, column));
    end
    queue[lane].push_back(tap);
  endfunction

  // one grant a lane a cycle, from its oldest entries, and one return a lane a cycle
  function automatic void drive_taps();
    int choice;
    int found;
    int oldest;
    for (int lane = 0; lane < LANES; lane++) begin
      req_credit[lane] = 1'b0;
      if (!in_reset && queue[lane].size() > 0 && chance(RANDOM_TAP, grant_percent)) begin
        choice = pick(RANDOM_TAP, 0, bid_depth - 1);
        found = -1;
        for (int i = 0; i < queue[lane].size() && i < bid_depth; i++)
          if (!queue[lane][i].held || release_held) begin
            found = i;
            if (i >= choice) break;
          end
        if (found >= 0) begin
          if (queue[lane][found].held) held_taps--;
          queue[lane][found].held = 1'b0;
          queue[lane][found].due = cycle + longint'(pick(RANDOM_TAP, latency_low, latency_high));
          returns[lane].push_back(queue[lane][found]);
          queue[lane].delete(found);
          req_credit[lane] = 1'b1;
          lane_credits[lane]++;
        end
      end

      oldest = -1;
      foreach (returns[lane][i])
        if (returns[lane][i].due <= cycle && (oldest < 0 || returns[lane][i].due < returns[lane][oldest].due))
          oldest = i;
      if (!in_reset && oldest >= 0) begin
        tap_valid[lane] = 1'b1;
        tap_data[256 * lane +: 256] = returns[lane][oldest].data;
        tap_tag[W * lane +: W] = returns[lane][oldest].tag;
        returns[lane].delete(oldest);
        taps_served++;
      end else begin
        tap_valid[lane] = 1'b0;
        tap_data[256 * lane +: 256] = junk256(RANDOM_TAP);
        tap_tag[W * lane +: W] = W'(draw(RANDOM_TAP));
      end
    end
  endfunction

  // probability sink, a buffer of OUT_ROOM words drained at random
  int out_held = 0;
  int out_drain_percent = 100;
  bit out_hold = 1'b0;
  int out_word = 0;
  int words_checked = 0;
  int pixels_done = 0;
  longint unsigned last_out_cycle = 0;

  function automatic void take_word();
    logic [63:0] expected;
    int key;
    int bin;
    out_held++;
    if (out_held > OUT_ROOM) fail($sformatf("out: word sent with no credit (%0d held)", out_held));
    if (owed.size() == 0) begin
      fail("out: a word came with no pixel owed");
      return;
    end
    key = owed[0].slot * MAX_PIXELS + owed[0].origin + owed[0].index;
    expected = prob_mem[key * 4 + out_word / 4][64 * (out_word % 4) +: 64];
    if (out_data !== expected) begin
      bin = 0;
      while (bin < 7 && out_data[8 * bin +: 8] === expected[8 * bin +: 8]) bin++;
      fail($sformatf("out: %s word %0d: bin %0d is 0x%02h, expected 0x%02h", pixel_name(owed[0]), out_word,
                     8 * out_word + bin, out_data[8 * bin +: 8], expected[8 * bin +: 8]));
    end
    if (out_last !== (out_word == 13))
      fail($sformatf("out: %s word %0d: out_last is %b", pixel_name(owed[0]), out_word, out_last));
    words_checked++;
    last_progress = cycle;
    last_out_cycle = cycle;
    out_word++;
    if (out_word == 14) begin
      out_word = 0;
      pixels_done++;
      void'(owed.pop_front());
    end
  endfunction

  function automatic void drive_out_credit();
    out_credit = 1'b0;
    if (!in_reset && out_held > 0 && !out_hold && chance(RANDOM_OUT, out_drain_percent)) begin
      out_held--;
      out_credit = 1'b1;
    end
  endfunction

  // completion, outside taps and row ends
  longint unsigned outside_total = 0;
  longint unsigned outside_owed = 0;
  pixel_t rows_owed [$];
  int rows_seen = 0;
  int pixels_freed = 0;

  function automatic void take_free();
    pixel_t pixel;
    if (inflight.size() == 0) begin
      fail("pix_free pulses with no pixel in the partition");
      return;
    end
    pixel = inflight.pop_front();
    pixel.freed = cycle;
    pixels_freed++;
    pix_credits++;
    last_progress = cycle;
    if (held_taps > 0)
      fail($sformatf("a pixel is freed while a tap of the oldest, %s, is held", pixel_name(pixel)));
    outside_owed += longint'(pixel_outside(pixel));
    if (outside_total < outside_owed)
      fail($sformatf("sts_outside: %0d taps by the end of %s, expected at least %0d", outside_total,
                     pixel_name(pixel), outside_owed));
    if (inflight.size() == 0 && outside_total != outside_owed)
      fail($sformatf("sts_outside: %0d taps with the partition empty after %s, expected %0d", outside_total,
                     pixel_name(pixel), outside_owed));
    if (pixel_x(pixel) >= 356) row_end_freed(pixel);
  endfunction

  // the flag comes with the pixel's last score, so it must pulse within two cycles of the pixel's free
  int rows_early = 0;
  longint unsigned rows_early_cycle = 0;

  function automatic void take_row_done();
    if (rows_owed.size() > 0) begin
      void'(rows_owed.pop_front());
      rows_seen++;
    end else if (inflight.size() > 0 && pixel_x(inflight[0]) >= 356 && rows_early == 0) begin
      rows_early = 1;
      rows_early_cycle = cycle;
    end else begin
      fail($sformatf("sts_row_done pulses with no pixel of x 356 to 359 finishing (%0d in the partition%s)",
                     inflight.size(), inflight.size() > 0 ? $sformatf(", oldest %s", pixel_name(inflight[0])) : ""));
    end
  endfunction

  function automatic void row_end_freed(pixel_t pixel);
    if (rows_early > 0) begin
      rows_early = 0;
      rows_seen++;
    end else begin
      rows_owed.push_back(pixel);
    end
  endfunction

  function automatic void check_rows();
    if (rows_owed.size() > 0 && cycle > rows_owed[0].freed + 2) begin
      fail($sformatf("sts_row_done did not pulse for %s", pixel_name(rows_owed[0])));
      void'(rows_owed.pop_front());
    end
    if (rows_early > 0 && cycle > rows_early_cycle + 2) begin
      fail("sts_row_done pulsed more than two cycles before its pixel was freed");
      rows_early = 0;
    end
  endfunction

  // ports, read at the falling edge and driven after it
  bit in_reset = 1'b1;
  int reset_edges = 0;

  always @(negedge clk) begin
    if (!finished) begin
      if (rst_n === 1'b0) reset_edges++;
      else reset_edges = 0;

      if (reset_edges >= 3) begin
        if (out_valid !== 1'b0 || pix_free !== 1'b0 || req_valid !== '0 || sts_row_done !== 1'b0 ||
            sts_outside !== 4'd0)
          fail($sformatf("outputs active in reset: out_valid %b, pix_free %b, req_valid %b, row_done %b, outside %0d",
                         out_valid, pix_free, req_valid, sts_row_done, sts_outside));
      end else if (!in_reset) begin
        if ($isunknown({out_valid, pix_free, req_valid, sts_row_done, sts_outside}))
          fail("a control output is unknown out of reset");
        if (out_valid === 1'b1) take_word();
        if (pix_free === 1'b1) take_free();
        if (sts_row_done === 1'b1) take_row_done();
        check_rows();
        outside_total += longint'(sts_outside);
        for (int lane = 0; lane < LANES; lane++)
          if (req_valid[lane] === 1'b1) take_request(lane);
      end

      drive_taps();
      drive_out_credit();
      drive_pixel();
    end
  end

  // verdict
  task automatic finish_run();
    if (finished) wait (1'b0);
    finished = 1'b1;
    $display("checked %0d output words (%0d pixels), %0d pixels sent, %0d freed, %0d row ends, %0d taps served",
             words_checked, pixels_done, pixels_sent, pixels_freed, rows_seen, taps_served);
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
    if (!finished && owed.size() > 0 && cycle > last_progress + 20000) begin
      fail($sformatf("watchdog: nothing out for 20000 cycles, %0d pixels owed, %0d in the partition",
                     owed.size(), inflight.size()));
      finish_run();
    end
  end

  // reset and setup
  task automatic reset_partition(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (edges) @(negedge clk);
    send_plan.delete();
    inflight.delete();
    owed.delete();
    rows_owed.delete();
    rows_early = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      queue[lane].delete();
      returns[lane].delete();
      lane_credits[lane] = QUEUE_DEPTH;
      hold_next[lane] = 1'b0;
    end
    held_taps = 0;
    pix_credits = `LSS_PIX_CREDITS;
    pix_word = 0;
    out_held = 0;
    out_word = 0;
    outside_total = 0;
    outside_owed = 0;
    rst_n = 1'b1;
    // the port register and the synchronous clear take two edges after the release
    repeat (2) @(negedge clk);
    in_reset = 1'b0;
    last_progress = cycle;
  endtask

  // the fifteen frame registers, in the top's order, junk on the data bus between writes
  task automatic write_frame_registers(input int slot, input int set, input bit gaps);
    logic [31:0] value;
    frame_slot = slot;
    for (int i = 0; i < 15; i++) begin
      value = regs_mem[slot * REG_WORDS + i];
      if (case_sets[slot] > 1 && i >= 13) value = groups_mem[slot * 2 * MAX_SETS + 2 * set + i - 13];
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 5'(i);
      cfg_data = value;
      if (gaps) begin
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_addr = 5'(draw(RANDOM_TEST));
        cfg_data = draw(RANDOM_TEST);
      end
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = 5'(draw(RANDOM_TEST));
    cfg_data = draw(RANDOM_TEST);
  endtask

  // pixels first, first + step, ... of a case's frame, count of them
  task automatic plan_pixels(input int slot, input int set, input int first, input int count, input int step);
    pixel_t pixel;
    pixel.slot = slot;
    pixel.origin = set * case_set_pixels[slot];
    pixel.freed = 0;
    for (int i = 0; i < count; i++) begin
      pixel.index = first + i * step;
      if (pixel.index >= case_set_pixels[slot]) begin
        fail($sformatf("plan: pixel %0d is beyond the %0d of %s", pixel.index, case_set_pixels[slot], case_name[slot]));
        finish_run();
      end
      send_plan.push_back(pixel);
    end
  endtask

  task automatic wait_drained(input int limit);
    longint unsigned start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("timed out with %0d pixels owed, %0d to send", owed.size(), send_plan.size()));
        finish_run();
      end
    end while (send_plan.size() > 0 || owed.size() > 0 || inflight.size() > 0);
    repeat (8) @(negedge clk);
    check_quiet();
  endtask

  task automatic check_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (queue[lane].size() > 0 || returns[lane].size() > 0)
        fail($sformatf("tap: lane %0d has %0d requests left after its pixels were done", lane,
                       queue[lane].size() + returns[lane].size()));
    if (rows_owed.size() > 0) fail("sts_row_done owed after the pixels were done");
  endtask

  // one frame: registers, then pixels
  task automatic run_frame(input int slot, input int set, input int first, input int count, input int step);
    write_frame_registers(slot, set, 1'b0);
    plan_pixels(slot, set, first, count, step);
    wait_drained(2000 + 1000 * count);
  endtask

  // tests
  task automatic test_workload();
    longint unsigned start;
    longint unsigned span;
    cycle_limit = 120000;
    load_case(0, "workload");
    latency_low = 6;
    latency_high = 6;
    reset_partition(16);
    write_frame_registers(0, 0, 1'b0);
    plan_pixels(0, 0, 0, 90, 4);
    wait_drained(60000);

    // rate of rows 1 and 2 with the registers of the same frame
    plan_pixels(0, 0, WIDTH, 180, 4);
    start = cycle;
    wait_drained(100000);
    span = last_out_cycle - start;
    note($sformatf("rows 1 and 2: %0d cycles for 180 pixels of the partition", span));
    // four partitions share the stream, so a block pixel is a quarter of a partition pixel
    $display("FIGURE cycles_per_pixel %0.2f", real'(span) / 180.0 / 4.0);
  endtask

  task automatic test_stress();
    cycle_limit = 200000;
    load_case(0, "workload");
    pix_gap_percent = 30;
    grant_percent = 60;
    latency_low = 5;
    latency_high = 60;
    out_drain_percent = 40;
    reset_partition(16);
    write_frame_registers(0, 0, 1'b1);
    plan_pixels(0, 0, 1, 120, 3);
    repeat (6000) @(negedge clk);
    out_hold = 1'b1;
    repeat (3000) @(negedge clk);
    out_hold = 1'b0;
    pix_hold = 1'b1;
    repeat (1500) @(negedge clk);
    pix_hold = 1'b0;
    wait_drained(150000);
  endtask

  task automatic test_frames();
    cycle_limit = 150000;
    load_case(0, "turn");
    load_case(1, "lateral");
    load_case(2, "frame_b");
    latency_low = 6;
    latency_high = 12;
    reset_partition(16);
    run_frame(0, 0, 2, 40, 9);
    run_frame(1, 0, 5, 40, 9);
    run_frame(2, 0, 3, 40, 9);

    // the same pixels under eight weight sets, every digit of every group weight in each pattern
    load_case(0, "weights");
    for (int set = 0; set < case_sets[0]; set++) run_frame(0, set, 0, case_set_pixels[0], 1);
  endtask

  task automatic test_outside();
    cycle_limit = 120000;
    load_case(0, "outside");
    load_case(1, "above");
    latency_low = 6;
    latency_high = 20;
    reset_partition(16);
    run_frame(0, 0, 0, 120, 3);
    // an OFF of -8, rows 0 and 1
    run_frame(1, 0, 1, 80, 9);
  endtask

  // long returns fill every sample slot of a lane
  task automatic test_crowd();
    cycle_limit = 150000;
    load_case(0, "crowd");
    latency_low = 20;
    latency_high = 90;
    grant_percent = 80;
    reset_partition(16);
    run_frame(0, 0, 0, 120, 12);
  endtask

  // a tap of the oldest pixel held while the next pixel finishes all its scores
  task automatic test_order();
    longint unsigned start;
    cycle_limit = 120000;
    load_case(0, "still");
    latency_low = 5;
    latency_high = 30;
    reset_partition(16);
    write_frame_registers(0, 0, 1'b0);
    for (int trial = 0; trial < 4; trial++) begin
      wait_drained(40000);
      hold_next[trial % LANES] = 1'b1;
      release_held = 1'b0;
      plan_pixels(0, 0, 7 + 37 * trial, 6, 5);
      start = cycle;
      while (held_taps == 0) begin
        @(negedge clk);
        if (cycle > start + 2000) begin
          fail("the tap to hold was never requested");
          finish_run();
        end
      end
      repeat (1200) @(negedge clk);
      release_held = 1'b1;
    end
    wait_drained(40000);
    if (taps_held_total < 4) fail($sformatf("only %0d of four taps were held", taps_held_total));
  endtask

  // every pixel of the last eight columns, so each of x = 356 to 359 ends a row
  task automatic test_rows();
    cycle_limit = 150000;
    load_case(0, "workload");
    latency_low = 6;
    latency_high = 16;
    reset_partition(16);
    write_frame_registers(0, 0, 1'b0);
    for (int row = 0; row < 3; row++) plan_pixels(0, 0, row * WIDTH + 348, 12, 1);
    wait_drained(60000);
    if (rows_seen != 12) fail($sformatf("%0d row ends seen, expected 12", rows_seen));
  endtask

  // rst_n in mid-frame, with taps and words in flight
  task automatic test_reset();
    cycle_limit = 120000;
    load_case(0, "turn");
    load_case(1, "still");
    latency_low = 10;
    latency_high = 40;
    out_drain_percent = 50;
    reset_partition(16);
    run_frame(0, 0, 0, 16, 4);
    for (int cut = 0; cut < 3; cut++) begin
      write_frame_registers(1, 0, 1'b1);
      plan_pixels(1, 0, 10 * cut, 12, 3);
      repeat (300 + 250 * cut) @(negedge clk);
      note($sformatf("rst_n with %0d pixels owed", owed.size()));
      reset_partition(2 + 7 * cut);
    end
    run_frame(0, 0, 100, 16, 5);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    for (int lane = 0; lane < LANES; lane++) lane_credits[lane] = QUEUE_DEPTH;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "frames": test_frames();
      "outside": test_outside();
      "crowd": test_crowd();
      "order": test_order();
      "rows": test_rows();
      "reset": test_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

endmodule
