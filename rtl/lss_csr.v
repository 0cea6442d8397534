module lss_csr (
  input          ctrl_clk,
  input          ctrl_rst_n,

  input          csr_awvalid,
  output         csr_awready,
  input  [11:0]  csr_awaddr,
  input          csr_wvalid,
  output         csr_wready,
  input  [31:0]  csr_wdata,
  input  [3:0]   csr_wstrb,
  output         csr_bvalid,
  input          csr_bready,
  output [1:0]   csr_bresp,
  input          csr_arvalid,
  output         csr_arready,
  input  [11:0]  csr_araddr,
  output         csr_rvalid,
  input          csr_rready,
  output [31:0]  csr_rdata,
  output [1:0]   csr_rresp,
  output         csr_irq,

  output         commit_waiting,
  input          commit_ack,
  output [383:0] cset_pose,
  output [7:0]   cset_window,
  output [63:0]  cset_group,
  output [31:0]  cset_base,
  output [31:0]  cset_stride,

  input          core_in_reset,
  input          frame_active,
  input          noc_owed,
  input  [31:0]  outside_count,
  input  [31:0]  frame_count,

  input          ev_frame_done,
  input          ev_noc_error,
  input          ev_stream_error
);

  // word addresses
  localparam [9:0] ID_WORD         = 10'd0;
  localparam [9:0] STATUS_WORD     = 10'd2;
  localparam [9:0] COMMIT_WORD     = 10'd3;
  localparam [9:0] IRQ_STATUS_WORD = 10'd4;
  localparam [9:0] IRQ_ENABLE_WORD = 10'd5;
  localparam [9:0] OUTSIDE_WORD    = 10'd6;
  localparam [9:0] FRAME_WORD      = 10'd7;
  localparam [9:0] POSE_WORD       = 10'd16;
  localparam [9:0] WINDOW_WORD     = 10'd28;
  localparam [9:0] GROUP_LO_WORD   = 10'd29;
  localparam [9:0] GROUP_HI_WORD   = 10'd30;
  localparam [9:0] BASE_WORD       = 10'd31;
  localparam [9:0] STRIDE_WORD     = 10'd32;

  localparam [31:0] ID_VALUE     = 32'h4C535301;
  localparam [7:0]  WINDOW_RESET = 8'hFC;

  function mapped;
    input [9:0] word;
    mapped = (word <= FRAME_WORD && word != 10'd1) || (word >= POSE_WORD && word <= STRIDE_WORD);
  endfunction

  integer i;
  integer b;

  // write channel
  reg        aw_held;
  reg [9:0]  aw_word;
  reg        w_held;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg        b_valid;
  reg        b_error;

  reg        waiting;
  reg        ack_seen;

  wire aw_take = csr_awvalid & csr_awready;
  wire w_take = csr_wvalid & csr_wready;

  // a commit write is held back while the core still acknowledges the last one
  wire commit_request = aw_word == COMMIT_WORD & w_strb[0] & w_data[0];
  wire write_go = aw_held & w_held & ~(commit_request & ack_seen);
  wire commit_go = write_go & commit_request & ~waiting;
  wire overrun = write_go & commit_request & waiting;

  assign csr_awready = ctrl_rst_n & ~aw_held & ~b_valid;
  assign csr_wready = ctrl_rst_n & ~w_held & ~b_valid;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
    end
    else begin
      if (aw_take)
        aw_held <= 1'b1;
      else if (write_go)
        aw_held <= 1'b0;

      if (w_take)
        w_held <= 1'b1;
      else if (write_go)
        w_held <= 1'b0;

      if (write_go)
        b_valid <= 1'b1;
      else if (csr_bready)
        b_valid <= 1'b0;
    end
  end

  always @(posedge ctrl_clk) begin
    if (aw_take)
      aw_word <= csr_awaddr[11:2];

    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end

  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      b_error <= 1'b0;
    else if (write_go)
      b_error <= ~mapped(aw_word);
  end

  assign csr_bvalid = b_valid & ctrl_rst_n;
  assign csr_bresp = {b_error, 1'b0};

  // pending set
  reg [383:0] pose;
  reg [7:0]   window;
  reg [63:0]  group;
  reg [31:8]  base;
  reg [31:8]  stride;
  reg [4:0]   irq_enable;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      pose <= 384'd0;
      window <= WINDOW_RESET;
      group <= 64'd0;
      base <= 24'd0;
      stride <= 24'd0;
      irq_enable <= 5'd0;
    end
    else if (write_go) begin
      for (i = 0; i < 12; i = i + 1)
        for (b = 0; b < 4; b = b + 1)
          if (aw_word == POSE_WORD + i[9:0] && w_strb[b])
            pose[32*i+8*b +: 8] <= w_data[8*b +: 8];

      if (aw_word == WINDOW_WORD && w_strb[0])
        window <= w_data[7:0];

      for (b = 0; b < 4; b = b + 1) begin
        if (aw_word == GROUP_LO_WORD && w_strb[b])
          group[8*b +: 8] <= w_data[8*b +: 8];
        if (aw_word == GROUP_HI_WORD && w_strb[b])
          group[32+8*b +: 8] <= w_data[8*b +: 8];
      end

      for (b = 1; b < 4; b = b + 1) begin
        if (aw_word == BASE_WORD && w_strb[b])
          base[8*b +: 8] <= w_data[8*b +: 8];
        if (aw_word == STRIDE_WORD && w_strb[b])
          stride[8*b +: 8] <= w_data[8*b +: 8];
      end

      if (aw_word == IRQ_ENABLE_WORD && w_strb[0])
        irq_enable <= w_data[4:0];
    end
  end

  // committed set, kept through ctrl_rst_n for a frame that is taking it
  reg [383:0] committed_pose;
  reg [7:0]   committed_window;
  reg [63:0]  committed_group;
  reg [31:8]  committed_base;
  reg [31:8]  committed_stride;

  always @(posedge ctrl_clk) begin
    if (commit_go) begin
      committed_pose <= pose;
      committed_window <= window;
      committed_group <= group;
      committed_base <= base;
      committed_stride <= stride;
    end
  end

  assign cset_pose = committed_pose;
  assign cset_window = committed_window;
  assign cset_group = committed_group;
  assign cset_base = {committed_base, 8'd0};
  assign cset_stride = {committed_stride, 8'd0};

  // commit handshake
  // commit_ack is registered first, so the half-period path from clk ends at
  // one flop rather than at every register enable
  always @(posedge ctrl_clk)
    ack_seen <= commit_ack;

  wire frame_taken = waiting & ack_seen;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      waiting <= 1'b0;
    else if (commit_go)
      waiting <= 1'b1;
    else if (ack_seen)
      waiting <= 1'b0;
  end

  assign commit_waiting = waiting;

  // interrupts
  // the toggle reference follows the core through ctrl_rst_n, so the first
  // cycle after it reports only new events
  reg [4:0] irq_status;
  reg [2:0] event_seen;

  wire [2:0] event_now = {ev_stream_error, ev_noc_error, ev_frame_done};
  wire [2:0] event_new = event_now ^ event_seen;
  wire       irq_write = write_go & aw_word == IRQ_STATUS_WORD & w_strb[0];
  wire [4:0] irq_clear = irq_write ? w_data[4:0] : 5'd0;
  wire [4:0] irq_set = {event_new[2], overrun, event_new[1], event_new[0], frame_taken};

  always @(posedge ctrl_clk)
    event_seen <= event_now;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      irq_status <= 5'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  assign csr_irq = |(irq_status & irq_enable);

  // read channel
  reg        ar_held;
  reg [9:0]  ar_word;
  reg        r_valid;
  reg        r_error;
  reg [31:0] r_data;
  reg [31:0] read_value;

  wire ar_take = csr_arvalid & csr_arready;

  assign csr_arready = ctrl_rst_n & ~ar_held & ~r_valid;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
    end
    else begin
      ar_held <= ar_take;

      if (ar_held)
        r_valid <= 1'b1;
      else if (csr_rready)
        r_valid <= 1'b0;
    end
  end

  always @(*) begin
    case (ar_word)
      ID_WORD:         read_value = ID_VALUE;
      STATUS_WORD:     read_value = {28'd0, noc_owed, waiting, frame_active, core_in_reset};
      IRQ_STATUS_WORD: read_value = {27'd0, irq_status};
      IRQ_ENABLE_WORD: read_value = {27'd0, irq_enable};
      OUTSIDE_WORD:    read_value = outside_count;
      FRAME_WORD:      read_value = frame_count;
      WINDOW_WORD:     read_value = {24'd0, window};
      GROUP_LO_WORD:   read_value = group[31:0];
      GROUP_HI_WORD:   read_value = group[63:32];
      BASE_WORD:       read_value = {base, 8'd0};
      STRIDE_WORD:     read_value = {stride, 8'd0};
      default:         read_value = 32'd0;
    endcase

    for (i = 0; i < 12; i = i + 1)
      if (ar_word == POSE_WORD + i[9:0])
        read_value = pose[32*i +: 32];
  end

  // a read and a write accepted together both act at this edge, so the
  // read returns the value from before the write
  always @(posedge ctrl_clk) begin
    if (ar_take)
      ar_word <= csr_araddr[11:2];

    if (ar_held)
      r_data <= read_value;
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      r_error <= 1'b0;
    else if (ar_held)
      r_error <= ~mapped(ar_word);
  end

  assign csr_rvalid = r_valid & ctrl_rst_n;
  assign csr_rdata = r_data;
  assign csr_rresp = {r_error, 1'b0};

endmodule
