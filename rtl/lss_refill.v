`include "lss_defs.vh"

module lss_refill (
  input                         clk,
  input                         rst_n,
  input                         event_rst_n,
  input                         noc_rst_n,

  input                         frame_start,
  input      [7:0]              frame_off,
  input      [31:0]             frame_base,
  input      [31:0]             frame_stride,

  input      [`LSS_PARTS-1:0]   row_done,

  input      [7:0]              window_query,
  output reg                    window_ready,
  output reg [7:0]              window_row,

  output reg                    noc_arvalid,
  input                         noc_arready,
  output     [31:0]             noc_araddr,
  output     [7:0]              noc_arlen,
  output     [2:0]              noc_arsize,
  output     [1:0]              noc_arburst,
  input                         noc_rvalid,
  output reg                    noc_rready,
  input      [255:0]            noc_rdata,
  input      [1:0]              noc_rresp,

  output reg                    fill_valid,
  output reg [2:0]              fill_bank,
  output reg [8:0]              fill_word,
  output reg [255:0]            fill_data,

  output                        noc_owed,
  output reg                    noc_error
);

  localparam [7:0] ROW_LAST   = 8'd231;
  localparam [8:0] COL_LAST   = 9'd359;
  localparam [5:0] BURST_LAST = 6'd44;
  localparam [3:0] SLOT_LAST  = 4'd9;

  integer i;

  // frame parameters
  reg         parity;
  reg         running;
  reg         seeking;
  reg [7:0]   off;
  reg [23:0]  stride;

  always @(posedge clk) begin
    if (frame_start) begin
      off <= frame_off;
      stride <= frame_stride[31:8];
    end
  end

  wire [7:0] first_row = off[7] ? 8'd0 : off;
  wire [8:0] top_row = 9'd238 + {off[7], off};
  wire [7:0] last_row = (top_row > {1'b0, ROW_LAST}) ? ROW_LAST : top_row[7:0];

  // rows finished by every partition
  reg [`LSS_PARTS-1:0] done_q;
  reg [7:0]            done_count [0:`LSS_PARTS-1];
  reg [7:0]            min_done;

  always @(posedge clk) begin
    if (!rst_n)
      done_q <= {`LSS_PARTS{1'b0}};
    else
      done_q <= row_done;
  end

  always @(posedge clk) begin
    for (i = 0; i < `LSS_PARTS; i = i + 1) begin
      if (!rst_n || frame_start)
        done_count[i] <= 8'd0;
      else if (done_q[i])
        done_count[i] <= done_count[i] + 8'd1;
    end
  end

  wire [7:0] min_low  = (done_count[0] < done_count[1]) ? done_count[0] : done_count[1];
  wire [7:0] min_high = (done_count[2] < done_count[3]) ? done_count[2] : done_count[3];

  always @(posedge clk) begin
    if (!rst_n || frame_start)
      min_done <= 8'd0;
    else
      min_done <= (min_low < min_high) ? min_low : min_high;
  end

  // row r may replace row r - 10 once every partition finished row r - 10 - OFF
  reg  [9:0] row_limit;
  wire [9:0] gate_row = {2'b00, min_done} + {{2{off[7]}}, off} + 10'd10;
  wire [9:0] end_row = {2'b00, last_row} + 10'd1;

  always @(posedge clk) begin
    row_limit <= ($signed(gate_row) < $signed(end_row)) ? gate_row : end_row;
  end

  // The NoC reset is taken into one register at the port and fanned out
  // from there, since the port's budget leaves too little of the cycle to
  // reach the tracker and the fill pointers across the die.
  reg         noc_live;

  always @(posedge clk)
    noc_live <= noc_rst_n;

  // read tracker, cleared by noc_rst_n alone
  reg  [23:0] ar_addr;
  reg  [2:0]  owed_bursts;
  reg  [2:0]  beat_count;
  reg         discard;

  // The read channel is registered at the port, because its 320 ps budget
  // leaves too little of the cycle for the fill pointers' enables.
  reg         beat;
  reg [255:0] beat_data;
  reg [1:0]   beat_resp;

  always @(posedge clk) begin
    beat <= noc_rvalid && noc_rready;
    beat_data <= noc_rdata;
    beat_resp <= noc_rresp;
  end

  wire burst_end = beat && (beat_count == 3'd7);
  wire ar_taken = noc_arvalid && noc_arready;
  wire none_owed = !noc_arvalid && (owed_bursts == 3'd0);

  // request and fill pointers
  reg  [7:0]  req_row;
  reg  [3:0]  req_slot;
  reg  [5:0]  req_burst;
  reg  [23:0] req_addr;
  reg  [7:0]  fill_row;
  reg  [3:0]  fill_slot;
  reg  [8:0]  fill_col;
  reg  [23:0] fill_addr;

  wire row_open = $signed({2'b00, req_row}) < $signed(row_limit);
  wire issue = running && !seeking && !discard && noc_rready && !noc_arvalid && !owed_bursts[2] && row_open;
  wire take = beat && noc_live && !discard;
  wire row_end = take && (fill_col == COL_LAST);
  wire fill_step = seeking ? (fill_row != first_row) : row_end;

  always @(posedge clk) begin
    noc_rready <= noc_live;
    if (!noc_live) begin
      noc_arvalid <= 1'b0;
      owed_bursts <= 3'd0;
      beat_count <= 3'd0;
    end else begin
      if (issue)
        noc_arvalid <= 1'b1;
      else if (noc_arready)
        noc_arvalid <= 1'b0;
      owed_bursts <= owed_bursts + {2'b00, ar_taken} - {2'b00, burst_end};
      if (beat)
        beat_count <= beat_count + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (issue)
      ar_addr <= req_addr + {18'd0, req_burst};
  end

  // beats owed from before a core reset or frame start are dropped
  always @(posedge clk) begin
    if (!rst_n || frame_start)
      discard <= 1'b1;
    else if (none_owed)
      discard <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      running <= 1'b0;
      seeking <= 1'b0;
    end else if (frame_start) begin
      parity <= ~parity;
      running <= 1'b1;
      seeking <= 1'b1;
    end else if (seeking && (fill_row == first_row)) begin
      seeking <= 1'b0;
    end
  end

  // the fill pointer leads; after a NoC reset the requests start again from the row being filled
  always @(posedge clk) begin
    if (frame_start) begin
      fill_row <= 8'd0;
      fill_slot <= 4'd0;
      fill_col <= 9'd0;
      fill_addr <= frame_base[31:8];
    end else begin
      if (!noc_live)
        fill_col <= 9'd0;
      else if (take)
        fill_col <= row_end ? 9'd0 : fill_col + 9'd1;
      if (fill_step) begin
        fill_row <= fill_row + 8'd1;
        fill_slot <= (fill_slot == SLOT_LAST) ? 4'd0 : fill_slot + 4'd1;
        fill_addr <= fill_addr + stride;
      end
    end
  end

  always @(posedge clk) begin
    if (seeking || !noc_live) begin
      req_row <= fill_row;
      req_slot <= fill_slot;
      req_burst <= 6'd0;
      req_addr <= fill_addr;
    end else if (issue) begin
      if (req_burst == BURST_LAST) begin
        req_row <= req_row + 8'd1;
        req_slot <= (req_slot == SLOT_LAST) ? 4'd0 : req_slot + 4'd1;
        req_burst <= 6'd0;
        req_addr <= req_addr + stride;
      end else begin
        req_burst <= req_burst + 6'd1;
      end
    end
  end

  // line cache write
  reg [8:0] slot_base;

  always @(*) begin
    case (fill_slot[3:1])
      3'd0:    slot_base = 9'd0;
      3'd1:    slot_base = 9'd90;
      3'd2:    slot_base = 9'd180;
      3'd3:    slot_base = 9'd270;
      default: slot_base = 9'd360;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= take;
  end

  always @(posedge clk) begin
    fill_bank <= {fill_row[0], fill_col[1:0]};
    fill_word <= slot_base + {2'b00, fill_col[8:2]};
    fill_data <= beat_data;
  end

  // slot table
  reg [9:0] tag_parity;
  reg [7:0] tag_row [0:9];
  reg [9:0] filled;

  always @(posedge clk) begin
    for (i = 0; i < 10; i = i + 1) begin
      if (!rst_n || frame_start)
        filled[i] <= 1'b0;
      else if (issue && (req_burst == 6'd0) && (req_slot == i[3:0]))
        filled[i] <= 1'b0;
      else if (row_end && (fill_slot == i[3:0]))
        filled[i] <= 1'b1;
      if (issue && (req_burst == 6'd0) && (req_slot == i[3:0])) begin
        tag_parity[i] <= parity;
        tag_row[i] <= req_row;
      end
    end
  end

  // window check for the dispatch, three stages, restarted at each frame
  reg  [9:0] query_top;
  reg  [7:0] query_row;
  reg        query_valid;
  reg  [9:0] hit;
  reg  [3:0] need;
  reg  [7:0] hit_row;
  reg        hit_valid;
  reg  [3:0] hit_count;
  wire [9:0] slot_hit;

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      query_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      query_valid <= 1'b1;
      hit_valid <= query_valid;
    end
  end

  always @(posedge clk) begin
    query_top <= {2'b00, window_query} + {{2{off[7]}}, off};
    query_row <= window_query;
  end

  genvar slot;
  generate
    for (slot = 0; slot < 10; slot = slot + 1) begin : g_hit
      wire [9:0] distance = {2'b00, tag_row[slot]} - query_top;
      assign slot_hit[slot] = filled[slot] && (tag_parity[slot] == parity) && (distance[9:3] == 7'd0);
    end
  endgenerate

  // rows of the window that lie in the image
  always @(posedge clk) begin
    hit <= slot_hit;
    if ($signed(query_top) < -10'sd7)
      need <= 4'd0;
    else if ($signed(query_top) < 10'sd0)
      need <= query_top[3:0] + 4'd8;
    else if ($signed(query_top) <= 10'sd224)
      need <= 4'd8;
    else if ($signed(query_top) <= 10'sd231)
      need <= 4'd8 - query_top[3:0];
    else
      need <= 4'd0;
    hit_row <= query_row;
  end

  always @(*) begin
    hit_count = 4'd0;
    for (i = 0; i < 10; i = i + 1)
      hit_count = hit_count + {3'd0, hit[i]};
  end

  always @(posedge clk) begin
    if (!rst_n || frame_start)
      window_ready <= 1'b0;
    else
      window_ready <= hit_valid && (hit_count == need);
    window_row <= hit_row;
  end

  // error events are spaced two cycles apart, so the register clock sees each toggle
  reg error_pending;
  reg error_hold;
  wire error_flip = error_pending && !error_hold;

  always @(posedge clk) begin
    if (!event_rst_n) begin
      noc_error <= 1'b0;
      error_pending <= 1'b0;
      error_hold <= 1'b0;
    end else begin
      if (error_flip)
        noc_error <= ~noc_error;
      error_hold <= error_flip;
      error_pending <= (error_pending && !error_flip) || (beat && (beat_resp != 2'b00));
    end
  end

  assign noc_araddr = {ar_addr, 8'd0};
  assign noc_arlen = 8'd7;
  assign noc_arsize = 3'd5;
  assign noc_arburst = 2'd1;
  assign noc_owed = !none_owed;

endmodule
