=============
Top placement
=============

``cody_lss`` was placed on the three-band floorplan with the partition's
placed abstract in four orientations, 16 SRAMs in eight banks around the
crossbar column, and the through-bus stations in the gap row. Each run took
three to five minutes at four threads.

C1, one grant a lane
====================

WNS -255 ps, TNS -52.4 ns. The worst paths were the scan ports, then
``pix_data`` from one register in the dispatch to all four partitions:

.. code-block:: text

   scan_in[7] -> u_part0                          -255.1
   u_dispatch.pix_data[38] -> u_part1             -220.8

The scan ports were then held to the shift cycle in the flow's constraints
(a bounded maximum delay with its reason), and the dispatch's broadcast was
the next fix.

C2, two grants a lane
=====================

The crossbar's second grant with a two-entry spill queue per lane (cycle
model record) was placed next. Every bank output bit then fed three registers
in each of eight lanes, the top grew from 60,539 to 89,977 cells, and the
return path from the banks to the spill queues missed by more than a cycle:

.. code-block:: text

   u_bank0.ret_data[139] -> u_xbar.g_return[1].u_spill.tail_data[139]   -1176.2

The path is 38 buffers in a row. The crossbar went back to one grant a lane.

C3, register stations beside the partitions
===========================================

``lss_pix_station`` now registers ``cfg_`` and ``pix_`` beside each
partition, so the dispatch drives four stubs. WNS -589 ps, TNS -235.6 ns. The
worst paths are now the crossbar's return, from the bank output register
(E3) to the lane's return register (E4):

.. code-block:: text

   u_bank3.ret_data[150] -> u_xbar.tap_data[1174]   -589.1
   u_bank3.ret_tag[1]    -> u_xbar.tap_tag[1]       -516.4

The path holds 33 buffers before two gates of the lane select. Each bank bit
goes to eight lanes' return registers, and the placer spreads those towards
the four partitions, so the net spans the die.

C4 and C5, the crossbar in its column
=====================================

A placement region for the crossbar's registers in the 75 um column (C4) kept
its gates outside the column, since synthesis leaves gates unnamed and a
region keeps other cells out, and made the return path far worse (-3.3 ns).
Adding the gates in front of every crossbar register to the region (C5)
brought the crossbar's own paths back to about -0.59 ns (return) and -0.26 ns
(queues), but pushed the collect, refill and dispatch out of the middle and
gave WNS -943 ps and TNS -969 ns:

============================  ===========  ==========
Endpoints (C5)                Failing      Worst (ps)
============================  ===========  ==========
``u_collect``                 1,214        -942.5
``u_bank5``                   390          -845.4
``u_refill``                  212          -736.0
``u_dispatch``                371          -606.1
``u_xbar`` return registers   1,737        -586.6
============================  ===========  ==========

The repair added 72,853 buffers (11,275 um2) against 10,800 um2 of logic in
C3, which shows wires, not logic, as the cause.

C6 to C8, a wider column and wires on the upper layers
======================================================

The placer's failing-path report on C3 put the return path at 1,198 um of
wire for 435 um between its registers (a detour of 2.75) and at 939 ps a
millimetre against 329 for the best buffering. A density map showed the 75
um column and the gap row full at the placement density, and the side strips
outside the outer banks nearly empty, so the crossbar, the collect and the
stations spilled along the gap row.

C6 moved the outer banks to the core's edges, which gives the column all of
the free width (156.2 um). WNS went to -221 ps. The worst path still ran
from a bank register to a lane register through 17 buffers: the bank's logic
column was a region, the placer keeps other cells out of a region, and so
the buffers next to the bank register stood outside the bank, in the strips
above and below the macros.

C7 added the layout hook that gives every net spanning 60 um or more the
layers M4 to M7 (6,852 nets). Placement then estimates those wires on the
upper layers, which have a third to a half of the resistance of the average
signal layer, and the router is held to the same layers. On C6's placement,
that alone took the worst path from -221 to -97 ps. C8 also dropped the bank
regions, and met setup:

==========  ==========  ==========  =======================================
Run         WNS (ps)    TNS (ns)    Change
==========  ==========  ==========  =======================================
C3          -589        -235.6      75 um column, bank regions
C6          -221        -40.1       156 um column
C7          -176        -16.9       and long nets on M4 to M7
C8          0           0           and no bank regions
==========  ==========  ==========  =======================================

Two endpoint groups of C8 have less than 40 ps of slack: the feature
stream's valid into the dispatch's pixel buffer (34 ps, 234 um from the port)
and the refill's row address adder (39 ps, 476 ps of logic).

.. code-block:: text

   u_dispatch <- feat_tvalid   worst=34.2  logic=103.2 buf=194.9 wire=35.5  dist=234.33
   u_refill <- u_refill        worst=39.0  logic=475.8 buf=69.1  wire=36.2  dist=3.41

C9, global routing
==================

A global route of C8's placement (ideal clocks, no repair after it)
overflowed on 131 gcell edges, 112 of them on M6, all in the 1.08 um strip
below the south partitions and above the north ones, next to the channels.
The placer had put port registers of the streams into the channels between
the partitions, and their wires to the ports could leave the channel only
along the die's edge, since over a partition the top has M7 alone. The
channels now hold no rows. The global route then showed the through-bus as
the worst path (-151 ps), from station A at a quarter of the die's width to
station B at three quarters. The stations now stand at a third and two
thirds, so the bus has three hops of about 155 um. C9 is C8 with both
changes:

==========  ==========  ==========  ========  ========================
Run         WNS (ps)    TNS (ns)    Overflow  Parasitics
==========  ==========  ==========  ========  ========================
C8          -151        -17.1       131       global route
C9          0           0           n/a       placement estimate
C9          -25.5       -0.29       0         global route
==========  ==========  ==========  ========  ========================

The worst paths at C9's global route are crossbar returns, a cfg register of
a pixel station and a request queue entry, each under 26 ps short:

.. code-block:: text

   u_xbar.tap_data[257]$_DFF_P_/D                          658.4  683.8  -25.5 (VIOLATED)
   g_pix_station[3].u_pix_station.out_cfg_data[0]$_DFF_P_/D 671.6  691.1  -19.5 (VIOLATED)
   u_xbar.g_lane[4].u_queue.word[0][4]$_DFFE_PP_/D          670.5  681.1  -10.6 (VIOLATED)


The early sign-off check passes on the C3 placement (CI run on commit
``d296ddc``):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  constrained  19 of 19 items passed, 225 s
   PASS  sdc          21 of 21 items passed, 227 s
   figures: timed_endpoints=82144 exceptions=6 excepted_endpoints=88 max_delays_ns=0.714

Not done: clock tree, global and detailed routing.
