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

The floorplan scripts stay at C3. The repair added 72,853 buffers (11,275
um2) against 10,800 um2 of logic, which shows wires, not logic, as the
cause. The next run gives the dispatch, collect, refill and register slave
their own places at the ends of the crossbar column near their ports, and
moves the lane select of the return next to each lane's return station so
that a bank bit travels once to each partition's side of the column.

The early sign-off check passes on the C3 placement (CI run on commit
``d296ddc``):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  constrained  19 of 19 items passed, 225 s
   PASS  sdc          21 of 21 items passed, 227 s
   figures: timed_endpoints=82144 exceptions=6 excepted_endpoints=88 max_delays_ns=0.714

Not done: clock tree, global and detailed routing, and the 5% target at the
top (WNS no worse than -36 ps).
