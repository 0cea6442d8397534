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
figures of the session that wrote the constraints (the layout tool's up to
H3, the timer's from H4 on), and in the functional mode also of the flow's
final stage (``8_final.log``). H2:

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

H4, the hand-off of T11
=======================

H4 ran ``make handoff`` at three threads on a copy of the build of T11 and
R9 (top DEF sha256 ``08cacbbcd848``), first with the scripts of ``1ac2348``
(16 minutes) and then with those of ``dcf1240`` (35 minutes). With the
former scripts all 13 slack comparisons passed on T11, because its worst
path at every corner and in both modes runs between two registers, where
no port budget enters. The causes of H3's failures were therefore traced on
T11 by timing the paths that were worst on T10 in the timer and in the
layout tool side by side, each with one corner loaded, from the hand-off
netlist, parasitics and the constraints that the former scripts wrote.

Three causes were found. The layout tool times an output delay that has a
``-reference_pin`` from that register's early clock arrival plus the
pessimism removed over the shared tree, where the timer takes its late
arrival. At SS on T11, ``npu_e_data[326]`` from ``u_station_b.data[326]``
has 40.7 ps of slack in the layout tool and 76.7 ps in the timer (required
at 906.5 and 942.6 ps). OpenROAD, which the sign-off command runs, gives
the timer's 76.7 ps on that path. On T10 such an output (``npu_e_data[19]``,
-11.2 ps) was the worst path of the writer session and of the layout tool's
flat sessions alike, which had one corner loaded and gave the writer's
setup figures at all three corners within 0.1 ps. Loading several corners
was therefore not the cause of the setup gap, and neither a generated
clock's latency nor a block's fast view lies on that path. Second, the
written shift constraints do state their mode (``set_case_analysis 1`` on
``scan_en``), but the layout tool keeps the data pins of the scan flops
timed under it, while the timer times no path into them in shift mode
(the library conditions their checks on ``!SE``). At FF on T11 in shift
mode, ``feat_tdata[206]`` to the ``D`` pin of
``u_dispatch.buffer_data[206]`` holds by 55.8 ps in the layout tool and is
no path in the timer. On T10 the path from ``feat_tdata[201]`` (0.7 ps) was
the worst hold in both modes of the writer session. Third, with three
corners loaded the mean-arrival procedure of the constraints chooses the
one register whose worst distance from the mean over all of them is least.
T10's choice, ``u_tap_station3.g_lane[0].data[108]``, launched the inputs
at 294.9 ps at FF in the read-back's worst hold path (its early arrival),
where the mean of the registers' midway arrivals was 318.2 ps. The flow's
final stage loads two corners, so its choice need not be the same, and it
read 9.1 ps more on the same layout. Its log does not name the register,
so this cause is inferred and was not shown on T10.

Commit ``dcf1240`` writes the constraints in the timer, one file a mode and
corner (``cody_lss_func_slow.sdc`` and so on), each in a session with that
corner's libraries alone and the parasitics read ahead of the constraints,
as sign-off reads them. The figures to reproduce are taken in the same
session, and the read-back and the flat sessions read the file of their
corner. Each file names the register nearest its own corner's mean:

=======  ===========================================  ==================================
Corner   ``clk``                                      ``ctrl_clk``
=======  ===========================================  ==================================
SS       ``u_tap_station1.g_lane[0].data[174]``       ``u_csr.w_data[0]``
TT       ``u_collect.g_queue[2].entry[8][40]``        ``u_csr.committed_pose[196]``
FF       ``u_xbar.g_lane[5].u_queue.word[5][6]``      ``u_csr.r_data[8]``
all      ``u_tap_station1.g_lane[0].data[146]``       ``u_csr.committed_pose[122]``
=======  ===========================================  ==================================

The last row is the former scripts' choice on T11 for all three corners.
Each cell below gives the read-back against its reference figure, in ps:

==============================  =====================  =====================  =====================
Comparison                      H3 (T10)               T11, former scripts    H4 (T11)
==============================  =====================  =====================  =====================
func slow, writer setup         1.4 / -11.2 (FAIL)     -8.5 / -8.4            -8.5 / -8.5
func slow, writer hold          21.0 / 21.1            22.6 / 22.7            22.6 / 22.6
func slow, flow setup           1.4 / 1.2              -8.5 / -8.4            -8.5 / -8.4
func slow, flow hold            21.0 / 21.1            22.6 / 22.7            22.6 / 22.7
func typical, writer setup      123.4 / 110.1 (FAIL)   112.7 / 112.3          112.1 / 112.1
func typical, writer hold       8.9 / 8.4              13.9 / 13.8            13.9 / 13.9
func fast, writer setup         179.4 / 169.7 (FAIL)   168.9 / 168.7          168.4 / 168.4
func fast, writer hold          0.9 / 0.7              8.3 / 8.3              8.3 / 8.3
func fast, flow hold            0.9 / 10.0 (FAIL)      8.3 / 8.3              8.3 / 8.3
shift slow, writer setup        604.7 / 604.7          570.8 / 570.8          570.8 / 570.8
shift slow, writer hold         21.0 / 21.1            22.6 / 22.7            22.6 / 22.6
shift typical, writer setup     640.1 / 640.1          614.5 / 614.5          614.5 / 614.5
shift typical, writer hold      14.5 / 8.4 (FAIL)      13.9 / 13.8            13.9 / 13.9
shift fast, writer setup        659.6 / 659.6          640.0 / 640.0          640.0 / 640.0
shift fast, writer hold         10.1 / 0.7 (FAIL)      8.3 / 8.3              8.3 / 8.3
==============================  =====================  =====================  =====================

