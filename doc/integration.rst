==========================
cody-lss integration notes
==========================

``cody_lss`` is delivered as one hard macro of 475.20 x 334.80 um in ASAP7,
closed at 1.4 GHz. It contains four placed copies of the hardened partition
``lss_part``, the line cache of 16 ``fakeram7_256x256`` macros, the crossbar,
the streams, the NoC read master, the register slave and the two stations of
the NPU through-bus. The behaviour at the ports and the register map are
given in the cody-lss interface specification, and the function, pipeline
and floorplan in the cody-lss specification. This manual gives what the chip
needs to place, connect, time and supply the macro.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the routed
layouts of both levels. ``ROUTED`` names another build folder to take the
layouts from. Every view is read back once by the tool that would consume
it, and the target fails if one of them cannot be read.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``cody_lss.gds``                layout of the top with the partitions' layouts
                                merged in; the SRAMs stay empty cells, since the
                                kit has no layout for them
``cody_lss.lef``                abstract: outline, signal pins, VDD and VSS pins
                                on the M8 and M9 straps, and M1 to M7 blocked
                                over the whole macro
``cody_lss_slow.lib``,          timing views at SS (0.63 V, 100 C), TT and FF,
``cody_lss_typical.lib``,       each written in a session of its own from the
``cody_lss_fast.lib``           routed and extracted layout
``cody_lss.v``, ``lss_part.v``  routed netlists of the top and of the partition
``cody_lss_CORNER.spef``,       parasitics of each level at each corner
``lss_part_CORNER.spef``
``cody_lss_MODE_CORNER.sdc``    constraints of the functional (``func``) and the
                                scan shift (``shift``) mode at each corner, as the
                                sign-off run reads them
==============================  ==================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. A timing view is written without the input drivers
of the constraints, because a driver on the clock port would be counted into
every arc of the view. The constraints files keep their drivers and loads,
with the driver named without its library so that the timer takes the
buffer of the corner it has loaded. Their port delays refer to one
register's clock pin (``-reference_pin``), the one nearest the mean clock
arrival at that file's corner, so each file must be read with its own
corner's libraries and parasitics. The register differs between corners,
because the tree's latencies do not scale alike. The files are written by
the timer with one corner loaded, as sign-off reads the constraints. A
timer that takes another arrival of the reference register (the layout
tool takes the early one, with pessimism removal) gives different slack on
the output ports.

Clocks
======

=============  ========  ==========================================================
Port           Period    Relation
=============  ========  ==========================================================
``clk``        0.714 ns  core clock, 1.4 GHz
``ctrl_clk``   1.428 ns  ``clk`` divided by two outside the macro; its rising edges
                         must coincide at the ports with every other rising edge
                         of ``clk``
=============  ========  ==========================================================

``ctrl_clk`` is constrained as a clock generated from the ``clk`` port, and
paths between the two clocks are timed as synchronous paths. Any skew that
the chip's clock network leaves between the two ports adds directly to those
paths. The slack that remains on them is given under `Timing figures`_, and
the skew between the ports must stay within it. Inside the macro the tree of
``ctrl_clk`` is balanced toward the mean arrival of ``clk`` at the registers
by buffers at its root.

In scan shift mode both ports take the tester's 5.0 ns clock, and
``scan_en`` is held at 1.

Resets
======

===============  ==========  =============  ===============  =========================================
Reset            Clock       Kind           Minimum length   Seen at the ports while it is low
===============  ==========  =============  ===============  =========================================
``rst_n``        ``clk``     asynchronous   16 ``clk``       ``feat_tready`` low; a probability beat
                                                             already offered stays offered; the read
                                                             master keeps a waiting AR and takes the
                                                             beats still owed
``ctrl_rst_n``   ctrl_clk    asynchronous   8 ``ctrl_clk``   AXI4-Lite port refused (ready low, no
                                                             response)
``noc_rst_n``    ``clk``     synchronous    2 ``clk``        ``noc_arvalid`` and ``noc_rready`` low,
                                                             two ``clk`` edges after it falls
``npu_w_rst_n``  ``clk``     synchronous    2 ``clk``        ``npu_e_valid`` low two cycles later
``prob_rst_n``   ``clk``     synchronous    2 ``clk``        ``prob_tvalid`` low; an offered beat is
                                                             dropped
===============  ==========  =============  ===============  =========================================

