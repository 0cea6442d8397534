`include "lss_defs.vh"

module lss_collect (
  input                              clk,
  input                              rst_n,
  input                              event_rst_n,
  input                              prob_rst_n,

  input                              frame_start,

  input      [`LSS_PARTS-1:0]        out_valid,
  input      [64*`LSS_PARTS-1:0]     out_data,
  output reg [`LSS_PARTS-1:0]        out_credit,

  output reg                         prob_tvalid,
  input                              prob_tready,
  output reg [255:0]                 prob_tdata,
  output reg                         prob_tlast,
  output reg                         prob_tuser,

  output reg                         pixel_left,
  output reg                         frame_done
);

  localparam [8:0] COL_LAST  = 9'd359;
  localparam [7:0] ROW_LAST  = 8'd231;
  localparam [3:0] WORD_LAST = 4'd13;

  integer i;

  // port registers
  reg [`LSS_PARTS-1:0]    in_valid;
  reg [64*`LSS_PARTS-1:0] in_data;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= {`LSS_PARTS{1'b0}};
    else
      in_valid <= out_valid;
    in_data <= out_data;
  end

  // pixel position of the next word to collect
  reg [8:0] x;
  reg [7:0] y;
  reg [3:0] word;

  wire [1:0] part = x[1:0];

  // word queues, one a partition, sized by the partition's credits
  wire [`LSS_PARTS-1:0]    not_empty;
  wire [64*`LSS_PARTS-1:0] head;
  reg                      stage_full;
  wire                     pop = !stage_full && not_empty[part];

  genvar p;
  generate
    for (p = 0; p < `LSS_PARTS; p = p + 1) begin : g_queue
      localparam [1:0] PART = p;
      reg [63:0] entry [0:`LSS_OUT_CREDITS-1];
      reg [4:0]  write_ptr;
      reg [4:0]  read_ptr;

      always @(posedge clk) begin
        if (in_valid[p])
          entry[write_ptr[3:0]] <= in_data[64*p +: 64];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= 5'd0;
          read_ptr <= 5'd0;
        end else begin
          if (in_valid[p])
            write_ptr <= write_ptr + 5'd1;
          if (pop && (part == PART))
            read_ptr <= read_ptr + 5'd1;
        end
      end

      assign not_empty[p] = (write_ptr != read_ptr);
      assign head[64*p +: 64] = entry[read_ptr[3:0]];
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < `LSS_PARTS; i = i + 1) begin
      if (!rst_n)
        out_credit[i] <= 1'b0;
      else
        out_credit[i] <= pop && (part == i[1:0]);
    end
  end

  // beat assembly, four words a beat and two in the last
  reg [255:0] stage_data;
  reg         stage_first;
  reg         stage_row_end;
  reg         stage_pixel_end;
  reg         stage_frame_end;

  wire [1:0]  beat = word[3:2];
  wire        beat_end = (word[1:0] == 2'd3) || (word == WORD_LAST);
  wire        load;

  // write each word through a constant select, because the netlist form of a
  // variable select on the left reads out of range and simulates as zero
  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (pop && (word[1:0] == i[1:0]))
        stage_data[64*i +: 64] <= head[64*part +: 64];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
    end else if (pop && beat_end) begin
      stage_full <= 1'b1;
      stage_first <= (x == 9'd0) && (y == 8'd0) && (beat == 2'd0);
      stage_row_end <= (x == COL_LAST) && (beat == 2'd3);
      stage_pixel_end <= (beat == 2'd3);
      stage_frame_end <= (x == COL_LAST) && (y == ROW_LAST) && (beat == 2'd3);
    end else if (load) begin
      stage_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      x <= 9'd0;
      y <= 8'd0;
      word <= 4'd0;
    end else if (pop) begin
      if (word == WORD_LAST) begin
        word <= 4'd0;
        if (x == COL_LAST) begin
          x <= 9'd0;
          y <= y + 8'd1;
        end else begin
          x <= x + 9'd1;
        end
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  // output register, cleared by the sink's own reset alone
  reg out_pixel_end;
  reg out_frame_end;

  assign load = stage_full && rst_n && prob_rst_n && (!prob_tvalid || prob_tready);
  wire leave = prob_tvalid && (prob_tready || !prob_rst_n);

  always @(posedge clk) begin
    if (!prob_rst_n)
      prob_tvalid <= 1'b0;
    else if (load)
      prob_tvalid <= 1'b1;
    else if (prob_tready)
      prob_tvalid <= 1'b0;
  end

  // the upper half of the last beat carries bins 112 to 127, which are zero
  always @(posedge clk) begin
    if (load) begin
      prob_tdata[127:0] <= stage_data[127:0];
      prob_tdata[255:128] <= stage_pixel_end ? 128'd0 : stage_data[255:128];
    end
  end

  always @(posedge clk) begin
    if (!prob_rst_n) begin
      prob_tlast <= 1'b0;
      prob_tuser <= 1'b0;
    end else if (load) begin
      prob_tlast <= stage_row_end;
      prob_tuser <= stage_first;
    end
  end

  // a beat taken over from before a core reset counts for nothing
  always @(posedge clk) begin
    if (!rst_n) begin
      out_pixel_end <= 1'b0;
      out_frame_end <= 1'b0;
    end else if (load) begin
      out_pixel_end <= stage_pixel_end;
      out_frame_end <= stage_frame_end;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      pixel_left <= 1'b0;
    else
      pixel_left <= leave && out_pixel_end;
  end

  always @(posedge clk) begin
    if (!event_rst_n)
      frame_done <= 1'b0;
    else if (leave && out_frame_end)
      frame_done <= ~frame_done;
  end

endmodule