H4 passed every comparison. The writer's figures are now the timer's, so
they agree with the read-back to 0.0 ps, and the flow's to 0.1 ps:

.. code-block:: text

   func slow setup -8.5 hold 22.6
   func slow reference register of clk: u_tap_station1.g_lane[0].data[174]$_DFF_P_/CLK
   PASS  handoff/top/func/slow/writer/setup: -8.5 ps against -8.5 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/setup: -8.5 ps against -8.4 ps, 0.1 ps apart (at most 5)
   PASS  handoff/top/func/fast/flow/hold: 8.3 ps against 8.3 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/shift/fast/writer/hold: 8.3 ps against 8.3 ps, 0.0 ps apart (at most 5)
   handoff flat func fast: setup slack 168.2, hold slack 4.8 ps

The self-test (``make handoff-selftest`` on H4's views) now also gives the
shift mode's SS constraints in place of the functional ones, and a hold
figure to reproduce 10 ps above the writer's at FF. Both fail as they must:

.. code-block:: text

   FAIL  handoff/top/func/slow/writer/setup: 570.8 ps against -8.5 ps, 579.3 ps apart (at most 5)
   FAIL  handoff/top/func/slow/flow/setup: 570.8 ps against -8.4 ps, 579.2 ps apart (at most 5)
   FAIL  handoff/top/func/fast/writer/hold: 8.3 ps against 18.3 ps, 10.0 ps apart (at most 5)
   PASS  handoff selftest: other_mode fails
   PASS  handoff selftest: hold_figure fails

The hold comparisons pass on the other mode's file, because T11's worst
hold runs between two registers in both modes.

The six sessions that write the constraints take about three and a half
minutes each in the timer, most of it in the mean-arrival procedure, which
is why the run took 35 minutes. T10's layout is no longer in the build, so
the new scripts were not run on the layout where the comparisons failed.
That they would pass there rests on the paths above. The flow comparison
still sets the layout tool, with two corners and its own reference
register, against the timer, and on a layout whose worst path ends at a
port it can differ by the amounts above. Sign-off's own figures were not
compared with the hand-off set.

H5, the hand-off of T13
=======================

H5 ran ``make handoff`` at three threads on a copy of the build of T13 and
R9 (top DEF sha256 ``bb64a5f29018``), with the scripts of commit
``025363c``, in 35 minutes beside a whole sign-off run of T13 and a CI run.
Every view was written and read back, and every comparison passed (0
failures in the log). The functional mode's lines:

.. code-block:: text

   PASS  handoff/top/func/slow/writer/setup: 4.8 ps against 4.8 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/setup: 4.8 ps against 5.3 ps, 0.5 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/hold: 20.5 ps against 20.5 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/typical/writer/setup: 116.0 ps against 116.0 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/fast/writer/hold: 4.6 ps against 4.6 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/fast/flow/hold: 4.6 ps against 4.5 ps, 0.1 ps apart (at most 5)

The sign-off command's slack check on T13 read setup +7.5 ps and hold
+4.3 ps, the hand-off read-back +4.8 ps and +4.6 ps. The integration
notes' timing table takes H5's figures.

H6, the hand-off of T14
=======================

H6 ran ``make handoff`` at three threads on the build of T14 and R10 (top
DEF sha256 ``5a3bc4938f97``), with the scripts of commit ``21df5ad``, in
about an hour beside the whole sign-off run of T14. Every view was
written and read back, and every comparison passed (48 PASS lines, no
FAIL). The functional mode's lines:

.. code-block:: text

   PASS  handoff/top/func/slow/writer/setup: 5.0 ps against 5.0 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/setup: 5.0 ps against 5.1 ps, 0.1 ps apart (at most 5)
   PASS  handoff/top/func/slow/flow/hold: 10.6 ps against 10.7 ps, 0.1 ps apart (at most 5)
   PASS  handoff/top/func/typical/writer/setup: 124.3 ps against 124.3 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/fast/writer/hold: 9.0 ps against 9.0 ps, 0.0 ps apart (at most 5)
   PASS  handoff/top/func/fast/flow/hold: 9.0 ps against 10.1 ps, 1.1 ps apart (at most 5)

The slow view's minimum period is set by the path from a bank arbiter's
order register into a line cache macro's address (5.1 ps), whose check
rests on the macro's typical view. The integration notes' timing table
takes H6's figures and marks them as estimates.

Not checked
===========

The GDS is the flow's merge, copied, and no run checked DRC or LVS on it.
The abstract and the timing views were read and their pins compared, but
no floorplan was made with them and no timing through the views was
compared with flat timing. The three SPEF files of a level are one
extraction. Up to H3 the constraints named one reference register for all
three corners, where the sign-off run picks one a corner. From H4 on each
corner has its own file, and no check compares its register with the one
that sign-off picks. The flat sessions ran in the layout tool and not in
``sta``, and they have no figure to reproduce, only a complete annotation.
The integration notes take their measured drops from the sign-off runs R9
and T13, not from the hand-off set.
