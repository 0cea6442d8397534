==================================
cody-lss specification
==================================

cody-lss is the multi-frame stereo depth lifter of the driver-assist SoC. For
each pixel of the current 360 x 232 feature map it scores 112 depth bins
against the previous frame of the same camera and emits 112 8-bit
probabilities for lift-splat. One lifter serves all eight cameras, one frame
at a time. It is built in ASAP7 at 1.4 GHz as one top level, ``cody_lss``,
holding the line cache, the crossbar and the interfaces, and four copies of
one hardened partition, ``lss_part``, holding the tap lanes, the blend and
the softmax.

The port and register behaviour is given in the cody-lss interface
specification. This document gives the function, the number formats,
the pipeline, the floorplan and the clocking. The reference model follows it bit for bit.

Levels and sizes
================

=============  ============================  ===================================  =============
Level          Instances                     Macros                               Signal layers
=============  ============================  ===================================  =============
``cody_lss``   1                             16 x ``fakeram7_256x256``            M1 to M7
``lss_part``   ``u_part0`` to ``u_part3``    ``fakeregfile_64x64``,               M1 to M6
                                             ``fakeregfile_128x64``
=============  ============================  ===================================  =============

``LSS_LANES`` (L) is the number of tap lanes in a partition. It is defined
once in ``rtl/lss_defs.vh``, which both levels include, and is never
overridden at an instance. The crossbar is built for 4 x L lanes. The choice
of L is recorded in the trial synthesis run record.

Macros stand behind wrappers: ``lss_sram_256x256`` for the line cache, and
``lss_rf_64x64`` and ``lss_rf_128x64`` for the two-port register files.
Clock gates stand behind ``lss_clock_gate`` and synchronizers behind
``lss_sync``.

Function
========

Frame and pixel order
---------------------

A frame is 232 rows of 360 pixels in raster order. A pixel (x, y) arrives on
the feature stream as five beats: 32 signed 8-bit feature channels, then 112
signed 8-bit monocular logits padded to 128 bytes. Its result leaves on the
probability stream as four beats of 112 unsigned 8-bit probabilities padded
to 128 bytes. The previous frame's features of the same camera are read from
memory over the NoC, one 256-bit word (32 channels) a pixel.

The top deals pixel x of every row to partition x mod 4. Inside a partition
lane l scores bins d = l, l + L, l + 2L and so on. A sample is one (pixel,
bin) pair.

Per-frame parameters
--------------------

Each frame uses one committed register set (interface specification,
Registers). The values below use its field names.

============  =========================  ==========================================
Name          Format                     Use
============  =========================  ==========================================
A_k, B_k,     signed 32-bit, k = 0, 1,   pose coefficients, POSE0 to POSE11 in the
C_k, T_k      2                          order A_0, B_0, C_0, T_0, A_1, ... T_2
OFF           signed 8-bit               first window row relative to the current row
G_j           signed 8-bit, j = 0 to 7   group weights
PREV_BASE     32-bit byte address        previous frame, row 0 pixel 0
PREV_STRIDE   32-bit bytes               row pitch of the previous frame
============  =========================  ==========================================

Warp
----

All arithmetic below is two's complement. "wrap32" keeps the low 32 bits as
a signed value, ">>>" is an arithmetic shift (floor), and "&" is a bitwise
and.

For pixel (x, y) and bin d (0 to 111):

.. code-block:: text

   s_k  = wrap32(A_k * x + B_k * y + C_k)          k = 0, 1, 2
   p_k  = wrap32(T_k + (d + 1) * s_k)

The software scales the coefficients so that s_k is the change of p_k for one
bin (0.5 m), with p_0 and p_1 in pixels times depth and p_2 in depth, all with
16 fraction bits. Stepping a lane to its next bin adds L * s_k, which gives the
same wrap32 value.

A sample is valid when p_2 >= 32768 (0.5 depth units). For a valid sample:

