================================
cody-lss interface specification
================================

This is what the SoC sees of cody-lss at its ports and registers. The
function behind them is given in the cody-lss specification.
Bytes are little-endian within a bus: byte 0 is bits 7:0.

Ports
=====

Clocks and resets
-----------------

==============  ===  ========================================================
Port            Dir  Description
==============  ===  ========================================================
``clk``         in   core clock, 1.4 GHz
``ctrl_clk``    in   register clock, ``clk`` divided by two, edges aligned
``rst_n``       in   core reset, asynchronous, active low
``ctrl_rst_n``  in   register reset and AXI4-Lite interface reset,
                     asynchronous, active low
==============  ===  ========================================================

Feature stream (AXI4-Stream slave, ``clk``, south edge)
--------------------------------------------------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``feat_tvalid``     in   1
``feat_tready``     out  1
``feat_tdata``      in   256    see beat layout
``feat_tlast``      in   1      last beat of a row (pixel x = 359)
``feat_tuser``      in   1      first beat of a frame
==================  ===  =====  ===============================================

A pixel is five beats. Beat 0 holds feature channels 0 to 31 in bytes 0 to
31 (signed). Beats 1 to 4 hold the logits: byte k of beat b is the logit of
bin 32(b - 1) + k (signed); bytes for bins 112 to 127 are ignored. Pixels
come in raster order, 360 a row and 232 rows a frame.

``feat_tuser`` is read only on a pixel's first beat, where it starts a new
frame at pixel (0, 0). ``feat_tlast`` is checked only on the beats of a
frame. When it is not set on exactly the last beat of pixel x = 359,
STREAM_ERROR is set and the beat is taken as if it were right. Beats after a
frame's last pixel and before the next ``feat_tuser`` are accepted and
discarded.

Probability stream (AXI4-Stream master, ``clk``, south edge)
-------------------------------------------------------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``prob_tvalid``     out  1
``prob_tready``     in   1
``prob_tdata``      out  256    see beat layout
``prob_tlast``      out  1      last beat of pixel x = 359
``prob_tuser``      out  1      first beat of pixel (0, 0) of a frame
``prob_rst_n``      in   1      interface reset shared with the sink,
                                synchronous to ``clk``, active low
==================  ===  =====  ===============================================

A pixel is four beats. Byte k of beat b is the probability of bin 32b + k
(unsigned); bytes for bins 112 to 127 are zero. Pixels leave in the order
they arrived.

Through-bus (``clk``, west in, east out)
-----------------------------------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``npu_w_data``      in   512
``npu_w_valid``     in   1
``npu_w_rst_n``     in   1      synchronous clear of the stations' valid bits
``npu_e_data``      out  512
``npu_e_valid``     out  1
==================  ===  =====  ===============================================

The bus passes two stations. For every cycle k,
``npu_e_valid`` in cycle k + 2 equals ``npu_w_valid`` and ``npu_w_rst_n`` in
cycle k, and when it is high ``npu_e_data`` in cycle k + 2 equals
``npu_w_data`` in cycle k. ``npu_e_data`` is undefined while ``npu_e_valid``
is low. The NPU captures the bus at the third edge, so the bus takes three
cycles edge to edge. No other reset touches the bus.

NoC read master (AXI4, ``clk``, north edge)
--------------------------------------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``noc_arvalid``     out  1
``noc_arready``     in   1
``noc_araddr``      out  32     byte address, 256-byte aligned
``noc_arlen``       out  8      always 7 (eight beats)
``noc_arsize``      out  3      always 5 (32 bytes)
``noc_arburst``     out  2      always 1 (INCR)
``noc_rvalid``      in   1
``noc_rready``      out  1
``noc_rdata``       in   256
``noc_rresp``       in   2
``noc_rlast``       in   1      not used; beats are counted
``noc_rst_n``       in   1      interface reset shared with the NoC,
                                synchronous to ``clk``, active low
==================  ===  =====  ===============================================