Every reset is active low, and each one alone is defined, so they may be
asserted and released in any order. The clock of a reset must run for its
whole minimum length, because every register behind the synchronizers is
cleared at clock edges. ``rst_n`` and ``ctrl_rst_n`` each pass a two-flop
synchronizer, so the macro leaves reset two edges of their clock after the
release, and the partitions one edge later. ``noc_rst_n`` is taken into one
register at the north edge before it reaches the read channel tracker.

``rst_n`` alone aborts the frame and empties the core, which then needs a
new commit and refuses feature beats until one with ``feat_tuser``. It
leaves the through-bus and the registers that software writes alone.
``ctrl_rst_n`` alone returns the registers that software writes to their
reset values and clears a waiting commit, and a running frame goes on with
its own copy. ``noc_rst_n`` alone makes the refill fetch again every row
that was requested and not filled. The complete rules are in the interface
specification, section Resets alone.

Ports
=====

========================  ================  ============  =====  ==========  ===========================
Interface                 Ports             Clock         Side   Layers      Input and output delay
========================  ================  ============  =====  ==========  ===========================
clocks and resets         ``clk``,          none          north  M7          ``rst_n`` and ``ctrl_rst_n``
                          ``ctrl_clk``,                                      within one ``clk`` cycle
                          ``rst_n``,
                          ``ctrl_rst_n``
NoC read master (AXI4)    ``noc_*``         ``clk``       north  M7          320 ps
registers (AXI4-Lite)     ``csr_*``         ``ctrl_clk``  north  M7          700 ps
feature stream            ``feat_*``        ``clk``       south  M7          285 ps
probability stream        ``prob_*``        ``clk``       south  M7          250 ps
scan                      ``scan_*``        tester        south  M7          20% of the period (1.0 ns
                                                                             in shift)
through-bus in            ``npu_w_*``       ``clk``       west   M4, M6      285 ps
through-bus out           ``npu_e_*``       ``clk``       east   M4, M6      285 ps
========================  ================  ============  =====  ==========  ===========================

The delay is the time that the chip may spend outside the macro, and the
minimum delay is 0 on every port. It counts from the mean arrival of the
port's clock at the macro's registers, not from the clock port, so the
chip's launching and capturing registers must be clocked at that mean
arrival. The arrival is given under `Timing figures`_. ``rst_n`` and
``ctrl_rst_n`` are bound to one ``clk`` cycle of wire without regard to
clock latency and have no hold check, because only their synchronizers see
them. The synchronous resets ``noc_rst_n``, ``prob_rst_n`` and
``npu_w_rst_n`` belong to their interfaces and carry their budgets. Every
input is constrained with a BUFx4 driver and every output with a 10 fF
load.

The pins of the north and south edges lie on M7 within 100 um (north) and
120 um (south) of the middle of the edge. The through-bus pins lie on M4
and M6 within 40 um of the middle of the gap row that the bus crosses
(151.3 to 183.2 um from the south edge in run T14). The table below gives
every port's edge, layers and span.

.. include:: integration_ports.rst

Through-bus
===========

The NPU's 512-bit bus crosses the macro from west to east through two
pipeline stations. Station A registers it at the first ``clk`` edge and
station B at the second, and the NPU captures ``npu_e_`` at the third, so
the bus takes three cycles edge to edge: ``npu_e_valid`` in cycle k + 2
equals ``npu_w_valid`` and ``npu_w_rst_n`` in cycle k, and ``npu_e_data``
follows with it. ``npu_e_data`` is undefined while ``npu_e_valid`` is low.
The stations stand in the gap row a third of the die's width from the west
and from the east edge, so each of the three hops is about 155 um. The bus
has its own synchronous reset, ``npu_w_rst_n``, which clears only the
stations' valid bits, and no other reset of the macro touches it.

Both ends carry a budget of 285 ps, so the chip's path from its register to
``npu_w_``, and from ``npu_e_`` to the NPU's register with that register's
setup, may take 285 ps at SS.
The NPU owner needs the pin order below, bit by bit.

.. include:: integration_bus_pins.rst

Partition budgets
=================

Every data port of ``lss_part`` is registered on both sides, so its budget
is the top's share of one cycle: the launching or capturing flop of the top
and the wire to the partition pin. One constraint set serves all four
placements (``u_part0`` R0, ``u_part1`` MY, ``u_part2`` MX, ``u_part3``
R180).

