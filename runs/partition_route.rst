===============
Partition route
===============

``lss_part`` was taken from its placement (P1) through the clock tree, global
and detailed routing, fill and extraction to a GDS, and its LEF and timing
views were written again from the routed layout, one corner a session. The
flow runs at the slow and the fast corner from the tree on, and repairs
setup and hold after the tree and again on global-route parasitics. R1 was
a first try of the clock tree stage. R2 was made by the scripts of
``53d4a75``, R3 on ``1973245`` and R4 on ``44af723``, and R4 is the layout
that the figures below describe.

Register-file clocks
====================

The tree is built with the register files' clock pins taken off the clock
net, so that they do not get a macro tree of their own. In R1 these pins were
then put on the nearest leaf net. Each of the four pins loads 25 fF, as
much as fifty register clock pins, so that leaf reached 156 ps of slew and
clocked the register files 70 ps after the registers (310 ps against 231 to
243 ps at SS). Each register file now has its own BUFx12f at its clock
pins, fed from the net ahead of the nearest leaf buffer. In R4 their pins
are clocked at 234 and 239 ps (late, SS, on extracted wires), and no
register clock pin is over 50 ps of slew at SS.

Hold at the ports
=================

Port budgets count from the clock at a register near the mean arrival,
taken early, while the capturing register is taken late. With 5% derates
on a 235 ps tree an input that goes straight to a register missed hold by
up to 61 ps at SS. R1 had no port buffers and hold repair added 4,446
buffers after the tree. With a buffer on every port, which the electrical
check also asks for, it adds about 3,250 after the tree and 590 on the
global routes. The register files' inputs need 50 ps of hold at every
corner and take most of the rest.

Drop at the register files
==========================

The first whole sign-off run (R2) read 2.0% of static drop on VDD and 1.9%
on VSS, against the partition's 1.0%, all of it at the 64x64 register file.
It draws 8.9 mW at the workload, and the core's M5 straps crossed it once,
so its whole current came up through one strap. The register files' grid now
has its own M5 straps at 1.08 um, joined to their M4 rails and to the M6
straps, with a vertical halo of 1 um so that the core straps still reach the
rails beside the macros. R3 read 0.77% and 0.84%.

Threshold voltage
=================

The repairs after the tree size the whole netlist together. In R3 that took
the SLVT share from 21.0% at placement to 26.1%, over the quarter that the
design allows. From R4 on these repairs keep each cell's threshold voltage,
and the share is 19.2% with setup still met.

Results
=======

Slack is the sign-off command's, on its own extraction with propagated
clocks. Hold is the worst over SS, TT and FF, which in R2 and R4 is at FF.

==============================  ==============  ==============  ==============  ==============
Figure                          P1 (placed)     R2              R3              R4
==============================  ==============  ==============  ==============  ==============
setup slack at SS               0 ps, ideal     +11.9 ps        +15.4 ps        +14.0 ps
                                clocks
hold slack                      -8.7 ps at SS,  +5.3 ps         +5.0 ps         +5.6 ps
                                ideal clocks
static drop, VDD and VSS        not run         2.0%, 1.9%      0.77%, 0.84%    0.77%, 0.84%
global-route overflow           not run         0               0               0
router violations               not run         0               0               0
cells, taps and macros          61,652          67,022          66,837          67,151
included
utilization                     69%             73%             73%             73%
SLVT share                      21.0%           23.1%           26.1%           19.2%
==============================  ==============  ==============  ==============  ==============

In R4 the tree has 513 buffers, the register files' own two included, and
59 clock gates, with 227 to 239 ps of latency at SS and 12 ps of skew by
the tree builder. Hold repair added 3,838 buffers in all. ASAP7's technology
LEF has no antenna rules, so the antenna checks find nothing by
construction.

.. code-block:: text

   [INFO CTS-0901]  Latency 227.3 - 239.4 ps, skew 12.2 ps, largest slew at a register 49.4 ps, wire 16925 um
   5_cts_tree slow: setup slack -116.6 TNS -216.7, hold slack -40.3 TNS -15245.7 ps
   5_cts slow: setup slack 10.7 TNS 0.0, hold slack 15.8 TNS 0.0 ps
   Total          1731832        500488           28.90%             0 /  0 /  0
   6_groute slow: setup slack 4.7 TNS 0.0, hold slack 17.8 TNS 0.0 ps
   7_route: 0 routing violations
   8_final slow: setup slack 9.7 TNS 0.0, hold slack 16.0 TNS 0.0 ps
   8_final fast: setup slack 304.1 TNS 0.0, hold slack 5.7 TNS 0.0 ps

