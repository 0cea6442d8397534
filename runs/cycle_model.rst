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

With held taps (the default), each lane keeps two held entries and a replay
queue of four, as the specification's Held taps section gives them. A tap of
a new sample whose place and pixel match an entry is not requested. It goes
into the replay queue in its own issue phase, needing room there instead of a
credit, and enters the blend two cycles after the entry's own fetch has
passed it, in a cycle in which no returned tap enters. The misses of a sample
take the entries that neither this sample nor a waiting replay uses, lowest
entry first.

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

The tables of this section are the crossbar alone, without held taps
(``--held 0``).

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
other parameters change little (each run with ``--held 0``):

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
fewer than the queue's depth (``--accept 2 --spill N --held 0``).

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
turn deep in the frame, stayed over 66 in the model until held taps. The
testbench workload measures the same sets on the RTL (testbench workload,
below).

The two-grant crossbar was placed again on the floorplan of run C9 (156 um
crossbar column, long nets on M4 to M7, trial run C10 on commit
``c0912b2``). Its top synthesized to 91,623 cells against 61,311, and
placed setup at SS came to WNS -55.6 ps and TNS -5.3 ns, against the 5%
target of -36 ps, where the one-grant crossbar meets setup. At that size the
top also nears the sign-off command's fit of about 110,000 cells a level on
this machine. The crossbar stays at one grant a lane, and the rate stays
open.

Held taps
=========

Far bins move the tap by less than a pixel from one sample of a lane to the
next, so many taps of a sample were fetched for the sample before. Three
ways to use that, or to keep granted banks busy, were modelled against the
one-grant crossbar:

(a) held taps, where a lane keeps the tap values of its recent fetches for
the pixel in work and does not request a tap that it holds;
(b) nomination, where a lane names one of its four oldest entries a cycle
ahead and bids with that entry alone, so no bank grants a lane that refuses
it (the nominee is the oldest entry at whose bank no other lane holds an
older one);
(c) merging, where a lane takes a tap that the other lane of its partition
fetched for the same pixel instead of requesting it (four entries a lane,
looked up by the other lane only).

Worst figure over the four sets, cycles a pixel:

===========================================  =======  =======  =======  =======
Candidate                                    L = 2    L = 2    L = 1    L = 1
                                             rows     rows     rows     rows
                                             0-1      115-116  0-1      115-116
===========================================  =======  =======  =======  =======
none (``--held 0``)                          72.71    71.18    112.50   112.84
(a) one entry, replay queue of 8             61.88    64.15    112.91   114.47
(a) two entries, replay queue of 4           60.84    61.00    113.58   113.87
(a) two entries, replay queue of 8           58.02    59.94    112.19   113.04
(a) four entries, replay queue of 8          56.64    56.85    112.40   112.50
(b) nomination (``--held 0 --nominate``)     78.29    80.04    112.40   118.54
(c) merging (``--held 4 --share merge``)     59.10    62.30    112.50   112.84
===========================================  =======  =======  =======  =======

Nomination is worse than the crossbar as specified. A lane that bids with
one entry leaves its other three idle at banks that nobody else wants, and
its nominee, chosen from the queues of the cycle before, can still lose its
bank. The lateral set at rows 0 and 1 then stalls 45,855 issue cycles for
credits, against 33,442 as specified. Merging
brings every set under 66 at L = 2, but the tap has to cross from one lane
to the other, a second 256-bit path into each lane's correlation or a shared
tap store for the pair, and L = 1 gains nothing from it. Held taps of one
entry meet 66 with only 1.85 cycles to spare. Two entries with a queue of
four are chosen: the model's default (``HELD_ENTRIES``, ``REPLAY_DEPTH``).

The chosen design, every set:

=========  ==========  ===========  ==========  ===========  ==============
Set        L = 2       L = 2        L = 1       L = 1        held, L = 2
           rows 0-1    rows 115-6   rows 0-1    rows 115-6   rows 0-1
=========  ==========  ===========  ==========  ===========  ==============
forward    57.94       61.00        112.91      113.87       38.8%
turn       57.41       60.33        112.71      113.66       42.8%
lateral    60.84       60.96        113.58      113.84       36.5%
still      57.71       56.99        112.63      112.67       47.0%
=========  ==========  ===========  ==========  ===========  ==============

