===========
Cycle model
===========

The cycle model (``model/cycle_model.py``) runs the tap traffic of two rows
through a model of the lanes, the crossbar queues and arbiters, the request
credits and the refill writes, and reports cycles per pixel. The taps come
from the bit-exact warp of the reference model, so the bank pattern is the
one the RTL will see.

Model
=====

Pixels are dealt to partition x mod 4, and lane l of a partition scores bins
l, l + L and so on. A lane starts a sample at phase 0 of the shared
four-cycle phase counter, when it holds a free sample slot (eight a lane)
and the pixel has arrived. It issues at most one tap a cycle, only taps that
are inside, with even-row taps in phases 0 and 1 and odd-row taps in phases 2
and 3 for lane 0, and the reverse for lane 1. The next sample starts at the
next phase 0 after the last tap of the current one has issued, so a sample
that misses its frame costs a whole frame.

Every tap needs a request credit (eight at reset). A tap issued in cycle c
bids from cycle c + 2. A grant in cycle g returns the credit for issue in
cycle g + 2 and the tap to the lane in cycle g + 5. The four oldest entries
of each lane bid, each bank grants the bidder with the lowest queue
position, with round robin among lanes at equal position, and a lane takes
only its oldest granted entry. A bank whose grant is refused idles. A
refill beat blocks its bank for the cycle. The refill is one beat a cycle in
bursts of eight, one burst every 448 cycles (1.8% of the cycles), with beat
c of a row in bank 4 x row[0] + c mod 4.

The score is taken four cycles after the last tap returns, which frees the
sample slot. The softmax takes 32 cycles a pixel in partition order, and
the pixel slot (two a partition) is returned to the top two cycles later.
The top deals pixels in raster order, five stream cycles apart, and a pixel
reaches its partition 21 cycles after it is dealt.

The line cache is warm, so the dispatch never waits for a row. Left out are
the NoC, the probability stream (always ready), the output buffer, and the
score buffer write port (taken as never busy). OFF is chosen for each set to
put the most taps of the two rows inside the window.

The figure is the cycle in which the last pixel's softmax ends, divided by
the 720 pixels, so it includes the start-up of about 60 cycles.

Pose sets
=========

The camera has fx = fy = 180, cx = 180 and cy = 116, and bin d is at
0.5 (d + 1) m.

=========  ===============================================
Set        Motion from the previous frame
=========  ===============================================
forward    1.0 m forward
turn       1 degree yaw and 0.5 m forward
lateral    0.3 m sideways
still      none
=========  ===============================================

Results
=======

Rows 0 and 1 (the rows of the testbench workload), refill spread:

=========  ====  ======  ==========  ==========
Set        OFF   Inside  L = 2       L = 1
=========  ====  ======  ==========  ==========
forward    2     80.6%   60.83       112.11
turn       0     83.2%   61.22       112.09
lateral    -1    98.6%   **72.71**   112.50
still      -1    100%    65.40       112.11
=========  ====  ======  ==========  ==========

Rows 115 and 116, where forward motion and the turn put nearly every tap in
the window:

=========  ====  ======  ==========  ==========
Set        OFF   Inside  L = 2       L = 1
=========  ====  ======  ==========  ==========
forward    -1    100%    **71.18**   112.84
turn       -1    99.5%   **70.57**   112.66
lateral    -1    98.6%   **70.00**   112.41
still      -1    100%    64.85       112.11
=========  ====  ======  ==========  ==========

At L = 2 the block is above 66 cycles a pixel, and also above the 69 of the
specification, whenever nearly every tap is inside and the tap position
moves with the bin. The still set is just below the limit. Its taps move
only between two columns, because the floored reciprocal puts u_fix one LSB
below the column (f_u = 255) for the bins where 2^38 / p_2 is not exact.
L = 1 is about 112 in every set, well under 138.

Cause
=====

At L = 2 the eight lanes can ask for eight taps a cycle from eight banks, so
the banks must be busy about 85% of the time to reach 66. The partitions
work on different bins at any one time, their taps collide on the banks,
and the queues fill. Once a lane has a backlog, its older entries have the
lowest queue position at several banks at once, so several banks grant it
in the same cycle. The lane takes one and the others idle, although another
lane was waiting for them. In the lateral set at rows 0 and 1, 86,520 grants
are refused over 52,350 cycles, about one bank cycle in five. The backlog
then runs the lanes out of credits (33,442 stalled issue cycles), and a
stalled tap pushes its sample into the next phase frame.

The detail that decides it is that a bank whose grant is refused idles. The
other parameters change little:

======================================================  =========  =======
Lateral set, rows 0 and 1, L = 2                        cycles/px  Options
======================================================  =========  =======
as specified                                            72.71
16 credits a lane                                       72.08      ``--credits 16``
all eight entries bid                                   70.94      ``--bidders 8``
two oldest entries bid                                  73.25      ``--bidders 2``
two samples in issue at once                            71.07      ``--lookahead 2``
refill in one block of 360 beats a row                  70.01      ``--refill clustered``
no phase rule                                           70.40      ``--no-phase-rule``
age taken as cycles in the queue, not queue position    80.20      ``--age time``
refused banks offered again to lanes without a grant    61.46      ``--passes 2``
======================================================  =========  =======

