`include "lss_defs.vh"

module cody_lss (
  input          clk,
  input          ctrl_clk,
  input          rst_n,
  input          ctrl_rst_n,

  input          feat_tvalid,
  output         feat_tready,
  input  [255:0] feat_tdata,
  input          feat_tlast,
  input          feat_tuser,

  output         prob_tvalid,
  input          prob_tready,
  output [255:0] prob_tdata,
  output         prob_tlast,
  output         prob_tuser,
  input          prob_rst_n,

  input  [511:0] npu_w_data,
  input          npu_w_valid,
  input          npu_w_rst_n,
  output [511:0] npu_e_data,
  output         npu_e_valid,

  output         noc_arvalid,
  input          noc_arready,
  output [31:0]  noc_araddr,
  output [7:0]   noc_arlen,
  output [2:0]   noc_arsize,
  output [1:0]   noc_arburst,
  input          noc_rvalid,
  output         noc_rready,
  input  [255:0] noc_rdata,
  input  [1:0]   noc_rresp,
  input          noc_rlast,
  input          noc_rst_n,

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

  input          scan_en,
  input  [39:0]  scan_in,
  output [39:0]  scan_out
);

  localparam LANES  = `LSS_PARTS * `LSS_LANES;
  localparam LANE_W = $clog2(LANES);
  localparam PL     = `LSS_LANES;

  // resets
  wire core_rst_n;
  wire ctrl_sync_rst_n;

  lss_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  lss_sync u_ctrl_rst_sync (
    .clk (ctrl_clk),
    .d   (ctrl_rst_n),
    .q   (ctrl_sync_rst_n)
  );

  // registers
  wire         commit_waiting;
  wire         commit_ack;
  wire [383:0] cset_pose;
  wire [7:0]   cset_window;
  wire [63:0]  cset_group;
  wire [31:0]  cset_base;
  wire [31:0]  cset_stride;
  wire         frame_active;
  wire         noc_owed;
  wire [31:0]  outside_count;
  wire [31:0]  frame_count;
  wire         ev_frame_done;
  wire         ev_noc_error;
  wire         ev_stream_error;
  wire         core_in_reset = !core_rst_n;

  lss_csr u_csr (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n      (ctrl_sync_rst_n),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .commit_waiting  (commit_waiting),
    .commit_ack      (commit_ack),
    .cset_pose       (cset_pose),
    .cset_window     (cset_window),
    .cset_group      (cset_group),
    .cset_base       (cset_base),
    .cset_stride     (cset_stride),
    .core_in_reset   (core_in_reset),
    .frame_active    (frame_active),
    .noc_owed        (noc_owed),
    .outside_count   (outside_count),
    .frame_count     (frame_count),
    .ev_frame_done   (ev_frame_done),
    .ev_noc_error    (ev_noc_error),
    .ev_stream_error (ev_stream_error)
  );

  // feature stream to the partitions
  wire                     frame_start;
  wire                     pixel_left;
  wire [7:0]               window_query;
  wire                     window_ready;
  wire [7:0]               window_row;
  wire                     cfg_valid;
  wire [4:0]               cfg_addr;
  wire [31:0]              cfg_data;
  wire [`LSS_PARTS-1:0]    pix_valid;
  wire [63:0]              pix_data;
  wire                     pix_last;
  wire [`LSS_PARTS-1:0]    pix_free;
  wire [4*`LSS_PARTS-1:0]  sts_outside;
  wire [`LSS_PARTS-1:0]    row_done;

  // event toggles are cleared with the registers, since a core reset of a
  // toggle would read as an event
  lss_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .event_rst_n    (ctrl_sync_rst_n),
    .feat_tvalid    (feat_tvalid),
    .feat_tready    (feat_tready),
    .feat_tdata     (feat_tdata),
    .feat_tlast     (feat_tlast),
    .feat_tuser     (feat_tuser),
    .commit_waiting (commit_waiting),
    .commit_ack     (commit_ack),
    .cset_pose      (cset_pose),
    .cset_window    (cset_window),
    .cset_group     (cset_group),
    .frame_start    (frame_start),
    .pixel_left     (pixel_left),
    .window_query   (window_query),
    .window_ready   (window_ready),
    .window_row     (window_row),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .pix_free       (pix_free),
    .sts_outside    (sts_outside),
    .frame_active   (frame_active),
    .frame_count    (frame_count),
    .outside_count  (outside_count),
    .stream_error   (ev_stream_error)
  );

  // line cache refill
  wire         fill_valid;
  wire [2:0]   fill_bank;
  wire [8:0]   fill_word;
  wire [255:0] fill_data;

  lss_refill u_refill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .event_rst_n  (ctrl_sync_rst_n),
    .noc_rst_n    (noc_rst_n),
    .frame_start  (frame_start),
    .frame_off    (cset_window),
    .frame_base   (cset_base),
    .frame_stride (cset_stride),
    .row_done     (row_done),
    .window_query (window_query),
    .window_ready (window_ready),
    .window_row   (window_row),
    .noc_arvalid  (noc_arvalid),
    .noc_arready  (noc_arready),
    .noc_araddr   (noc_araddr),
    .noc_arlen    (noc_arlen),
    .noc_arsize   (noc_arsize),
    .noc_arburst  (noc_arburst),
    .noc_rvalid   (noc_rvalid),
    .noc_rready   (noc_rready),
    .noc_rdata    (noc_rdata),
    .noc_rresp    (noc_rresp),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .noc_owed     (noc_owed),
    .noc_error    (ev_noc_error)
  );

  // probability stream
  wire [`LSS_PARTS-1:0]    out_valid;
  wire [64*`LSS_PARTS-1:0] out_data;
  wire [`LSS_PARTS-1:0]    out_credit;

  lss_collect u_collect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .event_rst_n (ctrl_sync_rst_n),
    .prob_rst_n  (prob_rst_n),
    .frame_start (frame_start),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_credit  (out_credit),
    .prob_tvalid (prob_tvalid),
    .prob_tready (prob_tready),
    .prob_tdata  (prob_tdata),
    .prob_tlast  (prob_tlast),
    .prob_tuser  (prob_tuser),
    .pixel_left  (pixel_left),
    .frame_done  (ev_frame_done)
  );

  // crossbar and banks
  wire [LANES-1:0]        req_valid;
  wire [3*LANES-1:0]      req_bank;
  wire [9*LANES-1:0]      req_word;
  wire [5*LANES-1:0]      req_tag;
  wire [LANES-1:0]        req_credit;
  wire [7:0]              acc_valid;
  wire [7:0]              acc_write;
  wire [71:0]             acc_word;
  wire [255:0]            acc_wdata;
  wire [8*LANE_W-1:0]     acc_lane;
  wire [39:0]             acc_tag;
  wire [7:0]              ret_valid;
  wire [8*LANE_W-1:0]     ret_lane;
  wire [39:0]             ret_tag;
  wire [2047:0]           ret_data;
  wire [LANES-1:0]        xbar_tap_valid;
  wire [256*LANES-1:0]    xbar_tap_data;
  wire [5*LANES-1:0]      xbar_tap_tag;

  lss_xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_word   (req_word),
    .req_tag    (req_tag),
    .req_credit (req_credit),
    .fill_valid (fill_valid),
    .fill_bank  (fill_bank),
    .fill_word  (fill_word),
    .fill_data  (fill_data),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_word   (acc_word),
    .acc_wdata  (acc_wdata),
    .acc_lane   (acc_lane),
    .acc_tag    (acc_tag),
    .ret_valid  (ret_valid),
    .ret_lane   (ret_lane),
    .ret_tag    (ret_tag),
    .ret_data   (ret_data),
    .tap_valid  (xbar_tap_valid),
    .tap_data   (xbar_tap_data),
    .tap_tag    (xbar_tap_tag)
  );

  lss_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[0]),
    .acc_write (acc_write[0]),
    .acc_word  (acc_word[8:0]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[0*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[4:0]),
    .ret_valid (ret_valid[0]),
    .ret_lane  (ret_lane[0*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[4:0]),
    .ret_data  (ret_data[255:0])
  );

  lss_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[1]),
    .acc_write (acc_write[1]),
    .acc_word  (acc_word[17:9]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[1*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[9:5]),
    .ret_valid (ret_valid[1]),
    .ret_lane  (ret_lane[1*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[9:5]),
    .ret_data  (ret_data[511:256])
  );

  lss_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[2]),
    .acc_write (acc_write[2]),
    .acc_word  (acc_word[26:18]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[2*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[14:10]),
    .ret_valid (ret_valid[2]),
    .ret_lane  (ret_lane[2*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[14:10]),
    .ret_data  (ret_data[767:512])
  );

  lss_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[3]),
    .acc_write (acc_write[3]),
    .acc_word  (acc_word[35:27]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[3*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[19:15]),
    .ret_valid (ret_valid[3]),
    .ret_lane  (ret_lane[3*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[19:15]),
    .ret_data  (ret_data[1023:768])
  );

  lss_bank u_bank4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[4]),
    .acc_write (acc_write[4]),
    .acc_word  (acc_word[44:36]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[4*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[24:20]),
    .ret_valid (ret_valid[4]),
    .ret_lane  (ret_lane[4*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[24:20]),
    .ret_data  (ret_data[1279:1024])
  );

  lss_bank u_bank5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[5]),
    .acc_write (acc_write[5]),
    .acc_word  (acc_word[53:45]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[5*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[29:25]),
    .ret_valid (ret_valid[5]),
    .ret_lane  (ret_lane[5*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[29:25]),
    .ret_data  (ret_data[1535:1280])
  );

  lss_bank u_bank6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[6]),
    .acc_write (acc_write[6]),
    .acc_word  (acc_word[62:54]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[6*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[34:30]),
    .ret_valid (ret_valid[6]),
    .ret_lane  (ret_lane[6*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[34:30]),
    .ret_data  (ret_data[1791:1536])
  );

  lss_bank u_bank7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_valid (acc_valid[7]),
    .acc_write (acc_write[7]),
    .acc_word  (acc_word[71:63]),
    .acc_wdata (acc_wdata),
    .acc_lane  (acc_lane[7*LANE_W +: LANE_W]),
    .acc_tag   (acc_tag[39:35]),
    .ret_valid (ret_valid[7]),
    .ret_lane  (ret_lane[7*LANE_W +: LANE_W]),
    .ret_tag   (ret_tag[39:35]),
    .ret_data  (ret_data[2047:1792])
  );

  // return stations and partitions
  wire [LANES-1:0]     tap_valid;
  wire [256*LANES-1:0] tap_data;
  wire [5*LANES-1:0]   tap_tag;

  lss_tap_station u_tap_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_tap_valid[0*PL +: PL]),
    .in_data   (xbar_tap_data[256*0*PL +: 256*PL]),
    .in_tag    (xbar_tap_tag[5*0*PL +: 5*PL]),
    .out_valid (tap_valid[0*PL +: PL]),
    .out_data  (tap_data[256*0*PL +: 256*PL]),
    .out_tag   (tap_tag[5*0*PL +: 5*PL])
  );

  lss_tap_station u_tap_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_tap_valid[1*PL +: PL]),
    .in_data   (xbar_tap_data[256*1*PL +: 256*PL]),
    .in_tag    (xbar_tap_tag[5*1*PL +: 5*PL]),
    .out_valid (tap_valid[1*PL +: PL]),
    .out_data  (tap_data[256*1*PL +: 256*PL]),
    .out_tag   (tap_tag[5*1*PL +: 5*PL])
  );

  lss_tap_station u_tap_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_tap_valid[2*PL +: PL]),
    .in_data   (xbar_tap_data[256*2*PL +: 256*PL]),
    .in_tag    (xbar_tap_tag[5*2*PL +: 5*PL]),
    .out_valid (tap_valid[2*PL +: PL]),
    .out_data  (tap_data[256*2*PL +: 256*PL]),
    .out_tag   (tap_tag[5*2*PL +: 5*PL])
  );

  lss_tap_station u_tap_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_tap_valid[3*PL +: PL]),
    .in_data   (xbar_tap_data[256*3*PL +: 256*PL]),
    .in_tag    (xbar_tap_tag[5*3*PL +: 5*PL]),
    .out_valid (tap_valid[3*PL +: PL]),
    .out_data  (tap_data[256*3*PL +: 256*PL]),
    .out_tag   (tap_tag[5*3*PL +: 5*PL])
  );

  // one register stage beside each partition, so the dispatch drives four
  // short stubs and no partition input sees the whole die's wire
  wire [`LSS_PARTS-1:0]    part_cfg_valid;
  wire [5*`LSS_PARTS-1:0]  part_cfg_addr;
  wire [32*`LSS_PARTS-1:0] part_cfg_data;
  wire [`LSS_PARTS-1:0]    part_pix_valid;
  wire [64*`LSS_PARTS-1:0] part_pix_data;
  wire [`LSS_PARTS-1:0]    part_pix_last;

  genvar part;
  generate
    for (part = 0; part < `LSS_PARTS; part = part + 1) begin : g_pix_station
      lss_pix_station u_pix_station (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .in_cfg_valid  (cfg_valid),
        .in_cfg_addr   (cfg_addr),
        .in_cfg_data   (cfg_data),
        .in_pix_valid  (pix_valid[part]),
        .in_pix_data   (pix_data),
        .in_pix_last   (pix_last),
        .out_cfg_valid (part_cfg_valid[part]),
        .out_cfg_addr  (part_cfg_addr[5*part +: 5]),
        .out_cfg_data  (part_cfg_data[32*part +: 32]),
        .out_pix_valid (part_pix_valid[part]),
        .out_pix_data  (part_pix_data[64*part +: 64]),
        .out_pix_last  (part_pix_last[part])
      );
    end
  endgenerate

  lss_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (part_cfg_valid[0]),
    .cfg_addr     (part_cfg_addr[5*0 +: 5]),
    .cfg_data     (part_cfg_data[32*0 +: 32]),
    .pix_valid    (part_pix_valid[0]),
    .pix_data     (part_pix_data[64*0 +: 64]),
    .pix_last     (part_pix_last[0]),
    .pix_free     (pix_free[0]),
    .req_valid    (req_valid[0*PL +: PL]),
    .req_bank     (req_bank[3*0*PL +: 3*PL]),
    .req_word     (req_word[9*0*PL +: 9*PL]),
    .req_tag      (req_tag[5*0*PL +: 5*PL]),
    .req_credit   (req_credit[0*PL +: PL]),
    .tap_valid    (tap_valid[0*PL +: PL]),
    .tap_data     (tap_data[256*0*PL +: 256*PL]),
    .tap_tag      (tap_tag[5*0*PL +: 5*PL]),
    .out_valid    (out_valid[0]),
    .out_data     (out_data[63:0]),
    .out_last     (),
    .out_credit   (out_credit[0]),
    .sts_outside  (sts_outside[3:0]),
    .sts_row_done (row_done[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  lss_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (part_cfg_valid[1]),
    .cfg_addr     (part_cfg_addr[5*1 +: 5]),
    .cfg_data     (part_cfg_data[32*1 +: 32]),
    .pix_valid    (part_pix_valid[1]),
    .pix_data     (part_pix_data[64*1 +: 64]),
    .pix_last     (part_pix_last[1]),
    .pix_free     (pix_free[1]),
    .req_valid    (req_valid[1*PL +: PL]),
    .req_bank     (req_bank[3*1*PL +: 3*PL]),
    .req_word     (req_word[9*1*PL +: 9*PL]),
    .req_tag      (req_tag[5*1*PL +: 5*PL]),
    .req_credit   (req_credit[1*PL +: PL]),
    .tap_valid    (tap_valid[1*PL +: PL]),
    .tap_data     (tap_data[256*1*PL +: 256*PL]),
    .tap_tag      (tap_tag[5*1*PL +: 5*PL]),
    .out_valid    (out_valid[1]),
    .out_data     (out_data[127:64]),
    .out_last     (),
    .out_credit   (out_credit[1]),
    .sts_outside  (sts_outside[7:4]),
    .sts_row_done (row_done[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  lss_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (part_cfg_valid[2]),
    .cfg_addr     (part_cfg_addr[5*2 +: 5]),
    .cfg_data     (part_cfg_data[32*2 +: 32]),
    .pix_valid    (part_pix_valid[2]),
    .pix_data     (part_pix_data[64*2 +: 64]),
    .pix_last     (part_pix_last[2]),
    .pix_free     (pix_free[2]),
    .req_valid    (req_valid[2*PL +: PL]),
    .req_bank     (req_bank[3*2*PL +: 3*PL]),
    .req_word     (req_word[9*2*PL +: 9*PL]),
    .req_tag      (req_tag[5*2*PL +: 5*PL]),
    .req_credit   (req_credit[2*PL +: PL]),
    .tap_valid    (tap_valid[2*PL +: PL]),
    .tap_data     (tap_data[256*2*PL +: 256*PL]),
    .tap_tag      (tap_tag[5*2*PL +: 5*PL]),
    .out_valid    (out_valid[2]),
    .out_data     (out_data[191:128]),
    .out_last     (),
    .out_credit   (out_credit[2]),
    .sts_outside  (sts_outside[11:8]),
    .sts_row_done (row_done[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  lss_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (part_cfg_valid[3]),
    .cfg_addr     (part_cfg_addr[5*3 +: 5]),
    .cfg_data     (part_cfg_data[32*3 +: 32]),
    .pix_valid    (part_pix_valid[3]),
    .pix_data     (part_pix_data[64*3 +: 64]),
    .pix_last     (part_pix_last[3]),
    .pix_free     (pix_free[3]),
    .req_valid    (req_valid[3*PL +: PL]),
    .req_bank     (req_bank[3*3*PL +: 3*PL]),
    .req_word     (req_word[9*3*PL +: 9*PL]),
    .req_tag      (req_tag[5*3*PL +: 5*PL]),
    .req_credit   (req_credit[3*PL +: PL]),
    .tap_valid    (tap_valid[3*PL +: PL]),
    .tap_data     (tap_data[256*3*PL +: 256*PL]),
    .tap_tag      (tap_tag[5*3*PL +: 5*PL]),
    .out_valid    (out_valid[3]),
    .out_data     (out_data[255:192]),
    .out_last     (),
    .out_credit   (out_credit[3]),
    .sts_outside  (sts_outside[15:12]),
    .sts_row_done (row_done[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // through-bus
  wire [511:0] bus_data;
  wire         bus_valid;

  lss_station u_station_a (
    .clk         (clk),
    .in_valid    (npu_w_valid),
    .in_clear_n  (npu_w_rst_n),
    .in_data     (npu_w_data),
    .scan_en     (scan_en),
    .out_valid   (bus_valid),
    .out_data    (bus_data)
  );

  // station b needs no clear of its own, since station a's valid already carries npu_w_rst_n
  lss_station u_station_b (
    .clk         (clk),
    .in_valid    (bus_valid),
    .in_clear_n  (1'b1),
    .in_data     (bus_data),
    .scan_en     (scan_en),
    .out_valid   (npu_e_valid),
    .out_data    (npu_e_data)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