.. code-block:: text

   r      = floor(2^38 / p_2)                     24-bit unsigned
   u_fix  = (p_0 * r) >>> 30                      signed, 8 fraction bits
   v_fix  = (p_1 * r) >>> 30
   u_0    = u_fix >>> 8,   f_u = u_fix & 255
   v_0    = v_fix >>> 8,   f_v = v_fix & 255

The products p_0 * r and p_1 * r are exact (56 bits).

Taps and weights
----------------

A sample has four taps, numbered t = 2j + i for i, j in {0, 1}, at column
u_0 + i and row v_0 + j of the previous frame. The bilinear weight of tap t
is

.. code-block:: text

   a_0 = 256 - f_u,  a_1 = f_u,  b_0 = 256 - f_v,  b_1 = f_v
   w_t = (a_i * b_j) >> 8                          0 to 256

A tap is inside when the sample is valid, 0 <= column <= 359,
0 <= row <= 231 and y + OFF <= row <= y + OFF + 7. A tap that is not inside
is never fetched, adds nothing to the score, and counts one in
OUTSIDE_COUNT. An invalid sample counts four.

Correlation and blend
---------------------

For a fetched tap with previous-frame features g[0..31] and current features
f[0..31] (both signed 8-bit), the group correlations and the weighted tap
value are

.. code-block:: text

   c_j  = f[4j]*g[4j] + f[4j+1]*g[4j+1] + f[4j+2]*g[4j+2] + f[4j+3]*g[4j+3]
   e_t  = G_0*c_0 + G_1*c_1 + ... + G_7*c_7        28-bit signed, exact

The sample's score combines the four taps and the bin's logit lg (signed
8-bit):

.. code-block:: text

   acc    = sum over inside taps of w_t * (e_t >>> 10)     exact
   score  = sat16((acc >>> 8) + lg * 32)

sat16 saturates to -32768 .. 32767. The score is in natural-log units with 8
fraction bits, and the logit has 3.

Softmax
-------

Scores are first converted to base two, rounding to nearest:

.. code-block:: text

   t    = (score * 23637 + 8192) >>> 14            23637 = round(log2(e) * 2^14)
   ti   = t >>> 8,   tf = t & 255
   E[f] = round(2^(f / 256) * 2^14)                 f = 0 to 255, 16384 to 32679
   term(t, M) = (E[tf] * 256) >> (M - ti)           zero when M - ti > 23

The online pass reads the pixel's scores from the score buffer in bin order,
four bins (one buffer word) at a time, after the pixel's last score is
written. For word n (bins 4n to 4n + 3) with integer parts ti_0 .. ti_3:

.. code-block:: text

   m   = max(ti_0, ti_1, ti_2, ti_3)
   M'  = m                     for n = 0, else max(M, m)
   S'  = (S >> (M' - M)) + term(t_0, M') + ... + term(t_3, M')    S = 0 for n = 0

A shift of 31 or more gives zero. After word 27, M and S are final
(2^22 <= S < 2^31). Then

.. code-block:: text

   R    = floor(255 * 2^38 / S)                    24-bit
   p_d  = min(255, (term(t_d, M) * R + 2^37) >> 38)

Reading the scores in bin order after the last one is written makes the
result independent of the order in which taps and samples complete, and so of
bank conflicts and NoC timing. The result approximates 255 x softmax of the
natural-log scores within one LSB.

Line cache
==========

The line cache holds ten rows of the previous frame in 16 macros of 256 words
of 256 bits, as eight banks of two macros. Row v of the previous frame lives
in row slot s = v mod 10. Pixel (u, v) lives in

.. code-block:: text

   bank  = 4 * v[0] + u[1:0]
   word  = (s >> 1) * 90 + (u >> 2)                below 450

Word bit 8 selects the macro (the second macro holds words 256 to 449), and
bits 7:0 address it. The four taps of a sample fall in four different banks.

