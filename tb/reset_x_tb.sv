`timescale 1ns/1ps

module reset_x_tb;

  // every input idle and known, every register X
  `include "lss_bench_top.svh"

  cody_lss dut (.*);

  // each reset low for its minimum length, all from the first edge
  int core_edges = 16;
  int ctrl_edges = 8;
  int port_edges = 2;
  int cycles = 64;
  bit released = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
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
      begin
        repeat (port_edges) @(posedge clk);
        @(negedge clk);
        noc_rst_n = 1'b1;
        npu_w_rst_n = 1'b1;
        prob_rst_n = 1'b1;
      end
    join
    $display("resets released at %0.3f ns", $realtime);
    released = 1'b1;
    repeat (cycles + 1) @(negedge clk);
    report();
    $finish;
  end

  // control signals, sampled mid-cycle
  string names [$];
  int unknown [string];
  int samples = 0;

  function automatic void look(string name, logic [63:0] value);
    if (!unknown.exists(name)) begin
      names.push_back(name);
      unknown[name] = 0;
    end
    if ($isunknown(value))
      unknown[name]++;
  endfunction

  `define LOOK(signal) look(`"signal`", 64'(signal));
  `define LOOK_PART(p) \
    `LOOK(dut.u_part``p``.pix_free) `LOOK(dut.u_part``p``.req_valid) `LOOK(dut.u_part``p``.out_valid) \
    `LOOK(dut.u_part``p``.out_last) `LOOK(dut.u_part``p``.sts_row_done) `LOOK(dut.u_part``p``.cfg_valid) \
    `LOOK(dut.u_part``p``.pix_valid) `LOOK(dut.u_part``p``.pix_last) `LOOK(dut.u_part``p``.req_credit) \
    `LOOK(dut.u_part``p``.tap_valid) `LOOK(dut.u_part``p``.out_credit)

  always @(negedge clk) begin
    if (released) begin
      samples++;
      `LOOK(feat_tready) `LOOK(prob_tvalid) `LOOK(prob_tlast) `LOOK(prob_tuser) `LOOK(npu_e_valid)
      `LOOK(noc_arvalid) `LOOK(noc_rready)
      `LOOK(csr_awready) `LOOK(csr_wready) `LOOK(csr_bvalid) `LOOK(csr_bresp) `LOOK(csr_arready)
      `LOOK(csr_rvalid) `LOOK(csr_rresp) `LOOK(csr_irq)
      `LOOK_PART(0) `LOOK_PART(1) `LOOK_PART(2) `LOOK_PART(3)
    end
  end

  task automatic report();
    foreach (names[i])
      if (unknown[names[i]] == 0)
        $display("control %s: known", names[i]);
      else
        $display("control %s: unknown in %0d of %0d cycles", names[i], unknown[names[i]], samples);
    $display("reset check: %0d signals over %0d cycles", names.size(), samples);
  endtask

endmodule