=================  ===  =====  ==============  ===============
Port               Dir  Width  Input delay     Output delay
=================  ===  =====  ==============  ===============
``clk``            in   1      clock
``rst_n``          in   1      160 ps
``cfg_valid``      in   1      160 ps
``cfg_addr``       in   5      160 ps
``cfg_data``       in   32     160 ps
``pix_valid``      in   1      160 ps
``pix_data``       in   64     160 ps
``pix_last``       in   1      160 ps
``pix_free``       out  1                      130 ps
``req_valid``      out  2                      130 ps
``req_bank``       out  6                      130 ps
``req_word``       out  18                     130 ps
``req_tag``        out  10                     130 ps
``req_credit``     in   2      160 ps
``tap_valid``      in   2      160 ps
``tap_data``       in   512    160 ps
``tap_tag``        in   10     160 ps
``out_valid``      out  1                      130 ps
``out_data``       out  64                     130 ps
``out_last``       out  1                      130 ps
``out_credit``     in   1      160 ps
``sts_outside``    out  4                      130 ps
``sts_row_done``   out  1                      130 ps
``scan_en``        in   1      40% of period
``scan_in``        in   8      40% of period
``scan_out``       out  8                      40% of period
=================  ===  =====  ==============  ===============

The minimum delay is 0 on every port, since the top's flops and the
partition's flops hang on one clock tree and hold is closed flat. The
budgets are taken at SS with the 5% late derate:

========================================================  =======  ========
Part of the top's share                                   Input    Output
========================================================  =======  ========
clock to QN of the top's SDFHx1, driving one buffer       59 ps
wire of up to 200 um on M5 to M7, repeated, one BUFx4     100 ps   100 ps
setup of the top's capturing SDFHx1                                28 ps
budget, rounded up                                        160 ps   130 ps
========================================================  =======  ========

The scan ports are not registered at the top, and ``scan_in`` and
``scan_out`` of each partition run straight to top ports on the south edge.
The partition takes 40% of the period for them (286 ps in the functional
mode, 2.0 ns in shift), which covers the tester's 20% at the top's ports and
the top's wire. In the functional mode both chain ends are false paths,
because ``scan_en`` holds every scan mux on its data input.

A budget alone does not prove that the top's wires fit in it, so the flat
timing check (``make flat-timing``) reads both routed netlists and puts the
partition's parasitics under each of the four instances. It checks setup and
hold at SS and hold at FF over both levels, which times every partition port
in all four placements at once. ``make handoff`` does the same from the
hand-off netlists and SPEF files at each corner.

Power
=====

The macro has one supply, VDD (0.63 V at SS, 0.70 V at TT, 0.77 V at FF),
and one ground, VSS. Both are pins of the abstract on the macro's M8 and M9
straps, where the chip's bumps land. Signals use M1 to M7, and M8 and M9
carry only the grid.

=====  ==========  ========  ========  ========  ===============================================
Layer  Direction   Width     Spacing   Pitch     Use
=====  ==========  ========  ========  ========  ===============================================
M9     vertical    1.6 um    1.0 um    5.4 um    VDD and VSS straps over the whole die, pins
M8     horizontal  1.6 um    1.0 um    5.4 um    VDD and VSS straps over the whole die, pins
M7     vertical    0.544 um  0.128 um  10.8 um   joins the partitions' M6 straps
M6     horizontal  0.288 um  0.096 um  5.4 um    the top's own cells
M5     vertical    0.12 um   0.072 um  5.4 um    the top's own cells, the line cache macros'
                                                 M4 supply pins
=====  ==========  ========  ========  ========  ===============================================

Each net has one strap in every 5.4 um pitch on M8 and M9, VDD and VSS
alternating. The M9 straps run from y = 4.88 um to 330.48 um and the M8
straps from x = 2.48 um to 465.48 um, and the abstract gives every one of
them as a pin shape. M8 and
M9 are not blocked in the abstract, so the chip may run its own grid or
bump connections there, spaced from the pins.

The sign-off drop analysis assumes a flip-chip bump array over the macro: a
square grid of 43.2 um (eight M9 pitches), VDD and VSS alternating like a
chess board, each bump a 16 um pad over straps of its own net. Each bump
feeds the M9 straps under its pad at points 4 um apart. The chip's bump map
must give the macro at least this density, because the M9 straps are thin
(about 0.4 ohm a square) and carry the current across the die.

The static drop allowed from the bumps to the cells is 3% of VDD on each
rail. It is split between the levels, since their drops add: 2.0% for the
top's grid down to a partition's M6 straps and 1.0% inside a partition.