The window of current row y is previous-frame rows y + OFF to y + OFF + 7.
Each slot carries a tag (frame parity and row) and a filled flag, which is set
when the row's last beat is written. The refill fetches rows in increasing
order from max(0, OFF). Row r is fetched into its slot only when every
partition has finished every current row whose window holds the slot's older
row r - 10, that is when all partitions have finished row r - 10 - OFF. The
dispatch holds the first pixel of each row until every in-image row of its
window is filled with the current frame's tag. At a row boundary nine rows are
in use, so one slot is free for the prefetch, which runs two rows ahead.

Refill
------

The refill reads row r of the previous frame at PREV_BASE + r * PREV_STRIDE
as 45 bursts of eight 256-bit beats (ARLEN 7, ARSIZE 5, INCR), with at most
four bursts outstanding. PREV_BASE and PREV_STRIDE are multiples of 256, so a
burst never crosses a 4 KB boundary. Beat c of a row is pixel (c, r). A refill
write takes one bank cycle a beat and wins the bank's arbitration. The read
channel (handshake, data and response) is registered at the north edge before
the fill pointers see a beat, because the port's budget (320 ps) leaves too
little of the cycle for their enables across the refill. A beat therefore
reaches its bank one cycle after the handshake, and NOC_ERROR is set one
cycle later than the response.

Bank access pipeline
====================

Bank access is a fixed pipeline of six edges without contention, which meets
the six-cycle limit with no spare stage.

====  ==================================================  ============================
Edge  Register                                            Place
====  ==================================================  ============================
E0    lane request register                               partition, at its port
E1    crossbar request queue, eight entries a lane        top, crossbar column
E2    the SRAM's own input register, driven straight      top, macro pins
      from the bank arbiter and word select; beside it
      one flop of macro select and the returning tag
E3    bank output register, after the two-macro select    top, bank logic column
E4    crossbar return register, after the lane select     top, crossbar column
E5    return station                                      top, beside the partition
E6    lane input register                                 partition, at its port
====  ==================================================  ============================

A lane sends a request only with a credit for its queue. It holds eight at
reset, and one returns when an entry is granted. Each lane's four oldest
entries bid, and an entry's age is its position in its queue. Each bank
grants the oldest bidder, round robin among lanes of equal age, and a lane
takes at most one grant a cycle (its oldest) because its return port carries
one tap. A bank drives its macro from its grant before the lane's choice is
known, so a refused grant becomes a read whose data is dropped at the return
select. A bank that a refill write takes grants nothing that cycle.

The refused grants cost rate. In the cycle model a lane with a backlog is the
oldest bidder at several banks at once, and the banks that it refuses are
lost, about one bank cycle in five. Three of the four pose sets then take 70
to 73 cycles a pixel where nearly every tap is inside the window, over the 66
that the plan asks of the model, while the testbench workload measures 64.05.
Letting a lane take two grants, with a two-entry spill queue at its return
register, brought every set to 66 or below in the model, but at placement it
added 30,000 cells to the top and missed setup by 1.2 ns on the return path,
so it was not kept (cycle model run record). Held taps (below) remove the
loss instead by asking the banks for fewer taps.

Each returned tap carries its request's tag, so the lane assembles samples in
any order. Lane 0 issues its even-row taps in phases 0 and 1 of a four-cycle
phase counter, which every partition starts at reset, and its odd-row taps in
phases 2 and 3. Lane 1 does the reverse. The bank number holds the row parity,
so the two lanes of a partition never request one bank in one cycle.

Rate
----

A lane issues one sample every four cycles, so the block needs 112 / L cycles
a pixel at best, 56 at L = 2. The limit is 69 cycles a pixel at L = 2 (138 at
L = 1) over two rows with a warm line cache. With held taps the cycle model
gives at most 61.00 at L = 2 and 113.87 at L = 1 over the four pose sets at
rows 0 and 1 and at rows 115 and 116 (cycle model run record, M2).

Held taps
=========

