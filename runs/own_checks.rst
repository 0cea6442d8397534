==========
Own checks
==========

Run K1 took the project's own checks over the placed netlists and DEFs of
both levels (P1 and C3) and over the RTL, on commit ``7d16714``, with
``make checks`` at two threads in 20 s of wall time. The floorplan rules
depend on the placed databases, so make was given ``-o`` on both of them to
take the placed levels as they stood. Every check has a self-test that
breaks a copy of its input in the build folder, and every self-test saw its
check fail.

=======================  ==========================================  ==================================  ======
Check                    Measured                                    Limit                               Result
=======================  ==========================================  ==================================  ======
scan shift, partition    8 of 8 chains, 1,245 and 1,246 flops        pattern after exactly the chain's   pass
                                                                     length, with its inversion
scan shift, top          40 of 40 chains, 1,245 to 2,088 flops       as above                            pass
four-state reset         8 of 59 control signals unknown, then 0      none unknown                        pass
bank access              6 cycles from E0 to E6 at every bank        6 cycles                            pass
through-bus              3 cycles edge to edge over 400 beats        3 cycles                            pass
floorplan, partition     24 of 24 rules pass                         as in the rules                     pass
floorplan, top           38 of 38 rules pass                         as in the rules                     pass
=======================  ==========================================  ==================================  ======

Scan shift
==========

The bench starts every flop at X, holds ``scan_en`` high with the functional
inputs left floating, and shifts one pseudo-random bit a chain and cycle for
the longest chain plus 64 cycles. A chain's output turns known exactly when
the first bit arrives, so the first known edge gives its length, and the
output must then follow the input bit for bit. Every stage is an SDFH, whose
only output is QN, so a chain of odd length inverts. The lengths come from
the stitch report in each level's placement log. The top runs with the
partition's netlist linked in, so chains 0 to 31 pass through the top's
buffers into the partitions and back.

.. code-block:: text

   PASS  scan_shift/chain_3: 1246 flops, pattern after 1246 edges, not inverted, 907 of 907 bits
   PASS  scan_shift/chain_39: 2088 flops, pattern after 2088 edges, not inverted, 65 of 65 bits
   PASS  scan_shift_simulation lss_part: 8 of 8 chains show the pattern after exactly their length (1245 to 1246 flops), build/lss_part/4_place.v
   PASS  scan_shift_simulation cody_lss: 40 of 40 chains show the pattern after exactly their length (1245 to 2088 flops), build/cody_lss/4_place.v

The kit's Verilog models come in RVT only. The check simulates a copy of
each netlist that names the RVT twin of every LVT and SLVT cell, which has
the same function. The score buffer's model reports a read and a write of one
word at one edge 13 times in the top's run, since the shifted data drives its
enables at random. These are kept in the log and are not faults of the
chains.

Four-state reset
================

From an all-X start every reset is held low for the minimum length of the
specification's reset table, all from the first edge, with every other input
idle. The bench samples the top's handshake, valid, last, user, response and
interrupt outputs and the control signals at each partition's ports in both
directions (valid, last, credit and row-done) mid-cycle for 64 cycles after
the last release. 51 of the 59 signals are known throughout. The other eight
stay unknown until their first transfer:

===========================  ==========================================  =========================
Signal                       Register                                    Loaded
===========================  ==========================================  =========================
``prob_tlast``,              probability stream output register          with each beat
``prob_tuser``               (``lss_collect``)
``csr_bresp``                write response error bit (``lss_csr``)      with each write response
``csr_rresp``                read response error bit (``lss_csr``)       with each read response
``pix_last`` of each         pixel station's output register             with each pixel word
partition                    (``lss_pix_station``)
===========================  ==========================================  =========================

Each is read only together with its valid, which is known, so no transfer
goes wrong. The check's rule asks for every last, user and error output to be
known after reset, though. The eight registers now take the reset of their
valid (``prob_rst_n``, ``ctrl_rst_n`` and ``rst_n``), and ``pix_last`` moved
from the station's gated clock, which does not run in reset, to its valid's
register. After that change the check passes:

.. code-block:: text

   PASS  four_state_reset_check: 0 of 59 control signals unknown after reset, 64 cycles after the last release

The testbench's eleven runs pass on the changed RTL (64.05 cycles a pixel).

Bank access
===========

A stand-in for the partition keeps the partition's two port registers, the
request register (E0) and the tap input register (E6), and the bench sends
one request at a time from each of the eight lanes to both macros of every
bank, 128 requests in all. It checks that no refill write or other request is
in flight, that only the named bank answers and that the tag comes back.

.. code-block:: text

   PASS  bank_latency/bank_0: 6 to 6 cycles over 16 of 16 requests
   PASS  bank_latency/bank_7: 6 to 6 cycles over 16 of 16 requests
   PASS  bank_latency: 6 cycles from E0 to E6 at worst over 8 banks, from every lane to both macros without contention (limit 6)

