=========
Top route
=========

``cody_lss`` was taken from its placement through the clock tree, global and
detailed routing, fill and extraction to a GDS, with the partition's views
from its routed layout. The stage scripts are those of the partition. T1
and T2 were trials on copies of the build; T3 is the committed flow.

T1, the first route
===================

T1 started from the placement of run C9 with the partition's 0.25 global
route adjustment. The clock tree came out with a latency of 264 to 476 ps at
SS, the partitions' clock pins about 200 ps ahead of the top's registers to
allow for the partitions' own trees. The global route overflowed on 4,237
edges after its repairs, and at an adjustment of 0.10 on 32, but detailed
routing then stopped after eight rounds with 75,083 violations:

.. code-block:: text

   Lef58EolKeepOut 32680, Lef58SpacingEndOfLine 13383, Short 11402, Cut Spacing 11209
   M4 23113, M5 14066, M6 13094, M2 8539
   [WARNING DRT-9910] 75083 violations are left after 8 rounds; this layout does not close.

Most stood in the crossbar column between x = 200 and 240 um, where the
placement packed the lane select's AND-OR cells at the placement density.
The same trial showed two faults of the clock stage. A line-cache macro was
hung on the gated clock of a pixel station's cfg register, since the leaf
nearest to it sat behind a clock gate; leaves behind a clock gate or an odd
number of inverters are now left out. And with that rule the macros of the
outer banks hung on a net near the root, 277 ps ahead of the crossbar's
queue registers, which took the request path to the macros (queue register
to macro address, E1 to E2) to -222 ps at global route; memories now hang,
each through its own BUFx12f, on the nearest leaf net.

T2, room for the router
=======================

A global route at the 0.25 adjustment of C9's placement overflowed on 1,869
edges, most of them horizontal over the inner south bank macros, where only
M6 runs east to west. T2 placed with routability-driven global placement,
one site of padding beside every cell, and the layer rule of the long nets
only from 100 um (5,234 nets in place of 6,852), and routed globally at a
0.15 adjustment:

==========  ====================  ===================  =================
Run         Global route          Detailed route       Setup at GR (SS)
==========  ====================  ===================  =================
T1          32 edges (0.10)       75,083 violations    -127 ps
T2          162 tracks (0.15)     42 violations        -222 ps
==========  ====================  ===================  =================

T2's detailed route converged (157,794, 81,436, 28,857, 536, 152 and 42
violations over its rounds, 8.4 minutes at eight threads). Its worst paths
at global route were the request paths to the outer banks' macros, with the
macros clocked 277 ps early.

T3, the committed flow
======================

T3 is T2's settings with the memories hung on the nearest leaf net, routed
by ``make gds`` at four threads on commit ``bca70df`` (the final stage and
the GDS merge as of ``a0bc2bb``). The clock tree has a latency of 269 to
517 ps at SS, again with the partitions' pins ahead of the registers, and no
register clock pin over 55 ps of slew. The global route at 0.15 left 2,659
edges over the adjusted capacity, all with free tracks, and detailed
routing ended after nine rounds with 2,938 violations (Lef58EolKeepOut
1,153, Short 653, Lef58SpacingEndOfLine 455, Cut Spacing 371), nearly all
between x = 80 and 160 um and y = 160 and 240 um, over the west end of the
gap row and the macros of bank 1. Extraction refuses a layout with shorts
(RCX-0577, 876 faults), so the final stage wrote the layout and GDS without
a SPEF, and its slack is that of global-route estimates:

==================  ==========  ==========  ===========  ===========
Stage (T3)          Setup (SS)  TNS (ns)    Hold (SS)    Hold (FF)
==================  ==========  ==========  ===========  ===========
clock tree          -118.0      -9.4        +17.3        +3.1
global route        -178.5      -45.6       -8.4         -17.3
final, GR estimate  -169.1      -36.9       +11.4        -2.4
==================  ==========  ==========  ===========  ===========

The worst setup paths run from the crossbar's queue registers through the
arbiter and the word select to the address pins of the outer banks' macros
(E1 to E2), and from the refill's data register to the macros' write data.
The routed netlist (151,448 cells without fill) is proved equal to the RTL,
and the scan shift simulation passes on all 40 chains of it.

T4 to T8, the clock stage and the top's grid
============================================

