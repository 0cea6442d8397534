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

  // the top's ports, inputs idle and every reset asserted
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
