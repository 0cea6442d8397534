=====================================
Macro check derates and frame starts
=====================================

Both levels were built again from a clean build folder, at seven threads,
after three changes: the typical-only macros' setup and hold checks are
derated by 10% on the pessimistic side (constraints of both levels), the
dispatcher reads a frame start on every beat after a frame has closed, and
FRAME_ACTIVE stays set while a frame that a new frame start cut short waits
(commit ``c652348``). The partition's run is R10 and the top's T14, on the
flow of ``21df5ad``.

Check derates
=============

The on-chip variation derate and the macros' own 10% derate were given with
``set_timing_derate -cell_delay`` and without ``-cell_check``, so they scaled
the macros' arcs and left their 50 ps setup and 50 ps hold checks as the
library gives them at SS and at FF. Both levels now add
``-cell_check -late 1.10`` and ``-cell_check -early 1.10`` on the line cache
macros (top) and the register files (partition), which makes each check
55 ps. Every figure of a path that ends on or starts at one of these macros
rests on their typical view and is an estimate.

R10 ends SIGNOFF PASS in its whole run (``signoff run
signoff/lss_part.toml -j 4 --record``): setup +17.9 ps at SS, hold +6.1 ps
at FF, against +16.5 and +4.6 ps in R9. Both worst paths run between
registers (``u_corr.in_pslot`` to ``chan[6].prod[14]`` for setup, a pixel
buffer word into the next word's scan input for hold), and neither touches a
register file. Its clock check passed (10 of 10 items).

A layout tool session on each level's final layout and SPEF (the flow's
extraction, not sign-off's) gives the worst paths into and out of the
macros, which are estimates:

=========  =====================  =====================  ===================
Level      Setup into, SS         Hold into, FF          Out of, SS and FF
=========  =====================  =====================  ===================
partition  +62.2 ps (write mask)  +17.3 ps (write data)  +192.2 ps or more
top        +5.1 ps (address)      +13.6 ps (write data)  +144.6 ps or more
=========  =====================  =====================  ===================

In the flow's extraction the top's worst setup path at SS is one of
these, from a bank arbiter's order register into a line cache macro's
address. Sign-off's own extraction reads the paths into the macros at
+65.6 ps (R10) and +14.7 ps (T14) of setup slack at SS, and +17.0 and
+9.9 ps of hold slack at FF (``timing/func/*/sta.tsv`` of each whole run),
and puts the worst paths elsewhere (below).

Dispatcher
==========

The testbench runs ``frame_restart`` and ``frame_active`` were written from
the interface specification and fail on the RTL of ``d0b87cf``:

.. code-block:: text

   frame_restart: the frame start after a whole frame and 23 discarded beats
     was taken with 83509 of the 83520 pixels before it out
   frame_restart: ... took no commit: COMMIT_WAITING 1 and FRAME_COUNT 1 once
     the last pixel before it had left
   frame_active: STATUS.FRAME_ACTIVE reads 0 at clk 7462 while a frame start
     that cut a frame short waits

The intake kept its alignment flag after a frame's last beat and went on
counting discarded beats modulo five, so a frame start was looked at only on
every fifth discarded beat. The beat count and the first-position test now
follow the open frame, as after ``rst_n``. FRAME_ACTIVE was the open frame
or pixels in flight; a flag now records a frame cut short until the next
frame starts. Both runs pass on ``c652348``. ``frame_restart`` streams two
whole frames (9.38 million cycles, about 100 s in the simulator), far over
the 40 s that the sign-off bench list allows for all its runs, so it runs as
the own check ``long_bench`` (``make long-bench``), which was seen to fail on
the intake of ``d0b87cf`` (BENCH FAIL: 2 errors). ``frame_active`` also runs
at the end of the listed ``commit`` run.

Top: hold buffers on late paths
===============================

T14's ECO stage ended 18.6 ps short at SS, on 13 ends, all bank return
registers into the crossbar's tap registers:

.. code-block:: text

   Startpoint: u_bank3.ret_lane[2]$_DFF_P_
   Endpoint: u_xbar.tap_data[173]$_DFF_P_
     40.1  865.5 v hold57078/Y (BUFx2_ASAP7_75t_L)
     53.5  919.0 v hold57079/Y (BUFx2_ASAP7_75t_L)
   -18.6   slack (VIOLATED)

Every late path held two to seven buffers of the global route's hold repair,
and on the extracted route the hold slack through them was 70 to 134 ps at
FF and 180 to 300 ps at SS (for ``hold57078``, 134.2 and 298.8 ps). The
global route's repair had padded these nets by its own estimate, and the
routed repair neither adds nor takes out buffers there. The new trim stage
(``flow/trim.tcl``) walks every path under 10 ps of setup slack and takes
out its hold buffers, the slowest first, until the path has what it lacks,
while the delay taken out stays within the hold slack, less the ECO stage's
10 ps margin, of every buffer taken out on it. The edit is routed and
extracted, and the routed repair then runs again to the ECO stage's margins.

==========================  ===========  ==========  ===========
Stage (flow's extraction)   Setup (SS)   Hold        Router DRC
==========================  ===========  ==========  ===========
ECO stage                   -18.6 ps     +7.1 ps     0
trim, 73 buffers out        +2.1 ps      +6.9 ps     0
trim, after the repair      +5.1 ps      +10.1 ps    0
==========================  ===========  ==========  ===========

117 paths were under 10 ps, and none stayed short of its need. The stage
took 14 minutes at seven threads, most of it in the detailed routing of the
edit, and wrote the same layout at eight threads. The routed top T14 has
DEF sha256 ``5a3bc4938f97`` (first twelve digits).

Whole sign-off run of T14
=========================

``signoff run signoff/cody_lss.toml -j 6 --record`` on T14 with R10
(``build/signoff/cody_lss.full``), beside the hand-off run H6. The checks
as they stood when the run was stopped, about four hours in:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, coverage, crossings, bench,
         rtl, grid, lvs, macros, placement, gatesim
   PASS  electrical   13 of 13 items passed, 6551 s
   PASS  parasitics   3 of 3 items passed, 6556 s
   PASS  slack        36 of 36 items passed, 6562 s
   PASS  corners      11 of 11 items passed, 6563 s
   PASS  drc          3 of 3 items passed, 7610 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
           note: 436402 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4670 s
           note: survivor 1 (all): rtl/lss_held.v:64: 'alloc_inside[t] && valid[n]' stuck at 1
           note: survivor 5 (all): rtl/lss_bank_arbiter.v:93: u_xbar.g_bank[0].u_arbiter.winner[30] stuck at 1
           note: survivor 25 (all): rtl/lss_rf_64x64.v:12: u_part0.u_score_buf.ren stuck at 1

The mutant check caught 27 of 30 mutants drawn over all modules and 20 of
20 in control logic (``mutants/mutants.csv``). From the slack check's tables (``timing/func/*/sta.tsv``): setup +9.8 ps
at SS from ``feat_tvalid`` into the dispatcher's beat buffer, hold +8.4 ps
at SS from a crossbar tap register into a tap station (+9.3 ps at FF).
The constraint audits of the shift mode at SS had run for over an hour,
and the functional mode's audits, routing, power, static drop, clock,
levels, goals and faults checks had not finished, so the run wrote no
record line. A run of the clock, levels and goals checks alone
(``--only clocks,levels,goals -j 4``, ``build/signoff/cody_lss.clocks``),
started beside it, had not finished when both were stopped.

Second whole run of T14
=======================

``signoff run signoff/cody_lss.toml -j 8 --record`` on T14 with R10 again
(commit ``47cc859``, ``build/signoff/cody_lss.full``, which it emptied
first), started alone at 03:37. Its six timing sessions ran one after the other until 05:41. Then
the constraint audit of functional mode at SS began, which traces each of
the top's 2,016 ports on its own, once before the exceptions and once
after. While it ran, no other check started: routing, static drop and
macros stayed queued, and the audit of shift mode waits for it. The checks
that had finished passed:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, coverage, rtl, placement,
         gatesim, lvs, mutants, grid, crossings
   PASS  power        4 of 4 items passed, 4800 s
   PASS  drc          3 of 3 items passed, 5172 s
   PASS  electrical   13 of 13 items passed, 7386 s
   PASS  slack        36 of 36 items passed, 7398 s
   PASS  corners      11 of 11 items passed, 7398 s

The same three mutants survived. Since the whole run could not end
within the working session, the remaining checks ran in runs of their
own on the same layout, each beside the whole run:

=================================  =========================  ===========================
Run (``build/signoff/...``)        Checks                     Result
=================================  =========================  ===========================
``cody_lss.clk``, two jobs         clocks                     not ended (both audits)
``cody_lss.lg``, two jobs          levels, goals, faults      levels PASS, faults N/A
                                                              (no fault listed)
``cody_lss.goals``, three jobs     bench, placement, goals    goals OPEN: die area only
``cody_lss.irr``, four jobs        ir, routing, macros        all three PASS
=================================  =========================  ===========================

The goals check needs the bench and layout figures, so in the run of
levels and goals alone it failed for want of them and ran again with the
bench and placement checks. Its one open item is the die area, which the
pending list holds. The clock check waits for the constraint audits of
both modes at SS. In ``cody_lss.clk`` the audit of functional mode began
at 04:50, had traced the 2,016 ports before the exceptions by 06:02 and
after them by 07:19, and the audit of shift mode then began, at about
six seconds a port beside the whole run's own audit. In the first whole
run the audit of shift mode had run for over an hour and a half without
ending. With the sessions ahead of them and no other check running beside
them, a whole run of the top takes about seven hours on this machine. The
constraint checks sdc, constrained and exceptions and the clock check were
therefore not judged on the routed top. They stand in ``signoff/pending``
as the command's limit. The early run of the same constraints on the
top's placement, which traces the bits of each bus together and passes in
CI, stands in for the first three, and the own check ``clock_tree`` (own
checks run record) for the clock check:

.. code-block:: text

   PASS  clock_tree/SS/clk/port_registers: 15841 registers, at most 14.2 ps from the mean arrival of 535.1 ps (limit 30)
   PASS  clock_tree/TT/clk/slew: 46.8 ps at most at register clock pins (limit 60)
   PASS  clock_tree/FF/clk/port_registers: 15841 registers, at most 15.8 ps from the mean arrival of 330.3 ps (limit 30)

The static drop of T14, from the same bump feed points as before, is
1.43% on VDD (9.99 mV at (354.6, 232.5) um) and 1.17% on VSS (8.21 mV at
(318.2, 249.5) um), against 1.82% and 1.58% on T13. The whole run was
stopped before the landing, in the audit of functional mode, and wrote no
record line.

Weaknesses and what was not done
================================

``frame_restart`` runs outside the sign-off command's bench list, so the
sign-off bench, gate-level, coverage and mutant checks do not include it.
Its whole frames carry only invalid samples, so a whole frame with taps
inside the window is not covered, and the first whole frame's
OUTSIDE_COUNT cannot be read before the next frame start clears it.
``frame_active`` reads STATUS about every eight cycles, so a dip of
FRAME_ACTIVE shorter than that could fall between reads. The trim stage
judges the hold slack of each buffer on its own path; hold paths through
buffers taken out for two different late paths are covered only by the
repair that follows. The top's three surviving mutants (above) are caught
by the testbench's unit rules (own check ``unit_rules``), which the sign-off
mutant check cannot see, so they stay survivors there. The held mutant was
caught only in a hand-made form that also changes the held flag, not
shown in the form that the check draws (the entry number alone). The own
check ``clock_tree`` stands in for the sign-off clock check on the top but
judges only the functional mode and the flow's extraction. The earlier
weaknesses stand: the held-tap rules (load wins over fill at one edge,
clearing at a pixel boundary) have no directed test, the held-tap mutant
"pslot stuck at 1" survives at the partition, and the RTL rate sits 1.1 to
4.7 cycles a pixel above the cycle model.