T3's worst setup paths ended at the bank macros, whose clock arrived
270 ps ahead of the refill's and the queues' registers: the clock stage
had hung each memory on the nearest leaf net, and the nearest leaf was
often one that fed a partition's clock pin, which the tree runs early on
purpose for the partition's own tree. A hardened block's clock pin is now
no leaf for a memory; the memories arrive 40 to 60 ps after the registers
around them. Three more causes were read from the reports of T3 and the
trials:

- ``ctrl_clk``'s tree (1,120 registers) ended about 200 ps before
  ``clk``'s (15,582); paths between the two clocks, the register block's
  outputs among them, took some 3,000 hold buffers. Buffers at its root
  now bring its mean register arrival to ``clk``'s (flow/balance.tcl).
- The repairs buffered 19,386 nets into or over the partitions and memories
  for sharper edges against crosstalk, which no limit asks for; the top
  turns these cures off (``NOISE_CURES=0``, a hook in tools/).
- The M8 and M9 straps, 1.6 um wide, stood 0.4 um apart where the kit
  asks 1.0 um beside wide metal (the 42 router violations of T4), and the
  static drop of T4 was nearly even over the die (15 to 23 mV at the top's
  cells): the thin top metal carried the bumps' current. The straps now
  keep 1.0 um and run at a 5.4 um pitch.

The global route's estimate put the clock arrivals much later and wider
apart than extraction of the routed tree finds them (``clk`` registers
580 to 710 ps at SS on the global routes' estimate, 492 to 528 ps
extracted, 528 to 555 ps on the placement's estimate; ``ctrl_clk`` 539 ps
extracted). Hold repaired on that estimate took 14,506 buffers in T4, and
some of them later cost setup (T4's worst path, from the register block to
the dispatcher, holds 20 hold buffers). T5 and T6 left hold to a new stage
on the extracted layout (7_eco), but their detailed routes stopped at 9,467
and 16,343 violations, so the global-route stage keeps its hold repair.