Age must be the queue position. Taken as the time an entry has waited, it
favours a backlogged lane at even more banks, and every set is above 66
(68 to 82 cycles a pixel).

With the second grant pass every set is at or below 64 cycles a pixel at
L = 2 (forward 58.08, turn 58.13, lateral 61.46 and still 60.15 at rows 0
and 1, and at most 63.80 at rows 115 and 116). The second pass puts the
lanes' accept select in front of the bank's fallback select, which lengthens
the path from the queues to the SRAM input register (E1 to E2).

Two grants a lane
=================

A second grant pass lengthens the E1 to E2 hop, because the lanes' choice
then steers the banks' second selection. The crossbar drives its macros
before the lanes choose (a refused grant is a dropped read), so a lane can
instead accept its two oldest grants in one cycle, with a small spill queue
for the second tap beside its E4 register. A lane takes a second grant only
when its spill entries plus the second grants of the two cycles before are
fewer than the queue's depth (``--accept 2 --spill N``).

=========================  ==========  ==========  ==========  ==========
L = 2, cycles a pixel      forward     turn        lateral     still
=========================  ==========  ==========  ==========  ==========
one grant, rows 0 and 1    60.83       61.22       72.71       65.40
spill depth 1, rows 0-1    59.42       59.02       67.02       61.71
spill depth 2, rows 0-1    57.22       57.80       62.11       59.87
spill depth 2, rows 115-6  64.13       63.70       65.74       59.86
spill depth 3, rows 115-6  62.17       61.52       64.26       58.93
=========================  ==========  ==========  ==========  ==========

The depth-two scheme was built in the crossbar and placed at the top (top
placement run record). Every bank output bit then fed three registers in
each of eight lanes across the middle band, the top grew from 60,539 to
89,977 cells, and setup missed by 1.18 ns on the bank-to-spill path against
0.26 ns before. The crossbar went back to one grant a lane, and the script's
default is ``--accept 1``. The rate of the lateral set, and of forward and
turn deep in the frame, stays over 66 in the model. It is listed as open in
signoff/pending. The testbench workload measures the same sets on the RTL
(below).

The two-grant crossbar was placed again on the floorplan of run C9 (156 um
crossbar column, long nets on M4 to M7, trial run C10 on commit
``c0912b2``). Its top synthesized to 91,623 cells against 61,311, and
placed setup at SS came to WNS -55.6 ps and TNS -5.3 ns, against the 5%
target of -36 ps, where the one-grant crossbar meets setup. At that size the
top also nears the sign-off command's fit of about 110,000 cells a level on
this machine. The crossbar stays at one grant a lane, and the rate stays
open.

Testbench workload
==================

The testbench's workload run streams the four pose sets as eight frames of
two rows each: rows 0 and 1, and rows 115 and 116 with the OFF of the tables
above. The testbench streams only the first rows of a frame, so rows 115 and
116 run as rows 0 and 1 of a frame whose C_k are moved by 115 B_k and whose
OFF is 115 higher (114). The warp, the window, the row slots and the banks
are then those of rows 115 and 116, which the vector generator checks tap
by tap. Each frame's vectors come from the reference model
(``tests/cases/rate_*``), and every probability is checked.

The stream holds the second beat of pixel (0, 0) until the NoC model has
served the window of row 0 and the two rows after it, so the line cache is
warm. Each set is timed from that beat to the last probability beat of
pixel (359, 1), over 720 pixels, and the run fails when a set is above 69
cycles a pixel. The NoC answers after 48 to 64 cycles, the probability sink
is always ready, and the feature stream has no gaps.

Run B1 on commit ``a76cdb5``, whose RTL is that of the freeze
(``build/signoff/tb_bench1``, the bench check at four threads):

=========  ==========  ==========  ==========  ==========
Set        Model,      Testbench,  Model,      Testbench,
           rows 0-1    rows 0-1    rows 115-6  rows 115-6
=========  ==========  ==========  ==========  ==========
forward    60.83       63.50       71.18       **73.44**
turn       61.22       64.01       70.57       **71.60**
lateral    72.71       **71.45**   70.00       **72.04**
still      65.40       66.44       64.85       66.06
=========  ==========  ==========  ==========  ==========

The RTL misses the limit of 69 on four of the eight frames, and the run
prints ``FIGURE cycles_per_pixel 73.44``. The model is within 2.8 cycles
a pixel of the RTL in every frame, lower in seven of the eight, and the
difference has not been traced. The earlier workload, forward motion at rows 1 and 2 of a
three-row frame, measured 64.05, because a fifth of its taps fall outside
the window. The run takes 23 s of the bench's 59 s, over the 40 s that the
sign-off command aims at.

Commands
========

.. code-block:: text

   python3 model/cycle_model.py
   python3 model/cycle_model.py --row 115
   python3 model/cycle_model.py --accept 1 --sets lateral

The script prints a line a set and lane count, and exits with status 1 when
a set is above 66 cycles a pixel at L = 2. Each run takes about 5 s a set
and lane count.