================  ===========  ====================  ====================
Level             Limit        VDD, measured         VSS, measured
================  ===========  ====================  ====================
top               2.0%         1.43% (T14)           1.17% (T14)
partition         1.0%         0.48% (R10)           0.52% (R10)
================  ===========  ====================  ====================

The partition's drop is that of its signed-off run R10, and the top's that
of the delivered top T14 in a run of the static drop check alone, both
static, from the bump feed points above. T14's worst points lie at
(354.6, 232.5) um for VDD and (318.2, 249.5) um for VSS, in the middle band
east of the crossbar column. The analysis takes 4 mW for each line cache
macro and 1.2 mW for each register file of a partition, which are
estimates.

Floorplan
=========

The die is 475.20 x 334.80 um, long east to west, with a margin of 1.08 um
between the die's edge and the rows. It stands in three bands: the partitions
``u_part0`` and ``u_part1`` in the north, the line cache in two bank rows
with the through-bus's gap row between them in the middle, and ``u_part2``
and ``u_part3`` in the south. The crossbar column runs north to south
through the middle of the middle band.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
partitions                  231.12 x 64.8 um each, 10.8 um apart east to west
channel between partitions  no rows and no cells, so that nothing is placed where only
                            the die's edge could reach it
line cache macros           33.25 x 84 um, a halo of 1.0 um for taps and the macro grid
gap row                     24 um, carrying the through-bus on M4 and M6 and holding the
                            two stations in placement regions
signal layers               M1 to M7 in the top, M1 to M6 inside a partition, so only
                            M7 crosses a partition; the SRAMs block M1 to M4
supply layers               M8 and M9 (and the straps on M5 to M7)
pins                        north and south on M7, west and east on M4 and M6
==========================  ===========================================================

Timing figures
==============

The figures below are those of run H6 (hand-off run record), which read
back the hand-off views of T14, the final top on the signed-off partition
R10. They show where the macro stands and are not limits for the chip. All
are read from the hand-off files. The top's slacks are the timer's, with
the partitions by their timing views, and the flat slacks the layout
tool's, with the partition's netlist and parasitics under each instance.
The arrivals are the timer's, from the session that wrote each corner's
constraints. The setup slack at SS and the hold slacks rest on the line
cache macros' and the register files' typical views, whose setup and hold
checks are derated by 10%, and are estimates.

======================================  ==========  ==========  ==========
Figure (functional mode)                SS          TT          FF
======================================  ==========  ==========  ==========
mean arrival of ``clk`` at registers    501.6 ps    379.4 ps    310.1 ps
mean arrival of ``ctrl_clk``            538.5 ps    397.2 ps    313.2 ps
setup slack, top                        5.0 ps      124.3 ps    179.5 ps
hold slack, top                         10.6 ps     13.3 ps     9.0 ps
setup slack, flat                       5.1 ps      124.3 ps    179.4 ps
hold slack, flat                        10.7 ps     11.3 ps     6.2 ps
``clk`` to ``ctrl_clk``, setup slack    304.8 ps    404.0 ps    451.2 ps
``clk`` to ``ctrl_clk``, hold slack     31.2 ps     17.8 ps     16.0 ps
``ctrl_clk`` to ``clk``, setup slack    93.8 ps     260.9 ps    352.4 ps
``ctrl_clk`` to ``clk``, hold slack     90.1 ps     54.8 ps     29.2 ps
======================================  ==========  ==========  ==========

The worst setup path at SS runs from a bank arbiter's order register
(``u_xbar.g_bank[5].u_arbiter.order[62]``) into a line cache macro's
address. The flat hold slack at TT and FF is lower than the top's because
it includes the partition's own paths. The arrivals are those at which the
port budgets of each corner's constraints count, so a chip register that
talks to a ``clk`` port should see its clock edge 501.6 ps after the edge
at the ``clk`` port at SS. An earlier or a later edge there moves time
between the chip's budget and the macro's.

No port's arc in the timing views passes a line cache macro, because every
port is registered ahead of and behind the macros. In H6 the minimum period
of each view is set by a path into a line cache macro: at SS from that
arbiter register into a bank's address (5.1 ps of slack in the view's
session), at TT and FF from a refill register into the write data (147.3
and 224.7 ps). The macros' only timing view is typical, so these views
mark the ``clk`` pin's arcs as estimates in a comment, and their
libraries' comments say so.
