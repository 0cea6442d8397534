`timescale 1ns/1ps

module bank_latency_tb;

  `include "lss_bench_top.svh"

  cody_lss dut (.*);

  localparam int PARTS = 4;
  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam int LIMIT = 32;

  // edges since the start, read between edges
  longint cycle = 0;
  always @(posedge clk) cycle++;

  task automatic drive(int part, int lane, logic valid, logic [2:0] bank, logic [8:0] word, logic [4:0] tag);
    case (part)
      0: begin
        dut.u_part0.issue_valid[lane] = valid;
        dut.u_part0.issue_bank[3*lane +: 3] = bank;
        dut.u_part0.issue_word[9*lane +: 9] = word;
        dut.u_part0.issue_tag[5*lane +: 5] = tag;
      end
      1: begin
        dut.u_part1.issue_valid[lane] = valid;
        dut.u_part1.issue_bank[3*lane +: 3] = bank;
        dut.u_part1.issue_word[9*lane +: 9] = word;
        dut.u_part1.issue_tag[5*lane +: 5] = tag;
      end
      2: begin
        dut.u_part2.issue_valid[lane] = valid;
        dut.u_part2.issue_bank[3*lane +: 3] = bank;
        dut.u_part2.issue_word[9*lane +: 9] = word;
        dut.u_part2.issue_tag[5*lane +: 5] = tag;
      end
      default: begin
        dut.u_part3.issue_valid[lane] = valid;
        dut.u_part3.issue_bank[3*lane +: 3] = bank;
        dut.u_part3.issue_word[9*lane +: 9] = word;
        dut.u_part3.issue_tag[5*lane +: 5] = tag;
      end
    endcase
  endtask

  // every lane's E6 register, lane 2p + l
  wire [5*LANES*PARTS-1:0] returned = {dut.u_part3.tap_tag_q, dut.u_part2.tap_tag_q,
                                      dut.u_part1.tap_tag_q, dut.u_part0.tap_tag_q};
  wire [LANES*PARTS-1:0] arrived = {dut.u_part3.tap_valid_q, dut.u_part2.tap_valid_q,
                                    dut.u_part1.tap_valid_q, dut.u_part0.tap_valid_q};
  wire [LANES*PARTS-1:0] requested = {dut.u_part3.req_valid, dut.u_part2.req_valid,
                                      dut.u_part1.req_valid, dut.u_part0.req_valid};

  int worst [BANKS];
  int best [BANKS];
  int served [BANKS];
  int errors = 0;

  function automatic void trouble(string text);
    errors++;
    $display("request %s", text);
  endfunction

  // One request at a time, so nothing contends for the queue, the bank or
  // the return. A refill write or a second request in flight is reported.
  task automatic measure(int part, int lane, int bank, logic [8:0] word, logic [4:0] tag);
    int lane_index = LANES * part + lane;
    string name = $sformatf("part %0d lane %0d bank %0d word %0d", part, lane, bank, word);
    longint start;
    logic [BANKS-1:0] answered = '0;

    drive(part, lane, 1'b1, 3'(bank), word, tag);
    @(negedge clk);
    drive(part, lane, 1'b0, 3'd0, 9'd0, 5'd0);
    start = cycle;
    if (requested !== (1 << lane_index))
      trouble($sformatf("%s: E0 holds %b", name, requested));

    while (arrived[lane_index] !== 1'b1 && cycle - start < LIMIT) begin
      @(negedge clk);
      answered |= dut.ret_valid;
      if (dut.fill_valid !== 1'b0)
        trouble($sformatf("%s: refill write in flight", name));
      if (requested !== '0)
        trouble($sformatf("%s: second request in flight", name));
    end

    if (arrived[lane_index] !== 1'b1) begin
      trouble($sformatf("%s: no tap after %0d cycles", name, LIMIT));
    end else begin
      if (arrived !== (1 << lane_index))
        trouble($sformatf("%s: taps at lanes %b", name, arrived));
      if (returned[5*lane_index +: 5] !== tag)
        trouble($sformatf("%s: tag %0d, sent %0d", name, returned[5*lane_index +: 5], tag));
      if (answered !== (1 << bank))
        trouble($sformatf("%s: answered by banks %b", name, answered));
      worst[bank] = served[bank] == 0 ? int'(cycle - start) : (int'(cycle - start) > worst[bank] ? int'(cycle - start) : worst[bank]);
      best[bank] = served[bank] == 0 ? int'(cycle - start) : (int'(cycle - start) < best[bank] ? int'(cycle - start) : best[bank]);
      served[bank]++;
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    npu_w_rst_n = 1'b1;
    prob_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // both macros of every bank from every lane
    for (int bank = 0; bank < BANKS; bank++)
      for (int part = 0; part < PARTS; part++)
        for (int lane = 0; lane < LANES; lane++)
          for (int high = 0; high < 2; high++)
            measure(part, lane, bank, high ? 9'd449 : 9'(bank * 31 + part), 5'((bank + 3 * part + lane + high) % 32));

    for (int bank = 0; bank < BANKS; bank++)
      $display("bank %0d: %0d requests, %0d to %0d cycles from E0 to E6", bank, served[bank], best[bank], worst[bank]);
    $display("bank latency: %0d requests, %0d faults", BANKS * PARTS * LANES * 2, errors);
    $finish;
  end

endmodule