From one sample of a lane to the next the bin steps by L, and for far bins
the tap moves by less than a pixel, so a sample often needs taps that the
lane fetched for the sample before. Each lane therefore keeps two held
entries. An entry holds the value e_t >>> 10 of one fetched tap for the
pixel in work, and a later sample of the same pixel that needs the same tap
takes that value instead of asking the line cache. The held value depends
on the previous-frame word, on the current pixel's features and on the
frame's group weights G_j, never on the bin, so the result is the same bit
for bit. Holding the 18-bit value instead of the 256-bit word keeps an entry
small, and it ties the entry to its pixel.

==========  =====  =====================================================
Field       Bits   Contents
==========  =====  =====================================================
valid       1      the entry can be matched
pixel slot  1      the pixel buffer slot of the pixel that loaded it
bank        3      line cache bank of the tap
word        9      bank word of the tap
fetch tag   5      sample slot and tap index t of the fetch that fills it
filled      1      the value has arrived
value       18     e_t >>> 10 of that fetch, signed
==========  =====  =====================================================

Lookup and allocation
---------------------

A lane takes a new sample only when every tap of the sample before has been
requested or sent to the replay queue. The new sample takes its sample slot
at the edge that ends phase 3 of the four-cycle frame, which is also the
edge at which the sample before sends its last tap.

The lookup runs in the cycle in which a sample takes its sample slot, on
the entries as they stand before that edge. An inside tap of the sample is
held when a valid entry has the sample's pixel slot and the tap's bank and
word. A tap that is not inside is never looked up and never takes an entry,
and it is counted in OUTSIDE_COUNT as before. The four taps of a sample lie
in four banks, so each entry matches at most one of them.

At the same edge:

* every entry whose pixel slot differs from the sample's is cleared (valid
  low), so an entry lives only for the pixel that loaded it;
* each inside tap that is not held, taken in the order t = 0 to 3, takes the
  lowest-numbered free entry, if one is left, and the entry is loaded with
  the tap's place, the sample's pixel slot, the fetch tag (sample slot, t),
  valid high and filled low.

An entry is free when the sample does not match it and no held tap refers
to it. A held tap refers to its entry from its lookup until the edge at
which its replay leaves the queue, both while it waits to be issued and
while it waits in the queue. A tap that finds no free entry is fetched and
is not held. Fetched taps are requested exactly as before.

A new sample can load an entry that the sample before loaded for a fetched
tap whose value has not come back, for example the tap sent at the same
edge. That fetch then fills no entry and its reuse is lost, but no result
changes.

Pixel slots
-----------

Consecutive pixels of a lane must have different pixel buffer slots, also
across a row or frame boundary. The slot compare and the clearing at a
pixel's first sample keep an entry to its pixel only under this rule. The
pixel buffer therefore loads its two slots in turn, and each lane takes
pixels in load order. Both the load slot and each lane's next slot change
with every pixel and are reset by ``rst_n`` alone, which also clears the
entries.

A buffer that started again at slot 0 with each frame, or that took the
lowest free slot, would break the rule. After a frame cut short with an odd
number of pixels in a partition, the next frame's first pixel would then
meet entries of the last pixel in the same slot and take their values,
which came from another pixel's features, from the previous frame's G_j
and, with a new PREV_BASE, from another image.

Fill and replay
---------------

A held tap is issued in its own phase of the four-cycle frame, like a fetched
tap, but it sends no request and takes no credit. It goes instead into the
lane's replay queue of four entries (entry number and tag). When the queue
is full the tap waits, as a fetched tap waits for a credit, and holds the
lane's next sample back in the same way. The queue is full by its count at
the start of the cycle, so a tap waits even when the head leaves in that
cycle.

The blend takes a tap in two stages. The first registers the bilinear
weight factors and the radix-4 partial sums of e_t at the end of the cycle
in which the tap's group sums leave the correlation (cycle c). The second
registers e_t >>> 10 and the weight w_t at the end of cycle c + 1.

A fetched tap fills an entry at the edge that registers its e_t >>> 10, when
its tag equals the entry's fetch tag and the entry is not filled. The entry
takes the same e_t >>> 10 and is filled. The compare ignores valid and the
pixel slot, so an entry that was cleared at a pixel boundary while a replay
still refers to it is still filled, and that replay can complete. A filled
entry takes no later tap, even one with the same tag, because sample slots
and their tags are used again by later samples. Only fills write an entry's
value.