The last column is the share of inside taps served by a held entry. The
lateral set at rows 0 and 1 goes from 317,960 grants to 201,874, and the
refused grants from 86,520 to 47,186. L = 1 loses up to one cycle a pixel
against the crossbar alone, because a replay waits for its entry's fetch,
and stays far under 138.

The figures of every candidate, per set:

=========================  ============  =======  =======  =======  =======
Candidate                  Rows, L       forward  turn     lateral  still
=========================  ============  =======  =======  =======  =======
none                       0-1, 2        60.83    61.22    72.71    65.40
none                       115-116, 2    71.18    70.57    70.00    64.85
none                       0-1, 1        112.11   112.09   112.50   112.11
none                       115-116, 1    112.84   112.66   112.41   112.11
(a) one entry, queue 8     0-1, 2        57.96    56.77    61.88    58.29
(a) one entry, queue 8     115-116, 2    63.32    62.68    64.15    57.27
(a) one entry, queue 8     0-1, 1        112.11   112.09   112.91   112.25
(a) one entry, queue 8     115-116, 1    113.60   114.47   112.64   112.40
(a) two entries, queue 8   0-1, 2        56.35    56.23    58.02    57.24
(a) two entries, queue 8   115-116, 2    59.70    59.94    59.43    56.29
(a) two entries, queue 8   0-1, 1        112.11   112.09   112.19   112.11
(a) two entries, queue 8   115-116, 1    113.04   112.70   112.20   112.21
(a) four entries, queue 8  0-1, 2        56.21    56.22    56.64    56.11
(a) four entries, queue 8  115-116, 2    56.85    56.55    56.37    56.11
(a) four entries, queue 8  0-1, 1        112.12   112.12   112.40   112.11
(a) four entries, queue 8  115-116, 1    112.50   112.40   112.42   112.11
(b) nomination             0-1, 2        67.00    66.94    78.29    71.48
(b) nomination             115-116, 2    80.04    77.30    78.54    71.62
(b) nomination             0-1, 1        112.38   112.20   112.33   112.40
(b) nomination             115-116, 1    118.54   116.87   113.97   112.46
(c) merging                0-1, 2        59.02    58.28    59.10    57.34
(c) merging                115-116, 2    62.30    59.46    59.33    59.36
(c) merging                0-1, 1        112.11   112.09   112.50   112.11
(c) merging                115-116, 1    112.84   112.66   112.41   112.11
=========================  ============  =======  =======  =======  =======

The model takes a held value as usable two cycles after its fetch enters the
blend, as the specification places it. Neither the testbench nor a layout
has measured the chosen design in this run.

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
difference has not been traced. The earlier workload, forward motion at
rows 1 and 2 of a three-row frame, measured 64.05, because a fifth of its
taps fall outside the window. The run takes 23 s of the bench's 59 s, over
the 40 s that the sign-off command aims at.

Run B2 repeats it on the RTL with held taps and the registered
``noc_rst_n`` (merge commit ``800e1e2``, ``build/signoff/tb_bench3``).
Every frame is then under 69, and every other run passes:

=========  ==========  ==========  ==========  ==========
Set        M2 model,   Testbench,  M2 model,   Testbench,
           rows 0-1    rows 0-1    rows 115-6  rows 115-6
=========  ==========  ==========  ==========  ==========
forward    57.94       62.05       61.00       65.40
turn       57.41       60.67       60.33       64.99
lateral    60.84       65.24       60.96       64.58
still      57.71       58.78       56.99       58.29
=========  ==========  ==========  ==========  ==========

The run prints ``FIGURE cycles_per_pixel 65.40``. The RTL is now 1.1 to
4.7 cycles a pixel above the model in every frame, so the model's margin
under 66 does not carry over to the RTL, whose worst frame is 0.6 under 66.

Commands
========

.. code-block:: text

   python3 model/cycle_model.py
   python3 model/cycle_model.py --row 115
   python3 model/cycle_model.py --held 0
   python3 model/cycle_model.py --held 1 --replays 8
   python3 model/cycle_model.py --replays 8
   python3 model/cycle_model.py --held 4 --replays 8
   python3 model/cycle_model.py --held 0 --nominate
   python3 model/cycle_model.py --held 4 --replays 8 --share merge
   python3 model/cycle_model.py --accept 1 --sets lateral --held 0

Each line was also run with ``--row 115``. The script prints a line a set and
lane count, with the taps served by held entries in the last column, and
exits with status 1 when a set is above 66 cycles a pixel at L = 2. Each run
takes about 5 s a set and lane count.
