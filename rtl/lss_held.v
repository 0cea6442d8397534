module lss_held #(
  parameter ENTRIES = 2,
  parameter DEPTH = 4
) (
  input                        clk,
  input                        rst_n,
  input                        alloc,
  input  [2:0]                 alloc_slot,
  input                        alloc_pslot,
  input  [3:0]                 alloc_inside,
  input  [11:0]                alloc_bank,
  input  [35:0]                alloc_word,
  output reg [3:0]             alloc_held,
  output reg [4*$clog2(ENTRIES)-1:0] alloc_entry,
  input  [ENTRIES-1:0]         issue_refs,
  input                        push,
  input  [$clog2(ENTRIES)-1:0] push_entry,
  input  [4:0]                 push_tag,
  output                       room,
  output                       room_next,
  input                        fill_valid,
  input  [4:0]                 fill_tag,
  input  [17:0]                fill_value,
  input                        sum_valid,
  output                       replay_valid,
  output [4:0]                 replay_tag,
  output [17:0]                replay_value
);

  localparam EW = $clog2(ENTRIES);
  localparam PW = $clog2(DEPTH);

  genvar e;
  genvar k;
  integer t;
  integer n;

  // entries
  reg [ENTRIES-1:0] valid;
  reg [ENTRIES-1:0] pslot;
  reg [ENTRIES-1:0] filled;
  reg [2:0]         bank  [0:ENTRIES-1];
  reg [8:0]         word  [0:ENTRIES-1];
  reg [4:0]         fetch [0:ENTRIES-1];
  reg [17:0]        value [0:ENTRIES-1];

  // replay queue
  reg [EW-1:0] queue_entry [0:DEPTH-1];
  reg [4:0]    queue_tag   [0:DEPTH-1];
  reg [PW-1:0] read_ptr;
  reg [PW-1:0] write_ptr;
  reg [PW:0]   count;

  // lookup on the entries as they stand before the allocating edge
  reg [ENTRIES-1:0] matched;
  reg [ENTRIES-1:0] match_tap;

  always @(*) begin
    alloc_held = 4'd0;
    alloc_entry = {4*EW{1'b0}};
    matched = {ENTRIES{1'b0}};
    for (t = 0; t < 4; t = t + 1) begin
      for (n = 0; n < ENTRIES; n = n + 1) begin
        match_tap[n] = alloc_inside[t] && valid[n] && pslot[n] == alloc_pslot
                     && bank[n] == alloc_bank[3*t +: 3] && word[n] == alloc_word[9*t +: 9];
        if (match_tap[n])
          alloc_entry[EW*t +: EW] = n[EW-1:0];
      end
      alloc_held[t] = match_tap != {ENTRIES{1'b0}};
      matched = matched | match_tap;
    end
  end

  // a referenced entry stays until its last replay leaves the queue
  reg [ENTRIES-1:0] queued;
  reg [PW-1:0]      distance;

  always @(*) begin
    queued = {ENTRIES{1'b0}};
    for (n = 0; n < DEPTH; n = n + 1) begin
      distance = n[PW-1:0] - read_ptr;
      if (distance < count)
        queued[queue_entry[n]] = 1'b1;
    end
  end

  // misses take the free entries in tap order, lowest entry first
  wire [ENTRIES-1:0] free = ~matched & ~queued & ~issue_refs;
  reg  [ENTRIES-1:0] taken;
  reg  [ENTRIES-1:0] load;
  reg  [1:0]         load_tap [0:ENTRIES-1];
  reg                placed;

  always @(*) begin
    taken = {ENTRIES{1'b0}};
    for (n = 0; n < ENTRIES; n = n + 1)
      load_tap[n] = 2'd0;
    for (t = 0; t < 4; t = t + 1) begin
      placed = 1'b0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        if (!placed && alloc_inside[t] && !alloc_held[t] && free[n] && !taken[n]) begin
          taken[n] = 1'b1;
          load_tap[n] = t[1:0];
          placed = 1'b1;
        end
      end
    end
    load = taken & {ENTRIES{alloc}};
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire fill_hit = fill_valid && !filled[e] && fill_tag == fetch[e];

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[e] <= 1'b0;
          filled[e] <= 1'b0;
        end else if (load[e]) begin
          valid[e] <= 1'b1;
          filled[e] <= 1'b0;
        end else begin
          if (alloc && pslot[e] != alloc_pslot)
            valid[e] <= 1'b0;
          if (fill_hit)
            filled[e] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (load[e]) begin
          pslot[e] <= alloc_pslot;
          bank[e] <= alloc_bank[3*load_tap[e] +: 3];
          word[e] <= alloc_word[9*load_tap[e] +: 9];
          fetch[e] <= {alloc_slot, load_tap[e]};
        end
        if (fill_hit)
          value[e] <= fill_value;
      end
    end
  endgenerate

  // replay queue, the head enters the blend when the correlation offers no tap
  wire [EW-1:0] head_entry = queue_entry[read_ptr];
  wire          pop = count != {(PW+1){1'b0}} && filled[head_entry] && !sum_valid;
  wire [PW:0]   count_next = count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop};

  assign room = count != DEPTH;
  assign room_next = count_next != DEPTH;
  assign replay_valid = pop;
  assign replay_tag = queue_tag[read_ptr];
  assign replay_value = value[head_entry];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= {PW{1'b0}};
      write_ptr <= {PW{1'b0}};
      count <= {(PW+1){1'b0}};
    end else begin
      if (push)
        write_ptr <= write_ptr + {{(PW-1){1'b0}}, 1'b1};
      if (pop)
        read_ptr <= read_ptr + {{(PW-1){1'b0}}, 1'b1};
      count <= count_next;
    end
  end

  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_queue
      always @(posedge clk) begin
        if (push && write_ptr == k) begin
          queue_entry[k] <= push_entry;
          queue_tag[k] <= push_tag;
        end
      end
    end
  endgenerate

  // the lane pushes only with room; the check waits for a first reset
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking)
      assert (!(push && !room));
  end

endmodule