The head of the replay queue leaves it in a cycle in which its entry is
filled and the correlation offers no tap. A returned tap always goes first,
since the return port cannot wait. The leaving replay reads its entry's
value, the first stage registers that value beside the weight factors, and
the second stage takes it in place of e_t >>> 10. The replay then goes
through the blend as a fetched tap does, with the bilinear weight of its own
sample slot and tap index. The filled flag is seen in the cycle after the
fill, so the earliest replay of an entry leaves the queue in cycle c + 2,
two cycles after the group sums of the fetch that fills it leave the
correlation.

Same-edge rules
---------------

Where two events meet one entry at one edge, the outcome is as follows.

=======================  =====================================================
Events at one edge       Outcome for the entry
=======================  =====================================================
lookup and fill          the lookup sees the entry as not filled, and a tap
                         that matches it is held. Its replay can leave from
                         the next cycle on.
load and fill            the load wins. The entry takes its new place, pixel
                         slot and fetch tag with filled low, and only its own
                         fetch fills it. The value register may take the
                         arriving value, which is never read before that
                         fill.
clear and load           the load wins, and the entry is valid.
clear and fill           both take effect (valid low, filled high).
replay leaving and load  cannot occur. The leaving replay refers to the entry
                         until that edge, so the entry can be loaded at the
                         next edge at the earliest, after the replay has read
                         its value.
replay leaving and fill  cannot occur, since a replay leaves only a filled
                         entry.
lookup and load          the lookup does not see the load, so a sample never
                         matches an entry that it loads itself.
=======================  =====================================================

Lifetime
--------

======================================  ============================================
Event                                   Effect on the entries and the queue
======================================  ============================================
first sample of the next pixel          every entry of the old pixel slot is
                                        cleared; replays already queued still
                                        complete from their entries
row or frame boundary                   a pixel boundary as above, so no value
                                        crosses a pixel, row or frame
refill write into a held tap's row      cannot happen: a slot is refilled only
                                        after every partition has finished the
                                        rows whose window holds it, so the window
                                        of the pixel in work is never written
``rst_n``                               clears valid and filled of every entry and
                                        empties the replay queue
``ctrl_rst_n``, ``noc_rst_n``,          do not reach the partitions; the entries
``npu_w_rst_n``, ``prob_rst_n`` alone   and the queue are untouched
======================================  ============================================

An entry that is cleared while a replay still refers to it keeps its value
and takes its fill if that is still to come. It can be loaded again only
after that replay has left the queue.

``rst_n`` does not reset an entry's place, pixel slot, fetch tag or value.
After the reset a fill can therefore match the old fetch tag of an entry
that has not been loaded since, and set filled on an entry that is not
valid. No lookup matches such an entry and its next load clears filled, so
no result changes. In four-state simulation these fields stay unknown until
the entry's first load.

Ports and results
-----------------

Nothing changes at the ports of ``lss_part`` or ``cody_lss`` except the
rate. Requests on ``req_`` and returns on ``tap_`` are fewer, the bank
access of a fetched tap keeps its six edges (E0 to E6), and the crossbar is
unchanged. Probabilities, OUTSIDE_COUNT and every register read the same
values as without held taps, since the result of a pixel never depended on
the order in which its taps complete.

Partition
=========

=================  ================================================================
Unit               Job
=================  ================================================================
``lss_pixel_buf``  features, logits and coordinates of two pixels
``lss_lane``       one lane: sample sequencing, tap issue, sample slots
``lss_held``       a lane's held entries, their lookup and fill, the replay queue
``lss_warp``       projection, reciprocal, tap coordinates and weights
``lss_corr``       32 products of a tap with the current features, eight group sums
``lss_blend``      group weights, bilinear weight, accumulation, logit, saturation
``lss_softmax``    online max and sum in bin order, reciprocal, normalization
=================  ================================================================