Reads use one ID and return in order. At most four bursts are outstanding.
``noc_rready`` follows ``noc_rst_n`` two ``clk`` edges later, as does the
clearing of ``noc_arvalid``: the reset is registered once at the port before
it reaches the tracker. A beat
with ``noc_rresp`` other than OKAY is written like any other, and sets
NOC_ERROR.

Registers (AXI4-Lite slave, ``ctrl_clk``, north edge)
------------------------------------------------------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``csr_awvalid``     in   1
``csr_awready``     out  1
``csr_awaddr``      in   12
``csr_wvalid``      in   1
``csr_wready``      out  1
``csr_wdata``       in   32
``csr_wstrb``       in   4
``csr_bvalid``      out  1
``csr_bready``      in   1
``csr_bresp``       out  2
``csr_arvalid``     in   1
``csr_arready``     out  1
``csr_araddr``      in   12
``csr_rvalid``      out  1
``csr_rready``      in   1
``csr_rdata``       out  32
``csr_rresp``       out  2
``csr_irq``         out  1      level, high while IRQ_STATUS & IRQ_ENABLE
                                is not zero
==================  ===  =====  ===============================================

The slave takes one write and one read at a time. Address bits 1:0 are
ignored. A write honours ``csr_wstrb``. Bits that the map does not name read
as zero, and writes to them are ignored. An access to an address not in the
register map gets SLVERR; a write there changes nothing and a read returns
zero. A write to a read-only register gets OKAY and changes nothing.

Scan
----

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``scan_en``         in   1      shift enable, also the clock gates' test enable
``scan_in``         in   40     chain inputs; 8p to 8p + 7 for partition p,
                                32 to 39 for the top
``scan_out``        out  40     chain outputs, in the same order
==================  ===  =====  ===============================================

Chains are stitched after synthesis. ``scan_en`` is low in functional use.

Register map
============

==========  ================  ======  ===========  ==============================
Offset      Name              Access  Reset        Description
==========  ================  ======  ===========  ==============================
0x000       ID                RO      0x4C535301
0x008       STATUS            RO                   see below
0x00C       COMMIT            WO                   bit 0: commit the pending set,
                                                   reads as zero
0x010       IRQ_STATUS        W1C     0            see below
0x014       IRQ_ENABLE        RW      0            one enable a status bit
0x018       OUTSIDE_COUNT     RO      0            taps outside since the last
                                                   frame start, saturating
0x01C       FRAME_COUNT       RO      0            frames started since ``rst_n``
0x040-06C   POSE0 to POSE11   RW      0            pending pose coefficients
0x070       WINDOW            RW      0x000000FC   bits 7:0: OFF, signed
0x074       GROUP_LO          RW      0            bytes 0 to 3: G_0 to G_3
0x078       GROUP_HI          RW      0            bytes 0 to 3: G_4 to G_7
0x07C       PREV_BASE         RW      0            bits 7:0 read as zero
0x080       PREV_STRIDE       RW      0            bits 7:0 read as zero
==========  ================  ======  ===========  ==============================

STATUS: bit 0 CORE_RESET (the core is in ``rst_n``), bit 1 FRAME_ACTIVE (a
frame has started, and its pixel (359, 231) or another pixel that it accepted
has not yet left; a frame that a new ``feat_tuser`` cuts short stays active
until the next frame starts), bit 2
COMMIT_WAITING, bit 3 NOC_OWED (an AR waits for ``noc_arready`` or read beats
are owed).

IRQ_STATUS bits, each set by its event and cleared by writing 1:

===  ================  ======================================================
Bit  Name              Event
===  ================  ======================================================
0    FRAME_TAKEN       a frame took the waiting commit; the next may be written
1    FRAME_DONE        the last beat of pixel (359, 231) left the block
2    NOC_ERROR         a read beat came back with an error response
3    COMMIT_OVERRUN    COMMIT was written while a commit was waiting
4    STREAM_ERROR      ``feat_tlast`` did not match the row position
===  ================  ======================================================

