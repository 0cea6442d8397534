`include "lss_defs.vh"

module lss_dispatch (
  input                            clk,
  input                            rst_n,
  input                            event_rst_n,

  input                            feat_tvalid,
  output reg                       feat_tready,
  input      [255:0]               feat_tdata,
  input                            feat_tlast,
  input                            feat_tuser,

  input                            commit_waiting,
  output reg                       commit_ack,
  input      [383:0]               cset_pose,
  input      [7:0]                 cset_window,
  input      [63:0]                cset_group,

  output reg                       frame_start,
  input                            pixel_left,

  output     [7:0]                 window_query,
  input                            window_ready,
  input      [7:0]                 window_row,

  output reg                       cfg_valid,
  output reg [4:0]                 cfg_addr,
  output reg [31:0]                cfg_data,
  output reg [`LSS_PARTS-1:0]      pix_valid,
  output reg [63:0]                pix_data,
  output reg                       pix_last,
  input      [`LSS_PARTS-1:0]      pix_free,
  input      [4*`LSS_PARTS-1:0]    sts_outside,

  output reg                       frame_active,
  output reg [31:0]                frame_count,
  output reg [31:0]                outside_count,
  output reg                       stream_error
);

  localparam [8:0] COL_LAST = 9'd359;
  localparam [7:0] ROW_LAST = 8'd231;
  localparam [2:0] BEAT_LAST = 3'd4;
  localparam [3:0] CFG_LAST = 4'd14;

  localparam [1:0] TAKE   = 2'd0;
  localparam [1:0] DRAIN  = 2'd1;
  localparam [1:0] COMMIT = 2'd2;

  integer i;

  // stream position
  reg        frame_open;
  reg        cut_short;
  reg [2:0]  beat;
  reg [8:0]  x;
  reg [7:0]  y;
  reg [1:0]  state;
  reg [3:0]  cfg_index;
  reg [7:0]  in_flight;

  // a pixel's first beat is looked at before it is accepted, since a frame start must wait
  reg        peek_valid;
  reg        peek_user;

  always @(posedge clk) begin
    if (!rst_n)
      peek_valid <= 1'b0;
    else
      peek_valid <= feat_tvalid && !feat_tready;
    peek_user <= feat_tuser;
  end

  // beat buffer and word emitter
  reg         buffer_full;
  reg [255:0] buffer_data;
  reg [2:0]   buffer_beat;
  reg         header_pending;
  reg [1:0]   word;
  reg [1:0]   target;
  reg [1:0]   credit [0:`LSS_PARTS-1];
  reg [`LSS_PARTS-1:0] free_q;

  wire       accept = feat_tvalid && feat_tready;
  wire       first_position = !frame_open || (beat == 3'd0);
  wire       last_beat = (beat == BEAT_LAST);
  wire       frame_end = last_beat && (x == COL_LAST) && (y == ROW_LAST);
  wire [1:0] part = x[1:0];
  wire       window_ok = (x != 9'd0) || (window_ready && (window_row == y));
  wire       header_ok = (credit[part] != 2'd0) && window_ok;
  wire       fire = buffer_full && (!header_pending || header_ok);
  wire       beat_words_done = (buffer_beat == BEAT_LAST) ? (word == 2'd1) : (word == 2'd3);
  wire       buffer_leaving = fire && !header_pending && beat_words_done;
  wire       room = !buffer_full || buffer_leaving;

  // intake and frame start
  always @(posedge clk) begin
    if (!rst_n) begin
      feat_tready <= 1'b0;
      state <= TAKE;
      frame_open <= 1'b0;
      cut_short <= 1'b0;
      beat <= 3'd0;
      commit_ack <= 1'b0;
      frame_start <= 1'b0;
      cfg_index <= 4'd0;
    end else begin
      frame_start <= 1'b0;
      case (state)
        TAKE: begin
          if (feat_tready) begin
            if (accept)
              feat_tready <= 1'b0;
          end else if (first_position) begin
            if (peek_valid && peek_user) begin
              state <= DRAIN;
              frame_open <= 1'b0;
              cut_short <= frame_open;
            end else if (peek_valid && (room || !frame_open)) begin
              feat_tready <= 1'b1;
            end
          end else if (room || !frame_open) begin
            feat_tready <= 1'b1;
          end
          if (accept && frame_open) begin
            beat <= last_beat ? 3'd0 : beat + 3'd1;
            if (frame_end)
              frame_open <= 1'b0;
          end
        end
        DRAIN: begin
          if ((in_flight == 8'd0) && commit_waiting) begin
            state <= COMMIT;
            commit_ack <= 1'b1;
            cfg_index <= 4'd0;
          end
        end
        default: begin
          if (cfg_index != 4'd15) begin
            cfg_index <= cfg_index + 4'd1;
          end else if (!commit_waiting) begin
            state <= TAKE;
            commit_ack <= 1'b0;
            frame_start <= 1'b1;
            frame_open <= 1'b1;
            cut_short <= 1'b0;
            beat <= 3'd0;
            feat_tready <= 1'b1;
          end
        end
      endcase
    end
  end

  // committed set to every partition
  reg [31:0] cfg_word;

  always @(*) begin
    case (cfg_index)
      4'd12:   cfg_word = {24'd0, cset_window};
      4'd13:   cfg_word = cset_group[31:0];
      4'd14,
      4'd15:   cfg_word = cset_group[63:32];
      default: cfg_word = cset_pose[32*cfg_index +: 32];
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= (state == COMMIT) && (cfg_index <= CFG_LAST);
    cfg_addr <= {1'b0, cfg_index};
    cfg_data <= cfg_word;
  end

  // pixel position
  always @(posedge clk) begin
    if (frame_start) begin
      x <= 9'd0;
      y <= 8'd0;
    end else if (accept && frame_open && last_beat) begin
      if (x == COL_LAST) begin
        x <= 9'd0;
        y <= y + 8'd1;
      end else begin
        x <= x + 9'd1;
      end
    end
  end

  assign window_query = y;

  // feat_tlast is only checked
  always @(posedge clk) begin
    if (!event_rst_n)
      stream_error <= 1'b0;
    else if (accept && frame_open && (feat_tlast != (last_beat && (x == COL_LAST))))
      stream_error <= ~stream_error;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (accept && frame_open) begin
      buffer_full <= 1'b1;
      header_pending <= (beat == 3'd0);
      buffer_beat <= beat;
      word <= 2'd0;
    end else if (fire) begin
      if (header_pending)
        header_pending <= 1'b0;
      else
        word <= word + 2'd1;
      if (buffer_leaving)
        buffer_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept && frame_open)
      buffer_data <= feat_tdata;
  end

  always @(posedge clk) begin
    if (fire && header_pending)
      target <= part;
  end

  // pixel words: header, four feature words, fourteen logit words
  always @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= {`LSS_PARTS{1'b0}};
    end else begin
      for (i = 0; i < `LSS_PARTS; i = i + 1)
        pix_valid[i] <= fire && ((header_pending ? part : target) == i[1:0]);
    end
    pix_data <= header_pending ? {47'd0, y, x} : buffer_data[64*word +: 64];
    pix_last <= (buffer_beat == BEAT_LAST) && (word == 2'd1);
  end

  // pixel credits, two a partition
  always @(posedge clk) begin
    if (!rst_n)
      free_q <= {`LSS_PARTS{1'b0}};
    else
      free_q <= pix_free;
  end

  always @(posedge clk) begin
    for (i = 0; i < `LSS_PARTS; i = i + 1) begin
      if (!rst_n)
        credit[i] <= `LSS_PIX_CREDITS;
      else
        credit[i] <= credit[i] + {1'b0, free_q[i]} - {1'b0, fire && header_pending && (part == i[1:0])};
    end
  end

  // pixels accepted and not yet out of the probability stream
  always @(posedge clk) begin
    if (!rst_n)
      in_flight <= 8'd0;
    else
      in_flight <= in_flight + {7'd0, accept && frame_open && (beat == 3'd0)} - {7'd0, pixel_left};
  end

  always @(posedge clk) begin
    if (!rst_n)
      frame_active <= 1'b0;
    else
      frame_active <= frame_open || cut_short || (in_flight != 8'd0);
  end

  always @(posedge clk) begin
    if (!rst_n)
      frame_count <= 32'd0;
    else if (frame_start)
      frame_count <= frame_count + 32'd1;
  end

  // taps outside, summed over the partitions then added with saturation
  reg [4*`LSS_PARTS-1:0] outside_q;
  reg [5:0]              outside_sum;
  reg [5:0]              outside_total;
  wire [32:0]            outside_next = {1'b0, outside_count} + {27'd0, outside_sum};

  always @(*) begin
    outside_total = 6'd0;
    for (i = 0; i < `LSS_PARTS; i = i + 1)
      outside_total = outside_total + {2'b00, outside_q[4*i +: 4]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      outside_q <= {4*`LSS_PARTS{1'b0}};
      outside_sum <= 6'd0;
    end else begin
      outside_q <= sts_outside;
      outside_sum <= outside_total;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || frame_start)
      outside_count <= 32'd0;
    else
      outside_count <= outside_next[32] ? 32'hFFFF_FFFF : outside_next[31:0];
  end

endmodule
