  // AXI4-Lite master
  int csr_ready_percent = 100;
  int csr_skew_percent = 0;
  bit csr_write_busy = 1'b0;
  bit csr_read_busy = 1'b0;
  int csr_reads_checked = 0;
  int csr_writes_done = 0;
  longint unsigned csr_ar_cycle = 0;
  longint unsigned csr_aw_cycle = 0;
  longint unsigned csr_w_cycle = 0;

  // inputs change at the falling clk edge that follows a ctrl_clk rising edge
  task automatic ctrl_drive_point();
    do @(negedge clk); while (ctrl_clk !== 1'b1);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int aw_delay;
    int w_delay;
    bit aw_taken;
    bit w_taken;
    int guard;

    while (csr_write_busy) @(negedge clk);
    csr_write_busy = 1'b1;
    aw_delay = chance(RANDOM_CSR, csr_skew_percent) ? pick(RANDOM_CSR, 1, 3) : 0;
    w_delay = chance(RANDOM_CSR, csr_skew_percent) ? pick(RANDOM_CSR, 1, 3) : 0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    response = 2'bxx;
    done = 1'b0;

    ctrl_drive_point();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    for (guard = 0; guard < 4000; guard++) begin
      csr_awvalid = !aw_taken && aw_delay == 0;
      csr_wvalid = !w_taken && w_delay == 0;
      csr_bready = chance(RANDOM_CSR, csr_ready_percent);
      @(posedge ctrl_clk);
      // the interface reset drops a write that was partly taken; one not yet taken stays offered
      if (ctrl_rst_n !== 1'b1) begin
        if (aw_taken || w_taken) break;
      end else begin
        if (csr_awvalid && csr_awready === 1'b1) begin
          aw_taken = 1'b1;
          csr_aw_cycle = cycle;
        end
        if (csr_wvalid && csr_wready === 1'b1) begin
          w_taken = 1'b1;
          csr_w_cycle = cycle;
        end
        if (csr_bready && csr_bvalid === 1'b1) begin
          response = csr_bresp;
          done = 1'b1;
          break;
        end
      end
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      @(negedge clk);
    end
    if (guard >= 4000) fail($sformatf("csr: write to 0x%03h got no response in 4000 ctrl_clk cycles", address));

    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_awaddr = 12'(draw(RANDOM_CSR));
    csr_wdata = draw(RANDOM_CSR);
    if (done) csr_writes_done++;
    csr_write_busy = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    bit ar_taken;
    int guard;

    while (csr_read_busy) @(negedge clk);
    csr_read_busy = 1'b1;
    ar_taken = 1'b0;
    data = 'x;
    response = 2'bxx;
    done = 1'b0;

    ctrl_drive_point();
    csr_araddr = address;
    for (guard = 0; guard < 4000; guard++) begin
      csr_arvalid = !ar_taken;
      csr_rready = chance(RANDOM_CSR, csr_ready_percent);
      @(posedge ctrl_clk);
      if (ctrl_rst_n !== 1'b1) begin
        if (ar_taken) break;
      end else begin
        if (csr_arvalid && csr_arready === 1'b1) begin
          ar_taken = 1'b1;
          csr_ar_cycle = cycle;
        end
        if (csr_rready && csr_rvalid === 1'b1) begin
          data = csr_rdata;
          response = csr_rresp;
          done = 1'b1;
          break;
        end
      end
      @(negedge clk);
    end
    if (guard >= 4000) fail($sformatf("csr: read of 0x%03h got no response in 4000 ctrl_clk cycles", address));

    @(negedge clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    csr_araddr = 12'(draw(RANDOM_CSR));
    csr_read_busy = 1'b0;
  endtask

  function automatic longint unsigned csr_write_cycle();
    return csr_aw_cycle > csr_w_cycle ? csr_aw_cycle : csr_w_cycle;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit done;
    csr_write(address, data, strobe, response, done);
    if (done && response !== expected)
      fail($sformatf("csr: write to 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit done;
    csr_read(address, data, response, done);
    if (done && response !== expected)
      fail($sformatf("csr: read of 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    csr_reads_checked++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("csr: %s reads 0x%08h (mask 0x%08h), expected 0x%08h", what, value, mask, expected & mask));
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  // protocol of the slave side
  int ctrl_reset_edges = 0;
  bit ctrl_reset_seen = 1'b0;
  int csr_aw_open = 0;
  int csr_w_open = 0;
  int csr_ar_open = 0;
  logic csr_last_bvalid = 1'b0;
  logic csr_last_bready = 1'b0;
  logic [1:0] csr_last_bresp = '0;
  logic csr_last_rvalid = 1'b0;
  logic csr_last_rready = 1'b0;
  logic [31:0] csr_last_rdata = '0;
  logic [1:0] csr_last_rresp = '0;

  always @(posedge ctrl_clk) begin
    if (ctrl_rst_n !== 1'b1) begin
      // two synchronizer stages and the clearing edge go by before the port must refuse
      if (ctrl_reset_edges >= 3) begin
        ctrl_reset_seen = 1'b1;
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
          fail("csr: a ready is high while ctrl_rst_n is low");
        if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
          fail("csr: a response is offered while ctrl_rst_n is low");
      end
      ctrl_reset_edges++;
      csr_aw_open = 0;
      csr_w_open = 0;
      csr_ar_open = 0;
    end else begin
      if (ctrl_reset_seen) begin
        if (ctrl_reset_edges == 0) begin
          if ($isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq}))
            fail("csr: a ready, valid or csr_irq is unknown");
          if (csr_last_bvalid && !csr_last_bready && (csr_bvalid !== 1'b1 || csr_bresp !== csr_last_bresp))
            fail("csr: bvalid or bresp changed before bready");
          if (csr_last_rvalid && !csr_last_rready &&
              (csr_rvalid !== 1'b1 || csr_rdata !== csr_last_rdata || csr_rresp !== csr_last_rresp))
            fail("csr: rvalid, rdata or rresp changed before rready");
        end
        if (csr_awvalid && csr_awready === 1'b1) csr_aw_open++;
        if (csr_wvalid && csr_wready === 1'b1) csr_w_open++;
        if (csr_arvalid && csr_arready === 1'b1) csr_ar_open++;
        if (csr_bvalid === 1'b1 && csr_bready) begin
          if (csr_aw_open == 0 || csr_w_open == 0) fail("csr: a write response with no write taken");
          csr_aw_open--;
          csr_w_open--;
        end
        if (csr_rvalid === 1'b1 && csr_rready) begin
          if (csr_ar_open == 0) fail("csr: a read response with no read taken");
          csr_ar_open--;
        end
        if (csr_aw_open > 1 || csr_w_open > 1 || csr_ar_open > 1)
          fail("csr: a second request was taken before the first was answered");
      end
      ctrl_reset_edges = 0;
    end
    csr_last_bvalid = csr_bvalid === 1'b1;
    csr_last_bready = csr_bready;
    csr_last_bresp = csr_bresp;
    csr_last_rvalid = csr_rvalid === 1'b1;
    csr_last_rready = csr_rready;
    csr_last_rdata = csr_rdata;
    csr_last_rresp = csr_rresp;
  end
