`timescale 1ns/1ps

module bus_latency_tb;

  `include "lss_bench_top.svh"

  cody_lss dut (.*);

  // The NPU's west register launches a beat at one edge and its east
  // register captures it at a later one. Each beat carries its number.
  int beats = 400;
  longint cycle = 0;
  int launched = 0;
  int captured = 0;
  int faults = 0;
  int fastest = 1 << 30;
  int slowest = 0;
  bit running = 1'b0;
  longint launch_edge [$];
  logic [511:0] launch_data [$];
  logic east_valid = 1'b0;
  logic [511:0] east_data;
  logic [63:0] state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] step(logic [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  // a run of back-to-back beats, then random gaps
  always @(posedge clk) begin
    cycle++;
    east_valid <= npu_e_valid;
    east_data <= npu_e_data;
    if (running && launched < beats && (launched < 32 || state[3:2] != 2'b00)) begin
      logic [511:0] data;
      for (int i = 0; i < 8; i++) begin
        state = step(state);
        data[64*i +: 64] = state;
      end
      data[31:0] = launched;
      npu_w_valid <= 1'b1;
      npu_w_data <= data;
      launch_edge.push_back(cycle);
      launch_data.push_back(data);
      launched++;
    end else begin
      state = step(state);
      npu_w_valid <= 1'b0;
      npu_w_data <= {8{state}};
    end
  end

  always @(negedge clk) begin
    if ($isunknown(east_valid) && running) begin
      faults++;
      $display("beat at edge %0d: east valid unknown", cycle);
    end else if (east_valid) begin
      if (launch_edge.size() == 0) begin
        faults++;
        $display("beat at edge %0d: no beat was launched", cycle);
      end else begin
        longint edges;
        logic [511:0] data;
        edges = cycle - launch_edge.pop_front();
        data = launch_data.pop_front();
        if (east_data !== data) begin
          faults++;
          $display("beat %0d: data differs", east_data[31:0]);
        end
        fastest = edges < fastest ? int'(edges) : fastest;
        slowest = edges > slowest ? int'(edges) : slowest;
        captured++;
      end
    end
  end

  initial begin
    void'($value$plusargs("beats=%d", beats));
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    npu_w_rst_n = 1'b1;
    prob_rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;
    wait (launched == beats);
    repeat (16) @(negedge clk);
    $display("through-bus west to east: %0d of %0d beats, %0d to %0d cycles edge to edge, %0d faults",
             captured, launched, fastest, slowest, faults);
    $finish;
  end

endmodule
