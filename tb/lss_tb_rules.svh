// unit rules
package lss_rules;

  int broken = 0;
  longint grants = 0;
  longint lookups = 0;
  longint held = 0;
  longint reads = 0;

  function automatic void report(string text);
    broken++;
    if (broken <= 10) $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (broken == 10) $display("further rule errors are counted only");
  endfunction

endpackage

// bank arbiter rules
module lss_arbiter_rules #(
  parameter LANES = 8,
  parameter BIDS  = 4
) (
  input                   clk,
  input                   rst_n,
  input [BIDS*LANES-1:0]  bid,
  input                   block,
  input [BIDS*LANES-1:0]  winner,
  input [BIDS-1:0]        oldest,
  input [LANES-1:0]       won
);

  string where = $sformatf("%m");
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  logic [LANES-1:0] first_bids;

  always_comb begin
    first_bids = '0;
    for (int p = 0; p < BIDS; p++)
      if (oldest[p]) first_bids |= bid[p*LANES +: LANES];
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      for (int p = 0; p < BIDS; p++) begin
        if ($countones(winner[p*LANES +: LANES]) > 1)
          lss_rules::report($sformatf("%s: lanes %b win position %0d in one cycle", where, winner[p*LANES +: LANES], p));
        if ((winner[p*LANES +: LANES] & ~bid[p*LANES +: LANES]) != '0)
          lss_rules::report($sformatf("%s: lanes %b win position %0d without a bid there (bids %b)", where,
                                      winner[p*LANES +: LANES] & ~bid[p*LANES +: LANES], p, bid[p*LANES +: LANES]));
      end

      if ($isunknown({won, oldest}))
        lss_rules::report($sformatf("%s: unknown grant %b at positions %b", where, won, oldest));
      if ($countones(oldest) != 1)
        lss_rules::report($sformatf("%s: oldest positions %b", where, oldest));
      if ($countones(won) > 1)
        lss_rules::report($sformatf("%s: lanes %b granted in one cycle", where, won));
      if ((won & ~first_bids) != '0)
        lss_rules::report($sformatf("%s: lanes %b granted without a bid at the oldest position (oldest %b, bids there %b)", where,
                                    won & ~first_bids, oldest, first_bids));
      if (block && won != '0)
        lss_rules::report($sformatf("%s: lanes %b granted while a refill write takes the bank", where, won));
      if (!block && first_bids != '0 && won == '0)
        lss_rules::report($sformatf("%s: no lane granted, with bids %b at the oldest position", where, first_bids));
      lss_rules::grants += $countones(won);
    end
  end

endmodule

// held tap rules
module lss_held_rules #(
  parameter ENTRIES = 2
) (
  input                          clk,
  input                          rst_n,
  input                          alloc,
  input                          alloc_pslot,
  input [3:0]                    alloc_inside,
  input [11:0]                   alloc_bank,
  input [35:0]                   alloc_word,
  input [3:0]                    alloc_held,
  input [4*$clog2(ENTRIES)-1:0]  alloc_entry,
  input [ENTRIES-1:0]            valid,
  input [ENTRIES-1:0]            pslot,
  input [2:0]                    bank [0:ENTRIES-1],
  input [8:0]                    word [0:ENTRIES-1]
);

  localparam EW = $clog2(ENTRIES);

  string where = $sformatf("%m");
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  function automatic bit hit_by(int entry, int t);
    return valid[entry] && pslot[entry] == alloc_pslot && bank[entry] == alloc_bank[3*t +: 3]
           && word[entry] == alloc_word[9*t +: 9];
  endfunction

  bit found;
  int named;

  always @(posedge clk) begin
    if (armed && rst_n && alloc) begin
      for (int t = 0; t < 4; t++) begin
        found = 1'b0;
        for (int e = 0; e < ENTRIES; e++)
          if (hit_by(e, t)) found = 1'b1;
        named = alloc_entry[EW*t +: EW];
        lss_rules::lookups += alloc_inside[t];
        lss_rules::held += alloc_held[t];

        if (alloc_held[t] !== (alloc_inside[t] && found))
          lss_rules::report($sformatf("%s: tap %0d held %b, inside %b, matched by a valid entry %b", where,
                                      t, alloc_held[t], alloc_inside[t], found));
        if (alloc_held[t] && !hit_by(named, t))
          lss_rules::report($sformatf("%s: held tap %0d names entry %0d, which %0s (valid entries %b)", where,
                                      t, named, valid[named] ? "does not match it" : "is not valid", valid));
      end
    end
  end

endmodule

// score buffer read rule
module lss_score_read_rules (
  input clk,
  input rst_n,
  input read,
  input taken
);

  string where = $sformatf("%m");
  bit armed = 1'b0;
  bit live = 1'b0;
  bit read_q = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    live <= armed && rst_n;
    read_q <= read;
  end

  always @(posedge clk) begin
    if (live && read_q !== taken)
      lss_rules::report($sformatf("%s: score buffer %0s", where, read_q ? "read, and the word is not taken" : "word taken without a read"));
    if (live) lss_rules::reads += read_q;
  end

endmodule
