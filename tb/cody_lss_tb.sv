`timescale 1ns/1ps

`ifdef LSS_UNIT_RULES
`include "lss_tb_rules.svh"
`endif

module cody_lss_tb;

  localparam int WIDTH = 360;
  localparam int HEIGHT = 232;
  localparam int SLOTS = 3;
  localparam int MAX_PIXELS = 1440;
  localparam int PREV_ROWS = 16;
  localparam int PREV_WORDS = PREV_ROWS * WIDTH;
  localparam int REG_WORDS = 17;
  localparam int MAX_SETS = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_OUTSIDE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_POSE0 = 12'h040;
  localparam logic [11:0] ADDR_WINDOW = 12'h070;
  localparam logic [11:0] ADDR_GROUP_LO = 12'h074;
  localparam logic [11:0] ADDR_GROUP_HI = 12'h078;
  localparam logic [11:0] ADDR_PREV_BASE = 12'h07C;
  localparam logic [11:0] ADDR_PREV_STRIDE = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h4C535301;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_00FC;

  // STATUS and IRQ_STATUS bits
  localparam int CORE_RESET = 0;
  localparam int FRAME_ACTIVE = 1;
  localparam int COMMIT_WAITING = 2;
  localparam int NOC_OWED = 3;
  localparam int FRAME_TAKEN = 0;
  localparam int FRAME_DONE = 1;
  localparam int NOC_ERROR = 2;
  localparam int COMMIT_OVERRUN = 3;
  localparam int STREAM_ERROR = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // block ports
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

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
  logic prob_rst_n = 1'b0;

  logic [511:0] npu_w_data = '0;
  logic npu_w_valid = 1'b0;
  logic npu_w_rst_n = 1'b0;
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
  logic noc_rst_n = 1'b0;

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

  // unit rules in every instance of the RTL, compiled only with LSS_UNIT_RULES
  // the sign-off bench must not look inside the design, and its gate and mutant simulations lack these modules
  // the line cache is left out of the read rule, since its refused grants read by design
`ifdef LSS_UNIT_RULES
  bind lss_bank_arbiter lss_arbiter_rules #(.LANES(LANES), .BIDS(BIDS)) arbiter_rules (.*);
  bind lss_held lss_held_rules #(.ENTRIES(ENTRIES)) held_rules (.*);
  bind lss_part lss_score_read_rules score_read_rules (
    .clk(clk), .rst_n(rst_q), .read(u_score_buf.u_macro.ren_in), .taken(u_softmax.i_valid));
`endif

  `include "lss_tb_base.svh"
  `include "lss_tb_cases.svh"
  `include "lss_tb_csr.svh"
  `include "lss_tb_noc.svh"
  `include "lss_tb_streams.svh"
  `include "lss_tb_npu.svh"
  `include "lss_tb_steps.svh"
  `include "lss_tb_tests.svh"
  `include "lss_tb_rows.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "reset_noc": test_reset_noc();
      "reset_npu_prob": test_reset_npu_prob();
      "reset_min": test_reset_min();
      "stress": test_stress();
      "frames": test_frames();
      "outside": test_outside();
      "commit": test_commit();
      "errors": test_errors();
      "refill": test_refill();
      "frame_active": test_frame_active();
      "frame_restart": test_frame_restart();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

endmodule