The score buffer (``lss_rf_64x64``) holds two pixels of 16-bit scores, 28
words each, four scores a word with bin 4n + k in bits 16k + 15 to 16k. The
output buffer (``lss_rf_128x64``) holds nine pixels of 14 words, eight
probabilities a word with bin 8n + k in bits 8k + 7 to 8k. A lane starts a
pixel's samples only when its score region is free, and the softmax starts a
pixel only when the output buffer has room for it, so no stage overflows.

Resets
======

=================  ==========  ==========================================  ===============
Reset              Domain      What it clears                              Minimum length
=================  ==========  ==========================================  ===============
``rst_n``          ``clk``     the core: every queue, lane, buffer         16 ``clk``
                               pointer and frame state
``ctrl_rst_n``     ctrl_clk    the registers that software writes and      8 ``ctrl_clk``
                               the waiting commit
``noc_rst_n``      ``clk``     the read channel tracker                    2 ``clk``
``npu_w_rst_n``    ``clk``     the two through-bus stations' valid bits    2 ``clk``
``prob_rst_n``     ``clk``     the probability stream's output register    2 ``clk``
=================  ==========  ==========================================  ===============

``rst_n`` and ``ctrl_rst_n`` are asynchronous inputs. Each passes a two-flop
synchronizer in its own clock domain and then drives synchronous resets. The
partitions register the synchronized core reset once more. The minimum length
of ``rst_n`` covers the asynchronous sampling (one cycle), the synchronizer
(two), the partition's register (one), the clearing edge (one), and a margin
for ``ctrl_clk`` to see the core in reset (two ``ctrl_clk`` cycles); 16 cycles
covers all with room. The other resets are synchronous and each clears its
registers at one edge; the two-cycle minimum also clears a station or output
register whose state is random at power-up. ``noc_rst_n`` is taken into one
register at the north edge, which then drives the tracker and the refill's
pointers across the die, because its port budget (320 ps) leaves too little
of the cycle for that fan-out. Its minimum length is the port register's
sampling edge (one cycle) and the clearing edge (one cycle), so it stays at
two cycles, and the tracker is cleared one cycle later than the other
synchronous resets clear theirs.

What each reset alone does is given in the interface specification.

Clocks and modes
================

=============  ============  ==========================================================
Clock          Period        Relation
=============  ============  ==========================================================
``clk``        0.714 ns      core clock
``ctrl_clk``   1.428 ns      ``clk`` divided by two in the SoC clock controller, rising
                             edges aligned with every other ``clk`` edge; a generated
                             clock of ``clk``
=============  ============  ==========================================================

Paths between ``clk`` and ``ctrl_clk`` are timed as synchronous paths. A
level that crosses from ``clk`` to ``ctrl_clk`` is held for at least two
``clk`` cycles, and events cross as toggles.

=======  ==========================================================  ================
Mode     Clocks                                                      Case analysis
=======  ==========================================================  ================
func     ``clk`` 0.714 ns, ``ctrl_clk`` 1.428 ns                     ``scan_en`` = 0
shift    ``clk`` and ``ctrl_clk`` at 5.0 ns from the tester          ``scan_en`` = 1
=======  ==========================================================  ================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
20 ps setup and 8 ps hold uncertainty.

Partition ports
===============

Every partition port is registered on both sides, so each partition budget is
a short wire. The four copies share one constraint set. W is ``LSS_TAG_W``
(5), L is ``LSS_LANES``, and buses of a lane are packed with lane 0 in the
low bits.

=================  ===  ======  =============================================================
Port               Dir  Width   Description
=================  ===  ======  =============================================================
``clk``            in   1
``rst_n``          in   1       the top's synchronized core reset, registered again inside
``cfg_valid``      in   1       register write from the top
``cfg_addr``       in   5       0 to 11 POSE0 to POSE11, 12 WINDOW, 13 GROUP_LO, 14 GROUP_HI
``cfg_data``       in   32
``pix_valid``      in   1       one 64-bit word of a pixel
``pix_data``       in   64      word 0: x in 8:0, y in 16:9; words 1 to 4: features 8n to
                                8n + 7; words 5 to 18: logits of bins 8n to 8n + 7
