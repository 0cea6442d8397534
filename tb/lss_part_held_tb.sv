`timescale 1ns/1ps
`include "lss_defs.vh"

module lss_part_held_tb;

  localparam int LANES = `LSS_LANES;
  localparam int W = `LSS_TAG_W;
  localparam int WIDTH = 360;
  localparam int MAX_PIXELS = 1440;
  localparam int PREV_ROWS = 16;
  localparam int REG_WORDS = 17;
  localparam int TAP_LATENCY = 6;

  // a lane may miss a hold at the first samples of a pixel, while replays of the pixel before still
  // refer to its entries
  localparam int SLACK = 4;

  real period_ns = 0.714;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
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
  string case_name = "held";
  int part = 0;
  int errors = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR at %0.3f ns (clk %0d): %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      fail("watchdog: the run is over 400000 cycles");
      finish_run();
    end
  end

  // test vectors
  localparam logic [255:0] UNREAD = {8{32'hDEC0ADDE}};

  logic [31:0] info_mem [4];
  logic [31:0] regs_mem [REG_WORDS];
  logic [31:0] requests_mem [8];
  logic [255:0] prev_mem [PREV_ROWS * WIDTH];
  logic [255:0] feat_mem [MAX_PIXELS * 5];
  logic [255:0] prob_mem [MAX_PIXELS * 4];
  logic [31:0] outside_mem [MAX_PIXELS];

  int pixels;
  int off;
  int first_stored;
  int window_first;
  int window_last;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    info_mem[3] = UNREAD[31:0];
    requests_mem[7] = UNREAD[31:0];
    $readmemh({folder, "info.hex"}, info_mem);
    $readmemh({folder, "requests.hex"}, requests_mem);
    if (info_mem[3] === UNREAD[31:0] || requests_mem[7] === UNREAD[31:0]) begin
      fail({"missing or short info.hex or requests.hex in ", folder});
      finish_run();
    end
    pixels = int'(info_mem[0]);
    off = int'($signed(info_mem[1]));
    first_stored = int'(info_mem[3]);
    prob_mem[pixels * 4 - 1] = UNREAD;
    $readmemh({folder, "regs.hex"}, regs_mem);
    $readmemh({folder, "prev.hex"}, prev_mem);
    $readmemh({folder, "feat.hex"}, feat_mem, 0, pixels * 5 - 1);
    $readmemh({folder, "prob.hex"}, prob_mem, 0, pixels * 4 - 1);
    $readmemh({folder, "outside.hex"}, outside_mem, 0, pixels - 1);
    if (prob_mem[pixels * 4 - 1] === UNREAD) begin
      fail({"a file in ", folder, " is short"});
      finish_run();
    end

    // the line cache holds the rows of every window of the case, each in its own slot
    window_first = off > 0 ? off : 0;
    window_last = off + pixels / WIDTH - 1 + 7;
    if (window_last - window_first >= 10 || window_first < first_stored || window_last >= first_stored + PREV_ROWS) begin
      fail($sformatf("rows %0d to %0d do not fit the line cache model", window_first, window_last));
      finish_run();
    end
  endtask

  function automatic logic [255:0] cache_word(int bank, int word);
    int slot;
    int column;
    slot = 2 * (word / 90) + bank / 4;
    column = 4 * (word % 90) + bank % 4;
    for (int row = window_first; row <= window_last; row++)
      if (row % 10 == slot && column < WIDTH) return prev_mem[(row - first_stored) * WIDTH + column];
    fail($sformatf("request for bank %0d word %0d, which no row of the window holds", bank, word));
    return '0;
  endfunction

  // tap server: a fixed latency and a credit two cycles after each request
  typedef struct {
    longint unsigned due;
    logic [255:0] data;
    logic [W-1:0] tag;
  } tap_t;

  tap_t returns [LANES][$];
  longint unsigned credits_due [LANES][$];
  int requests [LANES] = '{default: 0};

  always @(posedge clk) begin
    tap_t tap;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && req_valid[lane] === 1'b1) begin
        tap.due = cycle + TAP_LATENCY;
        tap.data = cache_word(int'(req_bank[3 * lane +: 3]), int'(req_word[9 * lane +: 9]));
        tap.tag = req_tag[W * lane +: W];
        returns[lane].push_back(tap);
        credits_due[lane].push_back(cycle + 2);
        requests[lane]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tap_valid[lane] = 1'b0;
      tap_data[256 * lane +: 256] = UNREAD;
      req_credit[lane] = 1'b0;
      if (returns[lane].size() > 0 && returns[lane][0].due <= cycle) begin
        tap_valid[lane] = 1'b1;
        tap_data[256 * lane +: 256] = returns[lane][0].data;
        tap_tag[W * lane +: W] = returns[lane][0].tag;
        void'(returns[lane].pop_front());
      end
      if (credits_due[lane].size() > 0 && credits_due[lane][0] <= cycle) begin
        req_credit[lane] = 1'b1;
        void'(credits_due[lane].pop_front());
      end
    end
  end

  // output words, checked against the reference model, with one credit back a word
  int out_pixel = 0;
  int out_word = 0;
  int out_owed = 0;
  int outside_seen = 0;
  logic [63:0] expected;
  int index;

  always @(posedge clk) begin
    if (rst_n) begin
      outside_seen += sts_outside;
      if (out_valid === 1'b1) begin
        index = part + 4 * out_pixel;
        expected = prob_mem[index * 4 + out_word / 4][64 * (out_word % 4) +: 64];
        if (out_pixel >= pixels / 4)
          fail("a probability word with no pixel owed");
        else if (out_data !== expected)
          fail($sformatf("pixel (%0d, %0d) word %0d is %016h, expected %016h", index % WIDTH, index / WIDTH,
                         out_word, out_data, expected));
        if (out_last !== (out_word == 13)) fail($sformatf("out_last is %b on word %0d", out_last, out_word));
        out_owed++;
        out_word = out_word == 13 ? 0 : out_word + 1;
        if (out_word == 0) out_pixel++;
      end
    end
  end

  always @(negedge clk) begin
    out_credit = out_owed > 0;
    if (out_owed > 0) out_owed--;
  end

  // pixel slots, two at reset
  int pixel_credits = 2;

  always @(posedge clk) begin
    if (rst_n && pix_free === 1'b1) pixel_credits++;
  end

  task automatic send_pixel(input int index);
    logic [63:0] words [19];
    words[0] = {47'd0, 8'(index / WIDTH), 9'(index % WIDTH)};
    for (int n = 0; n < 4; n++) words[1 + n] = feat_mem[index * 5][64 * n +: 64];
    for (int n = 0; n < 14; n++) words[5 + n] = feat_mem[index * 5 + 1 + n / 4][64 * (n % 4) +: 64];
    while (pixel_credits == 0) @(negedge clk);
    pixel_credits--;
    for (int n = 0; n < 19; n++) begin
      pix_valid = 1'b1;
      pix_data = words[n];
      pix_last = n == 18;
      @(negedge clk);
    end
    pix_valid = 1'b0;
    pix_last = 1'b0;
  endtask

  initial begin
    int outside_total;
    int ideal;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("part=%d", part));
    $display("partition test, case %s, partition %0d, clk period %0.3f ns", case_name, part, period_ns);
    load_case();

    // reset and the frame's registers
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int n = 0; n < 15; n++) begin
      cfg_valid = 1'b1;
      cfg_addr = 5'(n);
      cfg_data = regs_mem[n];
      @(negedge clk);
    end
    cfg_valid = 1'b0;

    for (int index = part; index < pixels; index += 4) send_pixel(index);
    while (out_pixel < pixels / 4) begin
      @(negedge clk);
      if (cycle > 380000) begin
        fail($sformatf("%0d of %0d pixels out", out_pixel, pixels / 4));
        finish_run();
      end
    end
    repeat (40) @(negedge clk);

    // outside taps and tap requests against the held-tap lookup
    outside_total = 0;
    for (int index = part; index < pixels; index += 4)
      outside_total += int'(outside_mem[index]) - (index > 0 ? int'(outside_mem[index - 1]) : 0);
    if (outside_seen != outside_total) fail($sformatf("sts_outside counts %0d, expected %0d", outside_seen, outside_total));
    for (int lane = 0; lane < LANES; lane++) begin
      ideal = int'(requests_mem[2 * part + lane]);
      $display("lane %0d: %0d tap requests, at least %0d by the held-tap lookup", lane, requests[lane], ideal);
      if (requests[lane] < ideal || requests[lane] > ideal + SLACK * pixels / 4)
        fail($sformatf("lane %0d asks for %0d taps, expected %0d to %0d", lane, requests[lane], ideal,
                       ideal + SLACK * pixels / 4));
    end
    finish_run();
  end

endmodule