The ECO stage (7_eco) repairs setup, hold and limits on the extracted route
in rounds that are routed and extracted again (tools' ``routed_repair``);
a round that brings violations or loses a met check is undone.

=====  =========================================  ===========  =========  =======  ============================
Run    Change                                     GR setup     Overflow   DRC      After routing
=====  =========================================  ===========  =========  =======  ============================
T4a    memory leaves, ctrl_clk balance, no cures  -35.3        105        n/a      trial on R5's views, to GR
T4     the same on R6's views, ``c6273bc``        -48.8        102        42       sign-off -77.0 ps, 360 ends;
                                                                                   hold -7.4 ps FF; IR 3.32%
T5     no hold repair at global route             -42.0        78         9,467    extracted -48.0 ps,
                                                                                   TNS -0.55 ns, hold -14.3
T6     T5 with the new M8/M9 straps               n/a          121        16,343   stopped
T7     new straps, hold repair at GR, 0.65        -25.5        157        12,200   stopped
T8     T7 at a placement density of 0.60          -20.2        43         4        flow -3.1 ps after 7_eco,
                                                                                   hold +5.1 ps FF
=====  =========================================  ===========  =========  =======  ============================

Global-route setup is at SS on the global routes' estimate after the
stage's repairs, in ps. T4's figures after routing are the sign-off
command's (``--only slack,electrical``, ``--only ir`` and ``--only drc``
runs on T4's layout): setup -77.0 ps (4.315 ns over 360 endpoints), hold
-7.4 ps at FF on 5 endpoints, electrical pass, static drop 3.32% VDD and
2.35% VSS, the kit's DRC deck pass. T7's detailed route gave up with the
count falling too slowly (98,717 to 37,670 in 16 passes), its violations
between x = 180 and 240 um and y = 80 and 180 um, where 16,282 cells stood
on 60 x 80 um, 3,447 of them repair buffers and 2,928 hold buffers; at a
density of 0.60 (T8) the global route overflowed on 43 edges and the
detailed route closed but for four spacing faults on M4 between bank
macros that the floorplan places 18 nm apart (banks 0 and 1, 2 and 3, 4
and 5, 6 and 7). A trial at a route adjustment of 0.25 also closed to the
same four and was stopped. T8's ECO stage took setup at SS from -17.3 to
-3.1 ps (TNS -12.1 ps) and hold at FF from -6.1 to +5.1 ps in two rounds;
T8 has 110,050 cells without fill (T3: 151,448), about 17,400 of them hold
buffers.

T8 was built by ``make`` on commit ``f6df5c6`` with the density of the
following commit, in a worktree, and its build copied into the project's
build folder, where ``make`` then found every stage up to date.

Whole sign-off run of T8
========================

``signoff run signoff/cody_lss.toml -j 4`` on T8 (``build/signoff/cody_lss.full``,
89 minutes at four threads, beside the project's own checks):

.. code-block:: text

   PASS  structure, crossings, equiv, rtl, bench, coverage, mutants, power, placement, grid
   PASS  lvs          7 of 7 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1568 s
   PASS  electrical   13 of 13 items passed, 1573 s
   PASS  parasitics   3 of 3 items passed, 1575 s
   OPEN  slack        35 of 36 items passed, 1578 s
           fail setup/func/SS: -0.004365 ns (at least 0), noc_rst_n to u_refill.fill_addr[10]$_DFFE_PP_/D;
                48 of 40193 endpoints miss, by 0.08356 ns in all
   FAIL  ir           0 of 2 items passed, 4500 s
           fail drop/VDD: 4.3589 % (at most 2), 30.5 mV at u_part1 (352.08, 300.597)
           fail drop/VSS: 4.6589 % (at most 2), 32.6 mV at u_part3 (352.08, 34.587)
   FAIL  routing      6 of 7 items passed, 5145 s
           fail pending/*: nothing fails under the pending row cody_lss:routing: remove the row
   PASS  drc          3 of 3 items passed, 5333 s
   PASS  levels       1 of 1 items passed
   OPEN  record       runs/signoff.csv has no row for cody_lss
   SIGNOFF FAIL cody_lss (not signed off): 26 passed; failed: routing, ir; open: slack, record
   figures: synth_cells=61240 power_mw=428.39 setup_slack_ns=-0.004365 hold_slack_ns=0.001708

Hold passes at every corner (+1.7 ps at FF), and the gate-level simulation,
LVS, DRC, structure, crossings and levels checks that T3 missed pass. The
routing check failed only on its pending row: the sign-off trace counts
none of the four macro spacing faults that the router reports, and the row
has left the list; the faults themselves stand as a weakness of the
floorplan (the next run leaves a site between neighbouring banks). Setup
misses by 4.4 ps on 48 endpoints behind the NoC reset input, whose port
budget leaves 394 ps. The static drop rose to 4.36% and 4.66%, now worst
inside two partitions, where T4 (older straps) had 3.32% and 2.35% in the
crossbar column; the cause was not analysed in this session. Flat timing
over both levels on the flow's extraction (own check): setup +2.4 ps and
hold +11.3 ps at SS, hold +2.9 ps at FF.

Supply pins, bank spacing and the NoC inputs (T9 to T10)
========================================================

The cause of T8's drop was read from the sign-off command's grid analysis
of the partition, whose note says that it feeds a level "over its 12 pin
shapes on M6". The abstract wrote each of the partition's M6 straps as one
pin shape 227 um long, so the top's analysis put each strap's whole current
into one point at its middle, and the drop gathered inside u_part1 and
u_part3. The partition's LEF now has its supply strips cut into abutting
pieces at the M5 strap pitch (``scripts/segment_supply_pins.py``, 528
pieces a rail); the metal is unchanged. The four spacing faults between
abutting bank macros are gone: the banks stand the M4 wide-metal spacing
apart (0.072 um, read from the technology by query). The NoC reset is taken
into one register at the north edge, and then, after T9b, the whole read
channel as well (below).

T9 (commit ``51fb83b``, partition R7) routed clean, but the sign-off
command's slack check (``--only slack,electrical``) failed setup:

.. code-block:: text

   fail setup/func/SS: -0.074819 ns, u_csr.waiting$_DFFE_PP_/QN to u_dispatch.state[0]$_DFFE_PP_/D;
        94 of 40195 endpoints miss, by 1.906 ns in all
   figures: setup_slack_ns=-0.074819 hold_slack_ns=0.007733

The path holds eleven hold buffers (220 ps). The balance chain puts
``ctrl_clk``'s registers at 550 ps at SS, and the dispatcher's register is
clocked at 458 ps, so on the extracted layout the path needs no padding.
The padding came from the hold repair at global route, whose estimate
places ``clk``'s wire-dominated tree about 100 ps later than extraction
does while ``ctrl_clk``'s chain of buffers barely moves. T9b leaves hold
between the two clocks out of that repair (``flow/groute.tcl``) and mends
it on the extracted layout in the ECO stage. That stage has had a hold
margin of its own since T9 (10 ps, against 5 ps before), for the difference
between the flow's extraction and sign-off's: T9's flow ended hold at
+10.1 ps at FF and sign-off read +7.7 ps.

T9b then held 7,922 hold buffers from global route against 11,707, and the
flow's worst path moved to the NoC's read valid input: ``noc_rvalid`` to
the fill address enables, -8.3 ps at SS on the flow's extraction (TNS
-128.8 ps), the same class as T8's reset. The read channel (handshake,
data and response) is now registered at the port before the fill
pointers, which costs 259 registers and one cycle from a beat to its bank.

T10 is the top on the held-tap partition (R8), built by ``make`` at eight
threads on commit ``3943791``. The partition grew to 231.12 um, and with it the die to
475.20 x 334.80 um (159,097 um2) against the goal of 157,000 at RTL freeze.

=====  ==============================================  =========  ========  =====  ==================================
Run    Change                                          GR hold    Overflow  DRC    After routing
                                                       buffers
=====  ==============================================  =========  ========  =====  ==================================
T9     cut pins, bank gap, reset register, ECO 10 ps   11,707     44        0      sign-off -74.8 ps setup (94 ends),
                                                                                   hold +7.7 ps
T9b    no hold between clocks at global route          7,922      123       0      flow -8.3 ps setup, hold +10.1 ps
T10    read channel registered, held-tap partition     6,275      30        0      flow +1.2 ps setup, hold +10.0 ps
=====  ==============================================  =========  ========  =====  ==================================

Cells without fill: T9 111,103, T9b 107,334, T10 105,842: 44,681 logic cells, 16,962 flops, 1,154 clock tree cells, 19,377 repair buffers, 14,114 hold buffers (6,275 of them from global route, 129 from the ECO stage, the rest from the clock stage), 9,534 taps and end caps and 20 macros, counted by instance name in the routed DEF.

T10's whole sign-off run (``make signoff-cody_lss``, six jobs) passed the
checks it reached in 47 minutes (lock, size, structure, design, bench,
coverage, equiv, rtl, placement, crossings, grid, gatesim, macros and lvs)
and was stopped then, because R9 replaced R8 and the top had to be built
again. T11 is the same top on R9's views, from commit ``52e1311``.

T11
===

T11 built the top again from synthesis on R9's slow timing view, on the
flow of commit ``52e1311``: 10,379 hold buffers at the clock stage and the
global route (9,330 of them at global route, against T10's 6,275), an
overflow of 44, and a detailed route with 0 violations. Extracted, the
route missed setup by 40.4 ps (TNS -2.37 ns) and hold by 13.9 ps, and the
ECO stage's rounds brought that to:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -40.375, total -2365.350, hold slack -13.872
   [INFO RCX-0911] Round 1 kept: setup slack -33.206, total -754.369, hold slack 7.356
   [INFO RCX-0911] Round 3 kept: setup slack -9.286, total -28.516, hold slack 8.194
   [INFO RCX-0911] Round 9 kept: setup slack -8.756, total -27.192, hold slack 8.256

The last misses are the crossbar's return registers (``u_xbar.tap_data``),
six endpoints, whose repairs the router undid round after round because
their wires could not be placed in the crowded crossbar column
("The route left 9949 more violation(s). Round these, 99 cell(s) are put
back"). That first ECO run was stopped after nine rounds, and the stage
now takes the repair's last gains too (shorter nets that go round, and
later clocks for late registers; commit ``3f17b8a``). Its second run ended after
fourteen rounds (the last undone) at -8.4 ps on three endpoints (TNS
-10.3 ps), hold +8.3 ps at FF, 0 router violations:

.. code-block:: text

   [INFO RCX-0911] Round 12 kept: setup slack -8.462, total -10.557, hold slack 8.254
   [INFO RCX-0912] Round 14 undone: most of its cells did not route and went back (RCX-0953)
   [INFO RCX-0970] The rounds end short of the target (setup, hold), since round 14 was undone.
   8_final slow: setup slack -8.4 TNS -10.3, hold slack 22.7 TNS 0.0 ps

The worst path runs from bank 2's return valid register (``u_bank2.ret_valid``)
to ``u_xbar.tap_data[1118]``, the valid's fan-out across the return data
registers of the crossbar column.

The sign-off command's slack and electrical checks on T11
(``--only slack,electrical``, eight jobs, ``build/signoff/cody_lss.t11slack``)
find the crossbar's return paths met and miss by less than half a
picosecond on a stream input:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1713 s
   OPEN  slack        35 of 36 items passed, 1715 s
           fail setup/func/SS: -0.000383 ns (at least 0), feat_tdata[198] to u_dispatch.buffer_data[198]$_DFFE_PP_/D;
                3 of 40713 endpoints miss, by 0.000863 ns in all
   figures: period_ns=0.714 setup_slack_ns=-0.000383 hold_slack_ns=0.007618

T10, the same RTL on R8's timing view, had ended its ECO
stage at +1.2 ps, so the miss comes from where the second placement put the
crossbar's return path, not from the RTL.

T12 and T13
===========

T11's three misses at sign-off ran from the feature stream's inputs into
the dispatcher's buffer, each through ten hold buffers (about 0.24 ns at
SS, eight of them from the global route's repair). A timer session on the
sign-off run's own parasitics read their hold at FF:

.. code-block:: text

   SUM feat_tdata[206] 55.059872 u_dispatch.buffer_data[206]$_DFFE_PP_/D   (lowest of 256)
   SUM feat_tdata[198] 79.243637 u_dispatch.buffer_data[198]$_DFFE_PP_/D
   SUM feat_tdata[198] -0.383249 u_dispatch.buffer_data[198]$_DFFE_PP_/D   (setup at SS)

The padding was not needed. The port budgets count from the mean clock
arrival that the constraints take when they are read, before the global
route's estimate, and that estimate puts the capturing registers' clocks
late, so every input path reads as a hold miss there. The fix is the one
made for hold between the two clocks in T9b: the top leaves port paths out
of the hold repair at global route (``PORT_HOLD_AT_GROUTE=0``), and the ECO
stage repairs their hold on the extracted route.

T12 is T11's clock tree routed again with that change (commit ``e00d432``),
and T13 is T12's route with an ECO stage that repairs to a setup margin of
3 ps, since sign-off read T12 0.1 ps short on three feature-input ends where
the flow's extraction had every path at +1.2 ps or more (commit
``f99c059``). Both ECO stages took 11 to 14 minutes, against 48 for T11's.

=====  ======================================  =========  ========  =====  =======================  ========================
Run    Change                                  GR hold    Overflow  DRC    ECO stage (flow)         Sign-off slack check
=====  ======================================  =========  ========  =====  =======================  ========================
T11    ECO with the last gains                 9,330      44        0      -8.4 ps, hold +8.3 ps    -0.38 ps, hold +7.6 ps
T12    no port hold repair at global route     7,590      39        0      +1.2 ps, hold +10.1 ps   -0.097 ps, hold +5.7 ps
T13    and an ECO setup margin of 3 ps         7,590      39        0      +5.3 ps, hold +4.5 ps    +7.5 ps, hold +4.3 ps
=====  ======================================  =========  ========  =====  =======================  ========================

Global route found 712 hold endpoints in T12 against 1,266 in T11. The
routed layouts hold 108,615 cells without fill in T12 (108,616 in T13)
against 109,925 in T11, and 16,580 hold buffers (16,567) against 17,890
(instances named by the hold repair, counted in the routed DEF). T12's sign-off miss:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1682 s
           fail setup/func/SS: -9.7e-05 ns (at least 0), feat_tvalid to u_dispatch.buffer_data[201]$_DFFE_PP_/D;
                3 of 40713 endpoints miss, by 0.000172 ns in all
   figures: period_ns=0.714 setup_slack_ns=-9.7e-05 hold_slack_ns=0.005697

The path is the stream's valid through its enable tree (a fan-out of 40)
and the buffer's load multiplexer, with three hold buffers left at the
register's D pin (two from the clock stage, one from the ECO stage). T13's
ECO stage ended its rounds with hold short of its own 10 ps margin
("The rounds end short of the target (hold), since they mend nothing
more"), at +4.5 ps on a crossbar scan input.

The sign-off command's slack and electrical checks on T13 (six jobs,
``build/signoff/cody_lss.t13slack``) pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed, 2053 s
   figures: period_ns=0.714 setup_slack_ns=0.007474 hold_slack_ns=0.004319

Whole sign-off run of T13
=========================

``signoff run signoff/cody_lss.toml -j 4 --record`` on T13 with R9
(``build/signoff/cody_lss.full``), beside the CI runs C1 and C2 and the
hand-off run H5. The checks as they stood when the run was stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  crossings    5 of 5 items passed, 456 s
   PASS  bench        16 of 16 items passed, 885 s
   PASS  rtl          6 of 6 items passed, 902 s
   PASS  grid         7 of 7 items passed, 1059 s
   PASS  lvs          7 of 7 items passed, 2067 s
   PASS  power        4 of 4 items passed, 2452 s
   PASS  placement    4 of 4 items passed, 2506 s
   PASS  gatesim      24 of 24 items passed, 3842 s
   PASS  macros       11 of 11 items passed, 3995 s
   PASS  electrical   13 of 13 items passed, 4104 s
   PASS  parasitics   3 of 3 items passed, 4109 s
   PASS  slack        36 of 36 items passed, 4115 s
   PASS  corners      11 of 11 items passed, 4115 s
   PASS  ir           2 of 2 items passed, 4299 s

The run was stopped after 7,000 s, with DRC at 115 of its 327
windows (about 1.3 windows a minute beside the CI run), its routing check
still waiting for a slot, the constraint audits of both modes at SS past
45 minutes, and mutants, clocks, levels, goals and faults not reached.
Its ``--record`` line was therefore not written, and ``runs/signoff.csv``
still holds R9's. The static drop read 1.82% on VDD and 1.58% on VSS (at
(354.7, 225.5) and (354.6, 246.2) um, against 2.0%), the workload 65.78
cycles a pixel on the RTL and on the routed netlist, and the slack check
setup +7.5 ps and hold +4.3 ps, as its slack check alone had.

The DRC windows that finished hold raw markers of the deck, mostly of the
via and wide-wire classes that the kit's stock blocks also break, but also
66 of M4.S.2 in two windows, 40 of M4.W.5 and 209 of GCUT.AUX.1. These
were not judged, since the check did not finish; they are the first thing
to read in the next whole run. The checks that CI run C2 made on the same
layout (T13's DEF, bit for bit) stand for the routing, constraint and
mutant checks (CI run record).

Not done
========

The top is not signed off. Its outline is 1.3% over the goal of RTL
freeze with held taps (pending list), so no release run can pass, and
the whole run of T13 did not finish (above). The placed setup target of
5% at the top is still missed by placement's estimate (pending list).

Whole sign-off run of T3
========================

``signoff run signoff/cody_lss.toml`` on T3 (``build/signoff/cody_lss.full``,
four threads). Checks that needed the routed layout, as they stood when the
run ended:

.. code-block:: text

   PASS  placement    4 of 5 items passed    (only the stale pending row failed)
   PASS  grid         7 of 8 items passed    (only the stale pending row failed)
   OPEN  lvs          1 of 3 items passed
           fail gds/cells: 6 cells differ between the GDS and the database: u_part1 (lss_part) is not at its place in the GDS
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2, ones: %Error: lss_pixel_buf.v:93: Assertion failed
   OPEN  parasitics   0 of 3 items passed
           fail SS: 1 of 147717 loaded nets have no or partial parasitics (unrouted or open?): net60187
   OPEN  slack        32 of 36 items passed
           fail setup/func/SS: -0.15958 ns, u_refill.fill_data[43]$_DFF_P_/QN to u_bank0.u_low.u_macro/wd_in[43]; 746 of 40193 endpoints miss
           fail output_setup/func/SS: -0.066893 ns, u_station_b.data[209]$_DFF_P_/QN to npu_e_data[209]
           fail hold/func/FF: -0.002058 ns, u_tap_station3.g_lane[1].data[193]$_DFF_P_/QN to u_collect.prob_tdata[93]$_DFFE_PP_/SI
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7886 % (at most 2), 26.5 mV at hold152208 (117.099, 208.71)
           fail drop/VSS: 2.7356 % (at most 2), 19.1 mV at hold152208 (117.099, 208.98)
   PASS  clocks, sdc, constrained, exceptions, electrical, corners, power, macros, equiv, rtl, bench, coverage, mutants

The lines marked only by a stale pending row passed their own items, and
their rows have left the pending list. The gate-level and LVS misses were
mended after the run (the assertions wait for a first reset; the GDS merge
reads the partition's LEF by its whole path) and were not run again. The
drop is worst at a hold buffer in bank 1's logic column, between the bank's
two macros; its cause was not analysed further.