``pix_last``       in   1       word 18
``pix_free``       out  1       pulse: a pixel slot is free (one credit, two at reset)
``req_valid``      out  L       tap request of a lane (E0)
``req_bank``       out  3L
``req_word``       out  9L
``req_tag``        out  W L     bits 4:2 sample slot, bits 1:0 tap index t
``req_credit``     in   L       pulse: one queue entry granted (eight credits at reset)
``tap_valid``      in   L       returned tap (E6)
``tap_data``       in   256L    previous-frame features g[0..31]
``tap_tag``        in   W L
``out_valid``      out  1       one word of a pixel's probabilities, bins 8n to 8n + 7
``out_data``       out  64
``out_last``       out  1       word 13
``out_credit``     in   1       pulse: one word of room in the top (16 credits at reset)
``sts_outside``    out  4       taps found outside in this cycle
``sts_row_done``   out  1       pulse: the last score of this partition's last pixel of a
                                row (x >= 356) is written
``scan_en``        in   1
``scan_in``        in   8
``scan_out``       out  8
=================  ===  ======  =============================================================

The top writes all fifteen ``cfg_`` words at each frame start before the
frame's first pixel. Pixels reach a partition in the order of its columns, and
it returns their probabilities in the same order. The top collects them in
pixel order, partition x mod 4 for pixel x.

Partition budgets
=================

Every data port of the partition is registered on both sides, so its budget
is the time that the top spends between its own flop and the partition pin.
The figures are taken at SS (0.63 V, 100 C) with the 5% late derate, and
apply to all four placements.

=========================================================  ========  =========
Part of the top's share                                    Input     Output
=========================================================  ========  =========
clock to QN of the top's SDFHx1, driving one buffer        59 ps
wire of up to 200 um on M5 to M7, repeated, one BUFx4      100 ps    100 ps
setup of the top's capturing SDFHx1                                  28 ps
budget (rounded up)                                        160 ps    130 ps
=========================================================  ========  =========

With the 20 ps setup uncertainty this leaves the partition 534 ps from an
input pin to its port register and 564 ps from its port register to an
output pin. The minimum delay is 0 on both sides, since the top's flop and the
partition's flop sit on one clock tree and hold is closed flat.

The scan ports are not registered at the top: ``scan_in`` and ``scan_out``
of each partition go straight to top ports on the south edge, up to 400 um
away (120 ps repeated). The top gives the tester 20% of the period at its
ports, and each partition takes 40% of the period for its scan ports
(286 ps at 0.714 ns and 2 ns in shift mode), which covers the tester's 143 ps
and the top's wire. ``scan_en`` carries the same budget in the flow, where it
is left free.

Floorplan
=========

The die is 475.20 x 334.80 um (1.42 to 1, 159,097 um2), long east to west, in
three bands. The figures are those of the floorplan scripts on the netlist of
run T11. The outline at RTL freeze was 466.56 x 334.80 um (156,203 um2), under
the goal of 157,000 um2; held taps widened each partition by 4.32 um, and the
die is 1.3% over that goal (pending list).

========  ===================================================================
Band      Contents
========  ===================================================================
North     ``u_part0`` (R0, north-west) and ``u_part1`` (MY, north-east)
Middle    north bank row (banks 0 to 3), the gap row with the through-bus and
          its stations, south bank row (banks 4 to 7); the crossbar column runs
          through the centre of all three
South     ``u_part2`` (MX, south-west) and ``u_part3`` (R180, south-east)
========  ===================================================================

The partitions are one abstract in four orientations, so each puts its
request and return pins on the long edge that faces the middle band, near the
crossbar column. The banks are numbered as the line cache maps them: the north
row holds the even previous-frame rows and the south row the odd ones.

Sizes
-----

