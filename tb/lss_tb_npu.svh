  // through-bus driver and checker
  int npu_valid_percent = 50;
  int npu_reset_percent = 0;
  int npu_reset_request = 0;
  int npu_samples = 0;
  int npu_beats_checked = 0;
  int npu_resets = 0;
  logic npu_history_valid [2] = '{default: 1'b0};
  logic [511:0] npu_history_data [2] = '{default: '0};

  always @(negedge clk) begin
    if (npu_reset_request == 0 && chance(RANDOM_NPU, npu_reset_percent)) begin
      npu_reset_request = pick(RANDOM_NPU, 2, 5);
      npu_resets++;
    end
    if (npu_reset_request > 0) begin
      npu_w_rst_n = 1'b0;
      npu_reset_request--;
    end else begin
      npu_w_rst_n = 1'b1;
    end
    npu_w_valid = chance(RANDOM_NPU, npu_valid_percent);
    npu_w_data = {junk256(RANDOM_NPU), junk256(RANDOM_NPU)};
  end

  // npu_e_valid two cycles on is npu_w_valid and npu_w_rst_n of this cycle
  always @(posedge clk) begin
    if (npu_samples >= 2) begin
      if (npu_e_valid !== npu_history_valid[1])
        fail($sformatf("npu: e_valid is %b, expected %b", npu_e_valid, npu_history_valid[1]));
      else if (npu_history_valid[1] && npu_e_data !== npu_history_data[1])
        fail("npu: e_data differs from w_data two cycles before");
      else if (npu_history_valid[1])
        npu_beats_checked++;
    end
    npu_history_valid[1] = npu_history_valid[0];
    npu_history_data[1] = npu_history_data[0];
    npu_history_valid[0] = npu_w_valid & npu_w_rst_n;
    npu_history_data[0] = npu_w_data;
    npu_samples++;
  end
