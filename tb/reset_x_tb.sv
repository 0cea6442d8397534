`timescale 1ns/1ps

module reset_x_tb;

  // clocks, ctrl_clk rising with every other clk edge
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always begin
    #0.357;
    clk = 1'b1;
    ctrl_clk = ~ctrl_clk;
    #0.357;
    clk = 1'b0;
  end

  // every input idle and known, every register X
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic npu_w_rst_n = 1'b0;
  logic prob_rst_n = 1'b0;

  logic feat_tvalid = 1'b0;
  wire feat_tready;
  logic [255:0] feat_tdata = '0;
  logic feat_tlast = 1'b0;
  logic feat_tuser = 1'b0;

  wire prob_tvalid;
  logic prob_tready = 1'b0;
  wire [255:0] prob_tdata;
  wire prob_tlast;
  wire prob_tuser;

  logic [511:0] npu_w_data = '0;
  logic npu_w_valid = 1'b0;
  wire [511:0] npu_e_data;
  wire npu_e_valid;

  wire noc_arvalid;
  logic noc_arready = 1'b0;
  wire [31:0] noc_araddr;
  wire [7:0] noc_arlen;
  wire [2:0] noc_arsize;
  wire [1:0] noc_arburst;
  logic noc_rvalid = 1'b0;
  wire noc_rready;
  logic [255:0] noc_rdata = '0;
  logic [1:0] noc_rresp = 2'b00;
  logic noc_rlast = 1'b0;

  logic csr_awvalid = 1'b0;
  wire csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  wire csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  wire csr_bvalid;
  logic csr_bready = 1'b0;
  wire [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  wire csr_arready;
  logic [11:0] csr_araddr = '0;
  wire csr_rvalid;
  logic csr_rready = 1'b0;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_irq;

  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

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
