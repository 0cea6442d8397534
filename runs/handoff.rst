========
Hand-off
========

Runs H1 and H2 built the hand-off set of the top with ``make handoff`` at
three threads. H1 ran with the scripts of commit ``cb026be`` from a build
folder given as ``ROUTED``, which held a partition routed at 18:28 and a top
routed at 18:51 from the flow of commit ``51fb83b`` (top DEF sha256
``531f5e428929``, partition DEF ``582e498b4e56``). While H1's last checks
ran, that top was routed again, so H2 ran with the scripts of ``54e400c``
from a copy of the new top (DEF ``4109a05b2f0d``, routed at 20:10) beside
the same partition. Neither top has a row of its own flow run in the run
table yet, and both miss setup at SS, so the figures show that the views
reproduce the layout, not that it meets its limits. Each run took 18
minutes, most of it in the timer's six top-level sessions of about a minute
and a half each.

Read-back
=========

The timer (OpenROAD's ``sta``) read the hand-off netlist, the SPEF of each
corner and the written constraints, with the partitions by their timing
views, in one session a mode and corner. It is held within 5 ps of the
layout tool's figures in the session that wrote the constraints, and in the
functional mode also of the flow's final stage (``8_final.log``). H2:

======================  ============  =============  ==========  ===========
Figure                  Flow, final   Writer         Read-back   Difference
======================  ============  =============  ==========  ===========
setup at SS             -8.3 ps       -11.9 ps       -11.4 ps    3.1 ps
hold at SS              13.0 ps       13.0 ps        12.9 ps     0.1 ps
hold at FF              10.1 ps       10.1 ps        10.1 ps     0.0 ps
setup at TT             n/a           95.2 ps        95.6 ps     0.4 ps
hold at TT              n/a           15.6 ps        15.6 ps     0.0 ps
setup at FF             152.7 ps      150.5 ps       150.8 ps    0.3 ps
shift setup at SS       n/a           620.7 ps       620.7 ps    0.0 ps
shift hold at TT        n/a           15.6 ps        16.5 ps     0.9 ps
======================  ============  =============  ==========  ===========

The difference is taken against the flow where it has a figure, else
against the writer. H1 gave -88.6 ps, 11.9 ps and 10.1 ps against the
flow's -89.0 ps, 12.1 ps and 10.1 ps (at most 0.4 ps apart). The 3.1 ps of
H2's setup is the widest gap. The writer and the timer agree within 0.5 ps
there, so it lies between the flow's session, which reads the constraints
ahead of the parasitics with two corners loaded, and the hand-off sessions,
which read the parasitics first as sign-off does. Its cause was not traced
further. The worst path is the same in all three, from ``ctrl_rst_n`` to
the first flop of its synchronizer.

The flow's setup at FF is not compared, since setup is closed at SS. The
layout tool read the abstract and the three timing views, KLayout the GDS,
and the layout tool the flat design at each corner with the partition's
netlist and SPEF under each of the four instances:

.. code-block:: text

   PASS  handoff/gds/partitions: 4 instances of lss_part, shapes on 34 layers
   PASS  handoff/lef/pins: 2049 signal pins, 2049 ports in the netlist
   PASS  handoff/lef/obstructions: on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   PASS  handoff/cody_lss_fast/pins: 2049 pins and buses, 0 ports missing
   PASS  handoff/top/func/slow/flow/setup: -11.4 ps against -8.3 ps, 3.1 ps apart (at most 5)
   PASS  handoff/flat/func/fast/parasitics: 0 nets without parasitics
   handoff flat func fast: setup slack 150.5, hold slack 4.3 ps

The flat hold at FF (4.3 ps) is the partition's own, which the top-level
sessions see only through its timing view.

The read-back was seen to fail on bad inputs (``make handoff-selftest`` on
H1's views), each a copy in ``build/handoff/selftest/``:

.. code-block:: text

   FAIL  handoff/gds/read: Unexpected end-of-file (position=175218406, record number=19018967, cell=cody_lss), in file: build/handoff/selftest/truncated.gds in Layout.read
   FAIL  handoff/lef: read_lef stopped: ODB-0292
   FAIL  handoff/cody_lss_slow: read_liberty stopped: STA-0164
   FAIL  handoff/top/func/slow/inputs: build/handoff/selftest/cody_lss_slow.spef is missing

The port tables' generator stops on the partition's DEF (no through-bus
pins) and on a DEF cut off before its pins.

Faults
======

Three faults of the first writes were found and mended before H1. The
scripts were first tried on copies made for the partition, whose read-back
gave its final slack within 0.3 ps.

==============================  ==========================================  ==========================================
View                            First write                                 Now
==============================  ==========================================  ==========================================
constraints                     drivers named the slow corner's library     drivers name the cell alone, so the timer
                                (``-library asap7sc7p5t_INVBUF_LVT_SS``),   takes the buffer of the corner it has
                                which a session at FF lacks                 loaded
abstract                        M8 and M9 blocked over the whole macro,     M1 to M7 blocked; M8 and M9 hold only
                                on top of the supply pins                   the straps, which are pins
timing view                     the search for arcs through the line        ``get_fanin`` and ``get_fanout``, which
                                cache macros stopped, since the layout      found 1,037 register startpoints
                                tool has no ``all_fanin``                   ahead of the macros and no port
==============================  ==========================================  ==========================================

In H1 no arc of the views passed a line cache macro. In H2 still no port's
arc does, but the view's minimum period now comes from a path into a macro's
inputs (``u_xbar`` queue register to ``u_bank0.u_low.u_macro/addr_in[3]``,
2.4 ps at SS in the view's session), so the script marked the ``clk`` pin
as an estimate and the library's comment says so.

H1's checks read ``ROUTED`` again after the views were written, and the top
there was rewritten at 20:11, in the middle of H1. Only H1's comparison of
hold at FF with the flow can have read the new log, and both tops give
10.1 ps there. The Makefile now says that ``ROUTED`` must hold still, and
H2 ran on a copy.

H3, the hand-off of T10
=======================

H3 ran ``make handoff`` at three threads on the build of T10 and R8 (top
DEF sha256 ``898d91246e65``), while both levels' whole sign-off runs went
on beside it, in 23 minutes. Every view was written and read: GDS, abstract
(475.200 x 334.800 um, 2,049 signal pins, supply pins on M8 and M9), the
three timing views, netlists and SPEF. The target failed on six of its
slack comparisons:

.. code-block:: text

   PASS  handoff/top/func/slow/flow/setup: 1.4 ps against 1.2 ps, 0.2 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/hold: 21.0 ps against 21.1 ps, 0.1 ps apart (at most 5)
   FAIL  handoff/top/func/slow/writer/setup: 1.4 ps against -11.2 ps, 12.6 ps apart (at most 5)
   FAIL  handoff/top/func/typical/writer/setup: 123.4 ps against 110.1 ps, 13.3 ps apart (at most 5)
   FAIL  handoff/top/func/fast/writer/setup: 179.4 ps against 169.7 ps, 9.7 ps apart (at most 5)
   FAIL  handoff/top/func/fast/flow/hold: 0.9 ps against 10.0 ps, 9.1 ps apart (at most 5)
   FAIL  handoff/top/shift/typical/writer/hold: 14.5 ps against 8.4 ps, 6.1 ps apart (at most 5)
   FAIL  handoff/top/shift/fast/writer/hold: 10.1 ps against 0.7 ps, 9.4 ps apart (at most 5)

At SS the read-back reproduces the flow's final slack within 0.2 ps. The
session that writes the constraints is the odd one for setup (-11.2 ps at
SS, where the flow and the read-back agree on +1.2 and +1.4 ps), and its
shift-mode hold figures equal its functional ones, which suggests that it
reports the functional mode for both. Hold at FF in the functional mode is
0.9 ps in the read-back against 10.0 ps in the flow: the hand-off
constraints hold the port budgets to one reference register for all
corners, and at FF that costs the through-bus inputs about 9 ps. Neither
cause was traced further in this session, so ``make handoff`` fails on T10
and the integration notes' timing table keeps H2's figures with that note.

Not checked
===========

The GDS is the flow's merge, copied, and neither run checked DRC or LVS on
it. The abstract and the timing views were read and their pins compared, but no
floorplan was made with them and no timing through the views was compared
with flat timing. The three SPEF files of a level are one extraction. The
constraints name one reference register for all three corners, where the
sign-off run picks one a corner; the slack agreement above is the only
check of that. The flat sessions ran in the layout tool and not in ``sta``,
and they have no figure to reproduce, only a complete annotation. The
measured IR drops of the integration notes are left as ``FIGURE_`` entries.
