=========
Held taps
=========

Held taps were built as the specification's Held taps section gives them,
for the rate that the cycle model showed over 66 cycles a pixel (cycle model
run record, M2). Each lane has a new unit, ``lss_held``, with two entries and
a replay queue of four. ``lss_lane`` looks up the taps of a new sample and
sends a held tap to the queue in its issue phase, and ``lss_blend`` takes a
replay in a cycle without a tap from the correlation and fills an entry from
a fetched tap at its first stage. The crossbar, the ports and the bank
access pipeline are unchanged. The runs below are on commit ``f9735c6``.

Testbench
=========

All twelve runs of the top's testbench pass on the RTL (the sign-off
command's design and bench checks, ``cody_lss`` and ``lss_part``), and every
probability matches the reference model. The workload measures 62.09 cycles
a pixel.

=======================  ==============  ==============
Run                      without held    held taps
=======================  ==============  ==============
workload, cycles a       64.05           62.09
pixel (rows 1 and 2)
workload, cycles from    46,119          44,703
first beat to last
reset_core, reset_ctrl,  pass            pass
reset_noc,
reset_npu_prob,
reset_min, stress,
frames, outside,
commit, errors, refill
=======================  ==============  ==============

The workload gains less than the model's forward set at rows 0 and 1
(60.83 to 57.94), since the testbench figure also holds the pixel stream,
the NoC refill and the probability stream, which the model leaves out.

To see that the runs reach the held path, a copy of the RTL that gave every
replay a value of zero was run through the same bench (not committed). All
twelve runs failed on the first pixel, for example:

.. code-block:: text

   fail run/test=workload: BENCH FAIL: 4255 errors, after: BENCH ERROR at
   4804.863 ns (clk 6729): prob: workload pixel (0, 0) beat 0: bin 4 is 0x02,
   expected 0x01

Coverage of the top's runs is 99.585% of lines and 99.145% of branches, and
nothing in ``lss_held`` or in the changed lines of ``lss_lane`` and
``lss_blend`` is uncovered. At the partition every line (1,025) and every
branch (638) is covered. The four-state reset check passes (0 of 59
control signals unknown 64 cycles after the last release).

Synthesis
=========

The partition was synthesized with the flow's script at the SS corner, on
this commit and on the commit before held taps (``68f5dae``):

=====================  ==========  ==========  ==========  =====================
Netlist                Cells       Registers   Area (um2)  Slack by layout
                                                           estimate
=====================  ==========  ==========  ==========  =====================
``lss_part``, before   57,150      9,964       8,684.7     +7 ps
``lss_part``, held     58,551      10,236      8,859.1     +5 ps
=====================  ==========  ==========  ==========  =====================

Held taps add 1,401 cells, 272 registers and 174.4 um2, against the
specification's estimate of about 1,100 cells, 268 registers and 160 um2.
The partition stays under the planned 65,000 cells. The synthesis tool
proved its own netlist against the RTL. Its latest path by the layout
estimate runs into a lane's correlation products, where it ran through the
softmax before. Its slack by ideal clocks and fan-out
wires, before repair, is -131.7 ps against -185.9 ps before, on the path
from a lane's chain step to a sample slot's accumulator in both netlists.

Mutants
=======

The partition's mutant check (U7) catches 28 of 30 over all modules and 18
of 20 in control logic, against bars of 26 and 14 (U6 caught 29 and 18).
Two survivors are in ``lss_held``:

.. code-block:: text

   survivor 0 (all): rtl/lss_held.v:64: 'word[n] == alloc_word[9*t +: 9]'
   stuck at 0 ... in the logic of g_lane[1].u_lane.u_held.alloc_held
   survivor 12 (all): rtl/lss_held.v:64: g_lane[0].u_lane.u_held.pslot[0]
   stuck at 1 in 'pslot[n] == alloc_pslot' ...

Both only make a lookup miss, so fewer taps are held and every result stays
right. They change the rate alone, and the testbench judges the rate only
against 69 cycles a pixel, which the workload meets without held taps too.
A run that bounds the workload's rate more tightly would catch them. The
control survivors are in ``lss_part`` (``ob_word`` and ``free_slot``).

The top's mutant check (U8) catches 27 of 30 and 20 of 20 (U5 caught 28
and 19). Its one survivor in ``lss_held`` sets ``alloc_inside[t] &&
valid[n]`` to 1 where only the entry number of a held tap is formed. A later
entry that matches overrides that number, and a tap that is not held never
uses it, so the mutant should change nothing. The check did not prove that
within its time, and no separate proof was run. The other two survivors
are in the bank arbiter and the score buffer's read enable.

Review checks
=============

Three variants of ``lss_held`` were simulated on the RTL of commit
``3943791`` to find which runs reach the cases of the held-taps review
(design review, rows 21 to 23). None was committed. In the same set-up the
unchanged RTL passes the held-tap bench at partition 0 and ``partition
test=workload``.

=====================================  ========================================  ========
Variant                                Runs                                      Result
=====================================  ========================================  ========
fill needs valid                       partition test=workload, stress, frames,  fail
                                       outside, and test=workload
fill needs valid                       partition test=crowd, order, rows,        pass
                                       reset, and the held-tap bench at
                                       partition 0
fill wins over a load at one edge      the eight partition runs, the held-tap    pass
                                       bench at partitions 0 and 3,
                                       test=workload and test=frames
no clearing at a pixel's first sample  the held-tap bench at partition 0,        pass
                                       partition test=workload and outside,
                                       test=frames and test=outside
=====================================  ========================================  ========

The first variant stops the output, for example:

.. code-block:: text

   partition test=workload: BENCH ERROR at 14975.793 ns (clk 20974):
   watchdog: nothing out for 20000 cycles, 2 pixels owed, 2 in the partition
   test=workload: BENCH ERROR at 35105.595 ns (clk 49167): watchdog: no
   stream beat for 40000 cycles, 705 pixels owed, 697 to send, 0 bursts open

The other two change no result in these runs, so the load-and-fill rule and
the clearing at a pixel boundary are not covered. The clearing is most
likely never needed here because a pixel's first sample misses on every tap
and loads both entries, which replaces the old pixel's values.

Not run
=======

The partition was not placed, routed or signed off with held taps, so the
signed-off layout of R6 is of the RTL before them. Gate-level simulation and
the equivalence check of a routed netlist were not run, and the top was not
synthesized (its RTL is unchanged). No testbench run aims at a held-tap case
alone (a full replay queue, an entry with no free place, a reset in the
middle of a replay); the runs above reach the unit only through the ordinary
traffic.