The setup miss right after the tree lies on the clock gates' enables, since
the gates are clocked about 110 ps ahead of the registers. Repair closes it.

Stage times
===========

Wall times of R4 at four threads. Each stage peaks under 1.4 GB.

==================================  ==========
Step                                Wall time
==================================  ==========
placement (R3)                      12 s
clock tree and repair               19 s
global route and repair             8 s
detailed route                      8 s
fill, checks and extraction         5 s
GDS merge                           6 s
LEF and three timing views          12 s
sign-off, slack and electrical      2 min 11 s
sign-off, whole run                 29 min 29 s
==================================  ==========

Sign-off
========

The whole sign-off run on R4 is open on two checks and passes the rest.
The clocks reach the port registers within 6.2 ps of their mean arrival at
every corner (35.7 ps allowed), and the slowest register clock pin has 34 ps
of slew at TT. The workload draws 51.1 mW at TT, and the mutant run catches
28 of 30 over all modules and 17 of 20 in control logic.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 439 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  clocks       10 of 10 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1495 s
   OPEN  gatesim      0 of 22 items passed, 1548 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN lss_part (not signed off): 25 passed; open: gatesim, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every gate-level test fails from the all-ones start, on the synthesized
netlist as much as on the routed one. At 0 ns, before reset has acted, the
register-file model sees a read and a write of word 127 at one edge and
stops the run. The layout does not cause it, and it stands in the pending
list. The figure record is written once a whole run passes. The project's
own equivalence step, run on the routed netlist as well as on the placed
one, proves both equal to the RTL with ``scan_en`` held at 0.

R5, the committed flow
======================

The model fix above and two changes of the shared stage scripts were then
made for the top: each memory's clock buffer is fed from the nearest leaf
net (not from the net ahead of the leaf buffer), so the register files are
clocked a buffer's delay after the registers around them, and placement
takes optional routability and padding settings, which the partition does
not use. The partition was routed again by ``make gds`` on commit
``bca70df`` (R5) and had a whole sign-off run of its own
(``build/signoff/lss_part.full``, 31 minutes at four threads):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 461 s
   FAIL  electrical   11 of 13 items passed, 460 s
           fail slew/func/SS: 1 pins over; worst hold15398/Y 0.3765 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 1661 s
   SIGNOFF FAIL lss_part (not signed off): 26 passed; failed: electrical; open: record
   figures: synth_cells=57148 setup_slack_ns=0.013373 hold_slack_ns=0.003499 power_mw=51.014

Setup is +13.4 ps and hold +3.5 ps, the IR drop 0.78%, clock skew 11.9 ps
and the port registers' spread 6.1 ps. One hold buffer drives a slew of
0.3765 ns against the limit of 0.32. The hold repair at global route runs
after the slew repair there, so its buffers are not checked for slew before
routing; the miss stands in the pending list, and the next run repairs slew
again after the hold repair.

R6, signed off
==============

R6 repairs slew again after the hold repair at global route, with a margin
of 15% of the limit (``repair_design -slew_margin``); that call buffered one
net. The partition was routed by ``make`` on the flow of commit ``e0bd22e``
(0 router violations) and had two whole sign-off runs of its own at four
threads (``build/signoff/lss_part.full``). The first failed only on the two
pending rows that no longer matched a miss (electrical and record); with
those rows taken off, the second, with ``--record``, passed and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 536 s
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1591 s
   SIGNOFF PASS lss_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=57148 placed_cells=65590 setup_slack_ns=0.013819 hold_slack_ns=0.003097
            ir_drop_pct=0.785 clock_skew_ns=0.0118 power_mw=51.015 router_violations=0

Setup is +13.8 ps at SS, hold +3.1 ps (FF, shift mode), the static drop
0.78% of the partition's 1.0%, the clock skew 11.8 ps. The partition built
again with the scripts of commit ``f6df5c6`` (the top's clock balance moved
into a procedure, the hold repair at global route behind a setting, the
final stage reading the routed layout by name) gave the same DEF, netlist,
LEF and timing views, byte for byte apart from the tool's stamp lines.

R7 and R8, the grid halo and held taps
======================================

R7 is R6's RTL with the register files' macro grid at a halo of 1 um on
every side (``flow/lss_part/pdn.tcl``). At 2 um the macro grid cut the
core's M5 strap that runs beside the output buffer's register file, where
the drop is highest, and 1 um keeps it. R7 was routed by ``make`` at eight
threads on commit ``51fb83b`` (0 router violations, flow setup +10.1 ps at
SS, hold +4.3 ps at FF), and the sign-off command's drop check alone
(``--only ir``) read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1221 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   drop/VDD: 0.77386 % (at most 1), 5.42 mV at clkbuf_memory5795 (79.974, 61.83)
   drop/VSS: 0.78486 % (at most 1), 5.49 mV at clkbuf_memory5795 (79.974, 61.56)