OUTSIDE_COUNT and FRAME_COUNT are cleared by ``rst_n``, and OUTSIDE_COUNT
again when a frame starts.

Commits and frames
==================

Software writes the pending registers and then COMMIT. A commit belongs to
exactly one frame:

* A COMMIT write when no commit is waiting copies the pending set into the
  committed set and sets COMMIT_WAITING. A COMMIT write while one is waiting
  changes nothing and sets COMMIT_OVERRUN. A COMMIT write with bit 0 clear,
  or without byte 0 strobed, changes nothing.
* A frame's first beat (``feat_tuser`` high) is held with ``feat_tready`` low
  until every pixel of the previous frame has left on the probability stream
  and a commit is waiting. The frame then takes the commit, which clears
  COMMIT_WAITING and sets FRAME_TAKEN, sends the set to all four partitions,
  and only then accepts the beat.
* Pending registers can be written at any time, also during a frame and
  between a COMMIT and the frame that takes it. The committed set does not
  change until the next accepted COMMIT, and a running frame never sees a
  write.

Concurrent events
=================

====================================================  =================================================
Case                                                  Outcome
====================================================  =================================================
two lanes request one bank in one cycle               both are served; the order is free and the result
                                                      does not depend on it
refill write and lane read on one bank in one cycle   the write goes first; the read waits
refill write to a word that a lane reads              cannot happen: a slot is refilled only after
                                                      every row that reads it is finished
register write during a frame                         goes to the pending set only
COMMIT during a frame                                 waits for the next frame's first beat
COMMIT while one waits                                ignored, COMMIT_OVERRUN
AXI4-Lite write and read to one register in one       the read returns the value from before the write
cycle
feature beat while ``rst_n`` is low                   refused (``feat_tready`` low)
feature beat after ``rst_n`` alone                    discarded until a beat with ``feat_tuser``,
                                                      which starts a frame as above
probability beat offered when ``rst_n`` falls         held, with its data, until the sink accepts it
                                                      or ``prob_rst_n`` clears it
AXI4-Lite request while ``ctrl_rst_n`` is low         refused (ready low, no response)
AR waiting for ``noc_arready`` when ``rst_n`` falls   kept until accepted
====================================================  =================================================

Resets alone
============

``rst_n`` alone aborts the frame. Every queue, lane and buffer is emptied and
the partitions' register copies are cleared, so the next frame needs a new
commit. The feature stream is refused while it is low and afterwards
discards beats until one with ``feat_tuser``. A probability beat already
offered stays offered, with its data, until accepted. The read master keeps
an AR that waits for ``noc_arready`` and accepts and discards every beat
still owed; it issues no new AR until none is owed. ``rst_n`` clears
FRAME_ACTIVE. The other registers, apart from the two counts under Register
map, and the through-bus are not touched. STATUS.CORE_RESET reads 1 while the
core is in reset. A commit whose FRAME_TAKEN is set has been taken, also when
``rst_n`` fell at the port up to five ``clk`` cycles before. If ``rst_n``
falls earlier, the commit stays waiting and the next frame takes it.

``ctrl_rst_n`` alone returns IRQ_STATUS, IRQ_ENABLE and the pending
registers to their reset values and clears a waiting commit. OUTSIDE_COUNT
and FRAME_COUNT are core state and keep their values. ``ctrl_rst_n`` never
disturbs a running frame, which works from its own copy. The AXI4-Lite port
is refused while it is low.

``noc_rst_n`` alone clears the read channel tracker: the held AR and the count
of owed beats. Every row that was requested and not yet filled is marked not
requested and is read again from its first beat once the reset ends. The
frame then goes on.

``npu_w_rst_n`` alone clears the stations' valid bits as given under
Through-bus. Nothing else sees it.

``prob_rst_n`` alone clears the probability output register, and with it an
offered beat. No other beat is dropped. The rest of that beat's pixel is
offered as usual, so the sink sees the pixel short.