===============================  ==================================================
Item                             Derivation
===============================  ==================================================
partition core                   8,184 um2 of cells (57,260 cells at L = 2) over
                                 0.62, plus 515 um2 of register files and their
                                 halos: 13,715 um2, drawn as 226.8 x 64.8 um
                                 (14,697 um2, 69% used after placement)
held taps                        134 registers a lane (two entries of 38 bits,
                                 a replay queue of 4 x 6 bits and its 7 bits of
                                 pointers and count, 8 bits of issue state and
                                 19 in the blend) and about 420 cells of compare,
                                 load and select logic: about 1,100 cells and
                                 160 um2 a partition at 0.143 um2 a cell
partition core with held taps    8,859 um2 of synthesized cells (58,549 cells,
                                 S3 and R9) over 0.62, plus 515 um2: 14,804
                                 um2, drawn as 231.12 x 64.8 um (14,977 um2),
                                 which the floorplan script derives from the
                                 netlist; the estimate above (8,344 um2) left
                                 out the synthesis's repair of the new paths
bank                             two 33.25 x 84 um macros facing across a 10 um
                                 logic column, 76.5 x 84 um
middle band width                the core's width, 473.0 um: four banks at the
                                 core's edges, each pair 0.072 um apart (the
                                 M4 wide-metal spacing), and a 164.6 um
                                 crossbar column
gap row                          24 um: 514 through-bus wires on M4 and M6 at 60%
                                 use beside the stations' 1,030 flops
middle band height               two bank rows, the gap row and two 5.4 um strips
                                 to the partitions: 203 um
die                              two partitions and a 10.8 um channel wide, two
                                 partitions and the middle band tall, plus a
                                 1.08 um margin
===============================  ==================================================

The channel between the partitions of a band is 10.8 um, under the limit of
12 um. Partitions route on M1 to M6 and the top on M1 to M7, so over a
partition only M7 is free for the top. The SRAMs block M1 to M4, so the top
routes M5 to M7 over them. North and south ports sit above and below the
partitions and reach the middle band on M7. The top's grid runs M7, M8 and
M9, and each partition's grid ends on M6 straps that the top's M7 straps
join. The 3% IR-drop limit is shared as 2.0% for the top and 1.0% for a
partition.

Placement regions keep the two through-bus stations in the gap row, station A a
third of the die's width from the west edge and station B a third from the east
edge, so the bus runs in three equal hops of about 155 um. The channels between
the partitions hold no rows and no cells, since a cell there could reach the
ports beyond the partitions only along the die's edge. The bank logic columns
have no region, because the buffers of the bank-to-lane wires need room beside
the bank registers. Every top net whose pins span 100 um or more is routed on
M4 to M7, and placement estimates its wire on those layers. Each partition has
one register stage (``lss_pix_station`` for ``cfg_`` and ``pix_``,
``lss_tap_station`` for ``tap_``) beside its pins, so the top's long wires end
on a register near the partition.

Scan
----

Mux-D scan uses SDFH flops (QN only, so chains invert). Each level has eight
chains, stitched by location after the first global placement. The
partitions' chains reach top ports 0 to 31 and the top's own chains 32 to 39.
The synchronizers are left out of the chains, so that no chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind
``lss_clock_gate``, with the test enable on ``scan_en``.

RTL freeze
==========

The RTL is frozen at commit ``f2fa597``, the last change to ``rtl/``, with
99.56% of lines and 99.21% of branches covered at the top and all of both at
the partition. A later change to the RTL needs a reason from a report, a
review or a failing test, and names it. Held taps (``lss_held`` and its
lines in ``lss_lane`` and ``lss_blend``) were added after the freeze for the
rate over 66 in the cycle model (cycle model run record, M2). The top's
runs then cover 99.585% of lines and 99.145% of branches, and still all of
both at the partition. The dispatcher's intake was changed later for two
failing testbench runs, ``frame_restart`` (a frame start after a whole frame
and discarded beats was lost) and ``frame_active`` (FRAME_ACTIVE fell while
a frame cut short waited for the next start).