The note is the key to the top's drop (top route record): the analysis
feeds a level at its pin shapes. The partition's abstract now carries its
supply strips cut at the M5 pitch.

R8 is the held-tap RTL (held taps run record). Synthesis gave 58,551 cells
(10,236 registers, 8,859.1 um2), and the outline, derived at 62%
utilization from the synthesized area, grew from 226.80 to
231.12 x 64.80 um. The flow at eight threads on commit ``3943791`` routed
with 0 violations, setup +12.7 ps at SS and hold +4.2 ps at FF on its own
extraction; the routed partition holds 69,037 cells without fill, 4,012 of
them hold buffers.

Its whole sign-off run (``make signoff-lss_part``, four jobs, with
``--record``, ``build/signoff/lss_part.full``) passed every check but the
static drop:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 2423 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/lss_held.v:64: g_lane[0].u_lane.u_held.pslot[0] stuck at 1 in 'pslot[n] == alloc_pslot'
   FAIL  ir           0 of 2 items passed, 2438 s
           fail drop/VDD: 1.0484 % (at most 1), 7.34 mV at clkbuf_memory5326 (81.702, 61.29)
           fail drop/VSS: 1.1181 % (at most 1), 7.83 mV at clkbuf_memory5326 (81.702, 61.02)
   SIGNOFF FAIL lss_part (not signed off): 26 passed; failed: ir
   figures: synth_cells=58549 power_mw=53.068 setup_slack_ns=0.01674 hold_slack_ns=0.004934

Setup is +16.7 ps at SS and hold +4.9 ps. The drop map of the run's
voltage file (own reading, 10 x 8 um bins) is 1 to 2.5 mV over the
partition but for one spot at x = 70 to 90 um in the top rows, 7.3 mV at
worst, beside the score buffer's halo. There the core's M5 strap pair at
x = 82.38 um stops at y = 61.1 and 61.5 um instead of running to the north
edge as its neighbours do, so the top rows between x = 77 um and the macro
are fed only from the strap pair 5.4 um to the west. Held taps widened the
partition by 4.3 um and moved the register files 1.7 um east, which put
more of those rows into that stretch.

R9 runs the core's M5 straps at a 2.7 um pitch, half that of M6, so that no
row is fed from one side over more than 2.7 um. It was tried in a worktree
from R8's placement database onwards (8 minutes at eight threads: 0 router
violations, setup +13.4 ps at SS and hold +4.8 ps at FF on the flow's
extraction; the LEF byte for byte that of R8), and its drop check alone
read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 638 s
   drop/VDD: 0.61343 % (at most 1), 4.29 mV at _080692_ (81.648, 61.29)
   drop/VSS: 0.60786 % (at most 1), 4.25 mV at clkbuf_memory5326 (81.702, 61.02)

The pitch went into the flow on commit ``52e1311``, and ``make`` took
R9's layout as it stood, since its stages' inputs matched. Its slow timing
view, written again from R9's layout, differs from R8's, so the top was
built again (T11, top route record).

R9's whole sign-off run (``make signoff-lss_part``, four jobs, with
``--record``, ``build/signoff/lss_part.full``) ran twice. The first failed
only on the pending row of R8's drop, which the run had read before the row
was taken off the list; the second passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  mutants      2 of 2 items passed, 2443 s
           note: survivor 12 (all): rtl/lss_held.v:64: g_lane[0].u_lane.u_held.pslot[0] stuck at 1 in 'pslot[n] == alloc_pslot'
   SIGNOFF PASS lss_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=58549 placed_cells=68011 power_mw=52.872 setup_slack_ns=0.016539
            hold_slack_ns=0.004608 ir_drop_pct=0.613 clock_skew_ns=0.0139 router_violations=0

Setup is +16.5 ps at SS, hold +4.6 ps at FF, the drop 0.61% on both rails,
power 52.9 mW at the workload's activity, 18.8% of the placed cells SLVT.
The held-tap lookup's pixel-slot compare stuck at 1 survives the partition's
own bench (28 of 30 over all modules); it changes only which taps are held
within one pixel, which the bench sees only through the rate.

Not done
========

The ASAP7 kit has one set of extraction rules, so one SPEF serves the slow,
typical and fast corners, and the views of all three read it. The register
files have no layout and are empty cells in the GDS, so DRC and LVS take them
as their LEF pins. The top reads the views of R6 (top route record).