The RTL has no distance, so the farthest bank measures the same six cycles
as the nearest. Whether its wires close in one cycle a stage is a timing
question for the routed layout.

Through-bus
===========

The bench launches 400 numbered beats from a west register, 32 back to back
and then with random gaps, and captures them in an east register. Every beat
arrived with its data three edges after its launch. The interface has one
bus, west to east.

.. code-block:: text

   PASS  through_bus/beats: 400 of 400 beats arrived with their data, 0 faults
   PASS  through_bus_latency: 3 to 3 cycles edge to edge, west to east, over 400 beats (limit 3); the interface has no east-to-west bus

Floorplan rules
===============

The floorplan check gained the rules below. The existing SLVT share rule
gained its first self-test.

=====================  ==============================================  ================  =================
Rule                   Measure                                         Limit             Measured
=====================  ==============================================  ================  =================
``utilization/start``  synthesized cells over the partition's          62%               57.7%
                       outline less the register files
``channels/*_banks``   strip between each partition and its bank row   12 um             5.40 and 5.64 um
``scan/count``         chains of the level on their ports, and at      8 a level, 32     8 and 8, 32
                       the top the partition chains joined at the      joined
                       partitions' pins
``scan/lengths``       every chain the even cut of the level's scan    1,245 or 1,246;   as the limit
                       flops                                           2,087 or 2,088
=====================  ==============================================  ================  =================

The partition's synthesized cells fill 61.9% of the rows outside the macro
halos, which the rule reports beside its figure.

Self-tests
==========

=============  =================================================  ===============================================
Check          Broken copy                                        Result
=============  =================================================  ===============================================
scan shift     partition chain 3 skips its first flop             chain 3 shows the pattern after 1,245 edges,
                                                                  inverted, and fails
reset          ``prob_tvalid`` without ``prob_rst_n``             ``prob_tvalid`` unknown in 64 of 64 cycles,
                                                                  fails
bank access    return station's valid one cycle late              7 cycles at every bank, fails
through-bus    one more stage in each station                     5 cycles, fails
floorplan      a third of the partition's LVT cells as SLVT,      SLVT 47.3%, start utilization 115.4%, chain
               its synthesized cells twice, chain 1 two flops     lengths 0 and 1,244, 7 chains on their ports,
               short, chain 3 cut, the top's ``u_part1`` 2 um     channels 12.78 and 12.40 um, 31 of 32
               east and ``u_part3`` 7 um south, and top chain     partition chains joined; each rule fails
               10 cut at ``u_part1``'s pin
=============  =================================================  ===============================================

Not covered
===========

The scan check ran on the placed netlists only. ``NETLIST_STAGE`` points it
at the routed ones once they exist. It simulates shift without delays, so it
says nothing of hold in shift mode, and no capture cycle or test pattern was
simulated. The reset, bank and through-bus checks ran on the RTL, not on a
netlist. The bank check has no contention case, which the testbench's rate
figure covers. The IR-drop split and flat timing over both levels need routed
layouts with parasitics and were not run.

Routed levels (K2)
==================

``make checks-ci checks-selftest`` ran on the routed netlists of R5 and T3
(commit ``07a975a``, in a fresh clone's CI build). The scan shift simulation
passes on all 8 chains of the partition and all 40 of the top with the
partition's routed netlist linked in. Bank access, through-bus and the
four-state reset check pass as in K1. Flat timing cannot run, since the
top's layout of T3 does not extract and has no SPEF:

.. code-block:: text

   PASS  scan_shift_simulation cody_lss: 40 of 40 chains show the pattern after exactly their length (1245 to 2088 flops), build/cody_lss/8_final.v
   FAIL  flat_timing/slow/inputs: build/cody_lss/8_final.spef is missing
   OPEN  flat_timing: failed (status 2) and listed in signoff/pending

The scan self-test breaks a direct link of a chain in the placed netlist,
since hold repair puts buffers into the routed chains. The flat timing
self-test sees its check fail on a missing partition SPEF; its case of a
200 ps clock cannot run without the top's SPEF and counts as open with the
check.

Whole-frame testbench runs
==========================

``make long-bench`` runs the top's testbench with ``+test=frame_restart``
in the four-state simulator, with the clock period that the sign-off bench
check gives, and passes when the run's last line is BENCH PASS with no
BENCH FAIL. It has no self-test of its own. On commit ``43f5e3f`` it
passed on the RTL in about two minutes at two threads and failed on a copy
of the RTL with the intake of ``d0b87cf``:

.. code-block:: text

   PASS  bench/frame_restart: BENCH PASS
   FAIL  bench/frame_restart: BENCH FAIL: 2 errors

Unit rules
==========

The top's testbench holds three rule checkers for units inside the
design, compiled only with ``LSS_UNIT_RULES``, since the sign-off bench
check fails a bench that reaches inside the design (``bench/inside``).
They are bound into every instance of their unit:

========================  ===================================================
Checker                   Rule
========================  ===================================================
``lss_arbiter_rules``     each of the eight bank arbiters grants at most one
                          lane, only a lane that bids at the oldest position,
                          and exactly one when that position has a bidder and
                          no refill write takes the bank
``lss_held_rules``        at each lookup of the eight lanes, a tap is held
                          exactly when it is inside and a valid entry has its
                          pixel slot, bank and word, and names such an entry
``lss_score_read_rules``  each partition's score buffer is read exactly in
                          the cycles whose word the softmax takes at the next
                          edge
========================  ===================================================

``make unit-rules`` runs ``+test=outside`` and ``+test=reset_npu_prob``
with the rules in the four-state simulator and passes when both end with
BENCH PASS (own check ``unit_rules``, in CI and ``make checks``). Its
self-test ``make unit-rules-selftest`` ties the register files' read
enable high in a copy of the RTL and sees the check fail. On commit
``7a98493`` both took 14 seconds together at two threads:

.. code-block:: text

   PASS  unit_rules/outside: BENCH PASS
   PASS  unit_rules/reset_npu_prob: BENCH PASS
     FAIL  unit_rules/reset_npu_prob: BENCH FAIL: 63124 errors
   PASS  the unit rules fail on a score buffer that reads in every cycle

Each checker was also run on a copy of the RTL with one of the top's three
surviving mutants of the sign-off mutant check put in by hand, in the
instance that the check drew. The whole bench list ran on each copy in the
two-state simulator that the sign-off bench uses, and the own check's runs
in the four-state one, where each mutant failed as well:

=========================================  ==============  ======================================
Mutant                                     Two-state runs  First line
                                           that fail
=========================================  ==============  ======================================
bank 0 arbiter, ``winner[30]`` stuck at 1  all 12          lanes 01000000 granted without a bid
                                                           at the oldest position
partition 2 lane 0 held lookup,            ``outside``     tap 2 held 1, inside 0, matched by a
``alloc_inside[t] && valid[n]`` stuck 1                    valid entry 0
partition 0 score buffer, ``ren`` stuck 1  all 12          score buffer read, and the word is not
                                                           taken
=========================================  ==============  ======================================

The sign-off mutant check still counts all three as survivors, since it
simulates its own netlist of the RTL, on which the rules are not bound.
No check at the top's ports catches them: the score buffer mutant changes
only power, and the arbiter mutant only the order in which bank 0 serves
lanes (61.67 against 62.07 cycles a pixel on the forward pose set). The held
mutant was put in by hand on the RTL's expression, which changes the whole
match of entry 1 for tap 2 and so the held flag too. The sign-off check
draws it in the logic of the entry number alone (``alloc_entry``), where a
tap that is not held never reads it, and whether the unit rules catch that
form was not shown. The catch of the hand-made form also rests on one
lookup in ``outside`` where entry 1's fields are still at their start
value (zero in the two-state simulator, unknown in the four-state one).

Clock tree of the routed top
============================

``make clock-tree`` times the routed top in functional mode at SS, TT and
FF, one session a corner, with the partitions and the line cache macros by
their timing views and the flow's extraction. It stands in for the
sign-off clock check on the top, which waits for constraint audits that do
not end within a working session there (``signoff/pending``). For each
clock it fails when a register of the top takes its clock from the clock
port's own net, when the slew at a register clock pin exceeds 60 ps at TT,
or when a register on a port path lies more than 30 ps from the mean
arrival at the clock's registers. Port paths are traced through any logic
from each input to the first registers and from each output back to the
last. ``scan_en`` and the resets reach every register, so every register
of the top is held to that bound. Its self-test connects one register's
clock pin to the clock port in a copy of the routed netlist and sees the
check fail. On T14 (commit ``72c5b3d``, about four minutes a corner):

.. code-block:: text

   PASS  clock_tree/SS/clk/port_registers: 15841 registers, at most 14.2 ps from the mean arrival of 535.1 ps (limit 30)
   PASS  clock_tree/TT/clk/slew: 46.8 ps at most at register clock pins (limit 60)
   PASS  clock_tree/TT/clk/port_registers: 15841 registers, at most 14.1 ps from the mean arrival of 404.5 ps (limit 30)
   PASS  clock_tree/FF/clk/port_registers: 15841 registers, at most 15.8 ps from the mean arrival of 330.3 ps (limit 30)
   PASS  clock_tree/SS/ctrl_clk/port_registers: 1120 registers, at most 1.3 ps from the mean arrival of 571.8 ps (limit 30)
     FAIL  clock_tree/SS/clk/tree: 1 of 15842 registers on the clock port's own net
     FAIL  clock_tree/SS/clk/port_registers: 15841 registers, at most 518.4 ps from the mean arrival of 535.1 ps (limit 30)
   PASS  the clock tree check fails on a register clocked from the port

It is not the sign-off check. Its arrivals are the late rise arrivals of
this session with the 5% derate, not the sign-off command's mean, and the
flow's extraction stands in for the command's own. It does not judge the
shift mode, and it counts the registers of the top only, not the
partitions' or the macros' clock pins.
