=======
Mutants
=======

The sign-off command's mutant check runs on each level, the top with its
testbench and the partition with its own since U12 (up to U11 the partition
was tested where it stands, by the top's testbench). It draws 30 mutants
over all modules and 20 more in control logic, and needs 26 of 30 and 14 of
20 caught. The draw depends on the RTL text alone, so U1 and U2 judged the
same 50 mutants; the reset changes of the four-state check drew anew for U3.

First run (U1)
==============

The first run used the testbench's eleven runs, at four threads in 12
minutes, on commit ``d296ddc``.

Its first attempt stopped before any mutant: the unmutated workload run
failed on the RTL as the mutant tool reads it, with bins 8, 40, 72 and 104
of every pixel reading zero. The cause was one write in the probability
collect whose position depends on a signal
(``stage_data[64*word[1:0] +: 64] <= ...``). The tool's netlist form of that
write is a select that starts out of range, which the simulator reads as
zero, so words 1 to 3 of each beat were lost. The write now goes through four
constant selects, which is the same logic. The testbench still passes in
every run, with 64.05 cycles a pixel.

Second run (U2)
===============

The testbench gained a twelfth run, ``test=refill``, and two checks that
every run applies. The NoC model checks each row request against the
feature stream: row r replaces row r - 10 in the line cache, so it may be
requested only after pixel (359, r - 10 - OFF) has been taken, since no
partition can finish that row earlier. The refill run holds pixel (359, 0)
back while the other 359 pixels of row 0 are scored, which leaves partition
3 as the only one that has not finished the row, and row 10 must then wait.
The same run sends error responses on two beats in a row, once with the
first beat before a rising ``ctrl_clk`` edge and once before a falling one,
and expects NOC_ERROR after each pair. It ends with a frame of the new case
``above`` (OFF of -8). The workload run now also fails above the limit of
69 cycles a pixel.

The run took 14 minutes at three threads on commit ``6e5a7e7``
(``build/signoff/tests_mut1``).

=====================  ========  ========  ======
Draw                   U1        U2        Bar
=====================  ========  ========  ======
all modules            25 of 30  27 of 30  26
control logic          19 of 20  19 of 20  14
=====================  ========  ========  ======

Both new catches fail in the refill run::

   csr: IRQ_STATUS after two error beats in a row (ctrl_clk 1) reads 0x00000001 (mask 0x00000004), expected 0x00000004
   noc: row 10 of still is requested before pixel (359, 0) was taken on the feature stream

With ``error_hold`` stuck at 0 the refill toggles its error event on two
cycles in a row, and the register clock, at half the rate, can see the level
unchanged. With ``done_q[3]`` inverted the count of rows finished by
partition 3 runs every cycle, so the refill goes one row ahead of that
partition.

Survivors
=========

=============================================  ===================================  ======
Place                                          Change                               Draw
=============================================  ===================================  ======
``lss_bank_arbiter`` of bank 0, ``won`` of     ``winner[30]`` stuck at 1            all
lane 6
``lss_pix_station`` of partition 2,            stuck at 1                           all
``out_cfg_valid``
``lss_blend`` of partition 3 lane 0,           bit 5 of the select's index          all
``slot_count[3*acc_slot +: 3]``                inverted
``lss_xbar``, ``granted`` of lane 4 at         stuck at 0 for banks 0 to 3          control
position 2
=============================================  ===================================  ======

The arbiter and grant survivors change only the order in which banks serve
lanes. The first makes lane 6 last in bank 0's round robin after every cycle
in which bank 0 has no bid at positions 0 to 2, and the second makes lane 4
refuse its third entry's grants from banks 0 to 3, which the bank then
reads and drops. The tags hide the order from the ports, the interface
specification leaves the order free, and the workload moves from 64.05 to
64.61 and 63.76 cycles a pixel. No check drawn from the specification
tells them apart.

The pixel station's cfg valid, held high, makes partition 2 rewrite the last
register word that the station holds (GROUP_HI) in every cycle. Every frame
writes all fifteen words before its first pixel, so nothing at the top's
ports changes. It shows only at the partition's ports, which the testbench
cannot reach.

The blend survivor sets bit 5 of a six-bit signed index into a 24-bit
vector, which moves the select out of range. The simulator that the check
uses drops that bit, so the mutated design simulates exactly as the
original (the same 64.05 cycles a pixel and the same result in every run).
A small test case showed the same select reading unknown in Icarus Verilog
and the in-range value in Verilator.

Third run and the partition (U3, U4)
====================================

After the reset changes of the four-state check, the top ran again on commit
``f9ad233`` at three threads in 13 minutes (``build/signoff/lead_mut2``),
and the partition for the first time (``build/signoff/lead_part_mut``, 6
minutes).

=====================  ========  ========  ======
Draw                   U3 top    U4 part.  Bar
=====================  ========  ========  ======
all modules            28 of 30  28 of 30  26
control logic          19 of 20  17 of 20  14
=====================  ========  ========  ======

The top's survivors are the arbiter's ``winner[30]`` stuck at 1, the blend's
index bit 5 and the crossbar's ``granted`` stuck at 0, as above. The
partition's five survivors have no test yet:

.. code-block:: text

   survivor 18 (all): rtl/lss_blend.v:83: g_lane[0].u_lane.u_blend.digit[1].group[1].low stuck at 0 in 'mid && low'
   survivor 29 (all): rtl/lss_part.v:510: bit 3 of a constant inverted in 'ob_word == 4'd13'
   survivor 94 (control): rtl/lss_part.v:485: 'ob_word == 4'd13' inverted, in the logic of ob_word
   survivor 106 (control): rtl/lss_part.v:399: free_slot inverted
   survivor 108 (control): rtl/lss_blend.v:216: g_lane[1].u_lane.u_blend.slot[7].pick_hit stuck at 0

The refill run's rows-done check reaches only partition 3's flag, since
partition 3 finishes every row last in stream order; a mutant in the flags
of partitions 0 to 2 would likely survive.

Fourth run at both levels (U5, U6)
==================================

The partition's survivors of U4 were each traced to what they change at the
top's ports, and the testbench gained stimulus for the two that change
something there. Both runs used commit ``39608fa`` at three threads: the top
in 14 minutes (``build/signoff/t2_mut``) and the partition in 6.5 minutes
(``build/signoff/t2_part_mut``).

=====================  ========  ========  ========  ========  ======
Draw                   U3 top    U5 top    U4 part.  U6 part.  Bar
=====================  ========  ========  ========  ========  ======
all modules            28 of 30  28 of 30  28 of 30  29 of 30  26
control logic          19 of 20  19 of 20  17 of 20  18 of 20  14
=====================  ========  ========  ========  ========  ======

The top's draw holds none of the new catches, so U5 repeats U3.

Weight sets
-----------

The blend forms e_t from radix-4 digits of each group weight. Survivor 18
zeroes digit 1 of group 1 when its three bits read 011 (a digit of +2), and
no case had such a weight: the seven cases' weights showed 120 of the 224
digit patterns (eight groups, four patterns of digit 0 and eight of digits 1
to 3). The new case ``weights`` holds eight frames of the same 16 pixels that
differ in GROUP_LO and GROUP_HI alone, and over the eight frames every digit
of every group takes each of its patterns. Its pose gives each bin its own
taps, since with the same taps for every bin a wrong digit moves all scores
of a pixel alike and the softmax cancels it. The reference model shows every
wrong digit value, in any group and for either lane, changing some
probability of partition 0's four pixels in those frames (1,792 of 1,792
cases). The frames run ends with the eight frames::

   prob: weights pixel (0, 0) beat 0: bin 7 is 0x09, expected 0x08

Crowded banks
-------------

With ``pick_hit`` of slot 7 stuck at 0, a score of slot 7 is handed over
twice and the second take frees the slot again, even under a sample that has
just taken it. The earlier runs used slot 7 of that lane rarely. The new case
``crowd`` puts every pixel of row y on columns 2y to 2y + 6 of rows y and
y + 1, so the eight lanes meet on a few banks and hold all their sample
slots. The refill run ends with four rows of it::

   prob: crowd pixel (0, 0) beat 0: bin 1 is 0x05, expected 0x04

The same frame answers the open point of U4 about the rows-done flags. A
partition's flag can only show at the ports through what a refill that runs
ahead of that partition overwrites, and only while that partition finishes
the row last. No port tells which partition finishes last: pixels reach the
partitions in stream order and every stage behind them keeps that order, so
a held pixel holds all later ones and the feature-stream check can only ever
name partition 3. In the crowd frame the last pixels of row y read the
columns that the first bursts of row y + 10 write into row y's slot, and the
NoC answers after four cycles, so an early refill changes their
probabilities. Bank arbitration decides which partition finishes a row last:

======  ==================  ==========================
Row     Last to finish      Ahead of the next (cycles)
======  ==================  ==========================
0       partition 1         110
1       partition 3         62
2       partition 2         43
3       partition 2         90
======  ==================  ==========================

This order was read with a monitor on the partitions' flags outside the
testbench, and the flags were checked with copies of the RTL in which the
refill sees one partition's flag inverted, a change that the sign-off draw
did not hold. Partitions 1 and 2 fail the crowd frame, partition 3 fails the
existing hold of pixel (359, 0), and partition 0 passes, since it finishes
every crowded row first. Of the other poses tried, the three in which
partition 0 finished a row last (by 95 to 166 cycles) never left partition 1
last, and a NoC latency of two cycles made partition 0 last by 15 cycles
only, too little for the overwrite to land before its last reads. Any change
to the arbitration can move this order. A flag stuck at 0 fails the existing
check that row 10 is requested once row 0 is finished (checked the same way
for partitions 0 and 1).

The weight sets and the crowd frame add 6.9 s of simulation: the twelve
runs now take 19.3 s in the bench check at the top
(``build/signoff/t2_bench``, 12.4 s before in ``build/signoff/t2_bench0``)
and 17.5 s at the partition (``build/signoff/t2_part_bench``), against the
limit of 40 s.

Survivors left
--------------

==========================================  ===================================  =========  =======
Place                                       Change                               Level      Draw
==========================================  ===================================  =========  =======
``lss_part``, ``issue_last``                bit 3 of 13 inverted in              partition  all
                                            ``ob_word == 4'd13``
``lss_part``, ``ob_word``                   ``ob_word == 4'd13`` inverted        partition  control
``lss_part``, ``free_slot``                 inverted                             partition  control
``lss_bank_arbiter`` of bank 0, ``won`` of  ``winner[30]`` stuck at 1            top        all
lane 6
``lss_blend`` of partition 3 lane 0,        bit 5 of the select's index          top        all
``slot_count[3*acc_slot +: 3]``             inverted
``lss_xbar``, ``granted`` of lane 4 at      stuck at 0 for banks 0 to 3          top        control
position 2
==========================================  ===================================  =========  =======

The two ``ob_word`` survivors move ``out_last`` to word 5 or hold it low.
The top leaves every partition's ``out_last`` unconnected and counts the 14
words of a pixel itself, so no port of the top changes. Only a testbench of
the partition alone could see them.

With ``free_slot`` inverted the slot that the completion check looks at
alternates every cycle while no pixel completes, and holds still for the
cycle in which one does. A pixel is then freed at most one cycle late, and
out of order only if its scores finished after those of the next pixel in
the partition. The lanes take pixels in order and need 224 cycles to issue
the next pixel's 56 samples each, so that never happens. The runs differ
from the unmutated ones in timing alone.

The top's three survivors are those of U3, with the reasons given there.

The partition's own testbench (U11, U12)
===============================
The partition now has a testbench of its own, ``tb/lss_part_tb.sv``, which
drives the ``lss_part`` ports directly and is the partition's bench in its
design description. It sends the pixels of the vector cases as the top
would (header, four feature words, fourteen logit words, within the pixel
credits), answers tap requests from the case's previous-frame rows, and
takes output words within 16 credits. Every output word is compared with the
reference model's probabilities, and ``out_last`` must be set on word 13
alone. The tap side stands in for the crossbar and the line cache. It grants
one of a lane's four oldest entries at a time, so taps return out of order,
and it checks the request credits and that every request falls in the
window of a pixel in the partition. Further checks cover ``pix_free``, which
must free pixels in load order and never while a tap of the oldest pixel is
held, and ``sts_row_done``, which must pulse within two cycles of the free of
each pixel at x = 356 to 359 and never otherwise. The sum of ``sts_outside``
must match the model's count once the partition is empty.

======================  ==============================================================
Run                     What it does
======================  ==============================================================
``test=workload``       rows 0 to 2 of ``workload``, every fourth pixel, fixed tap
                        latency; the rate figure
``test=stress``         pixel gaps, grants at 60%, tap latency 5 to 60 cycles, the
                        output held and drained at 40%, junk on idle inputs
``test=frames``         ``turn``, ``lateral`` and ``frame_b``, then the eight weight
                        sets of ``weights``, with the registers written between frames
``test=outside``        ``outside`` (both signs of saturation), and ``above`` with an
                        OFF of -8 over rows 0 and 1
``test=crowd``          ``crowd`` over rows 0 to 3 with tap latency 20 to 90 cycles,
                        so that every sample slot of a lane is taken
``test=order``          one tap of the oldest pixel held for 1,200 cycles while the
                        next pixel finishes, four times
``test=rows``           columns 348 to 359 of rows 0 to 2, so x = 356 to 359 each
                        end a row
``test=reset``          ``rst_n`` three times in mid-frame with taps and words in
                        flight, then a clean frame
======================  ==============================================================

The eight runs take 4.0 s of simulation in the bench check, and the
workload gives 225.2 cycles for each of the partition's pixels, 56.29 as the
figure, which is a quarter of it for four partitions. The same run
(``build/signoff/pb_gates``, commit ``9eeaacf``) passes gate-level
simulation on the synthesized netlist and on the routed netlist of the
partition's signed-off layout, from three random starts and from all ones.
Every check of the testbench was seen to fail on a changed copy of the RTL:
the output and request credits, the window of the tap requests, ``out_last``,
the order of ``pix_free``, the count of ``sts_outside``, ``sts_row_done`` (a
wrong column limit and a flag stuck at zero) and the probabilities.

U11 repeated the partition's check with the top's testbench on commit
``68f5dae`` at two threads in 14 minutes (``build/signoff/mut_part``), and
found the three survivors of U6. U12 used the new testbench on commit
``9eeaacf`` at two threads in 8 minutes (``build/signoff/pb_mut``). Both
judged the same 50 mutants.

=====================  ========  ========  ========  ======
Draw                   U6 part.  U11 part  U12 part  Bar
=====================  ========  ========  ========  ======
all modules            29 of 30  29 of 30  30 of 30  26
control logic          18 of 20  18 of 20  20 of 20  14
=====================  ========  ========  ========  ======

The two ``ob_word`` survivors fail in the rows run, on the first pixel (the
changed constant gives both lines, the inverted compare the second)::

   out: workload pixel (348, 0) word 5: out_last is 1
   out: workload pixel (348, 0) word 13: out_last is 0

The ``free_slot`` survivor fails in the order run. In a copy of the RTL with
the register's next value inverted, the completion check looks at the other
slot in every cycle in which no pixel completes. While a tap of the oldest
pixel is held, the next pixel finishes its scores, and the partition frees it
first::

   a pixel is freed while a tap of the oldest, still pixel (7, 0), is held

The top's crossbar never holds a tap for the 224 cycles that this needs, but
the interface leaves the order of returned taps free. The blend survivors of
U4 (the digit of group 1 and ``pick_hit`` of slot 7) are caught here too, by
the weight sets and by the crowd, stress and frames runs, in copies of the
RTL with the same change in both lanes.

No survivor is left at the partition. The top still runs the partition's RTL
in its own bench and mutant checks. The partition's power check will take the
activity of this testbench's workload run, and was not run again.

Partition 0 last
----------------

The top's testbench has a frame in which partition 0 finishes every row last,
so that its row flag alone holds back the refill. The new case ``lag`` puts
a term of 2^29 on x in the pose's v coefficient. The term wraps v out of the
window for every bin but those with (d + 1) x a multiple of 8, which leaves
partition 0 with 336 inside taps a pixel on average, partition 2 with 112
and partitions 1 and 3 with 56. Its lanes carry the most taps and meet the
others' taps and the refill's writes on the same banks, and partition 0
becomes the slowest. The taps that are left read columns 2 to 7
of rows y and y + 1, and the last bins read columns 2 and 3, which the first
burst of row y + 10 rewrites. The refill run ends with two rows of this frame,
at a NoC latency of four cycles, which adds 3,640 feature beats to the run.

A monitor outside the testbench read the partitions' flags in a four-row
version of this frame. The bank timing depends on the pose alone, not on the
features, so the testbench keeps its first two rows:

======  ======================  ====================================
Row     Last to finish          Behind the next, partition 3 (cycles)
======  ======================  ====================================
1       partition 0             96
2       partition 0             96
3       partition 0             91
======  ======================  ====================================

With a copy of the RTL in which the refill reads partition 0's flag as
always set (``done_q <= row_done | 4'b0001``), the frame fails on pixel
(356, 0) and (356, 1), four beats each::

   prob: lag pixel (356, 0) beat 0: bin 0 is 0x03, expected 0x02

The unchanged RTL passes the same frame, and the top's twelve runs pass the
bench check with it on this commit (``build/signoff/pb_top_bench``) in 37.9 s
of simulation, the refill run 12.1 s, with other jobs on the machine. A first
try with all four rows took 41 s, over the 40 s that the sign-off command
asks for. The sign-off draw does not hold the flag change, so neither U11 nor
U12 counts it, and the top's mutant check was not run again.
=======
Held taps and the partition testbench (U9)
==========================================

A lookup that misses leaves every result right and only asks the line cache
for more taps, which the top's ports show only as rate. The partition
therefore has a testbench of its own (``tb/lss_part_tb.sv``), an extra
bench of the partition's checks. It feeds the case ``held`` to one
partition, serves each tap request from a model of the line cache after six
cycles with its credit after two, and checks every probability word and
``sts_outside`` against the reference model. It also counts each lane's
requests. The vector generator gives the fewest requests that the held-tap
lookup and allocation allow (``requests.hex``, every entry that a sample
does not match taken as free), and a lane must ask for that many and at
most four a pixel more. The margin covers entries that replays of the pixel
before still refer to at a pixel's first samples. The case reads the same
four taps for every bin from bin 2 on, so a lane holds two of them through
each pixel.

On merge commit ``800e1e2`` lane 0 asked for exactly the fewest (20,880)
and lane 1 for 179 more than its 20,700, one a pixel. A copy of the RTL
whose lanes never hold asked for 40,320 a lane, and one that frees only
entry 0 for 30,958; both fail the run.

U9 ran the partition's mutant check on commit ``d73f0ce`` with the twelve
top runs and the two partition runs, at four threads in 13 minutes
(``build/signoff/tb_part_mut``):

=====================  ========  ========  ======
Draw                   U7        U9        Bar
=====================  ========  ========  ======
all modules            28 of 30  29 of 30  26
control logic          18 of 20  19 of 20  14
=====================  ========  ========  ======

The word compare stuck at 0 (mutant 0), a survivor of U7, now fails the
partition run on its request count. Survivor 12 (entry 0's pixel slot stuck
at 1 in the lookup compare) still asks for exactly as many taps as the
unmutated lane, and its cause was not traced. The control survivor is
``free_slot`` inverted, as in U6. The partition's coverage with both
benches stays at all lines and branches (``build/signoff/tb_part_cov``).

Top with held taps (U10)
=======================

The top's mutant check ran on commit ``d73f0ce`` (the RTL of merge
``800e1e2``) at three threads in 15 minutes (``build/signoff/tb_mut1``).
Its draw is new, since held taps changed the RTL text. It catches 27 of 30
over all modules and 20 of 20 in control logic, against bars of 26 and 14.
The three survivors:

.. code-block:: text

   survivor 1 (all): rtl/lss_held.v:64: 'alloc_inside[t] && valid[n]' stuck at 1
   ... in the logic of u_part2.g_lane[0].u_lane.u_held.alloc_entry
   survivor 5 (all): rtl/lss_bank_arbiter.v:93: u_xbar.g_bank[0].u_arbiter.winner[30] stuck at 1
   survivor 25 (all): rtl/lss_rf_64x64.v:12: u_part0.u_score_buf.ren stuck at 1

Survivor 5 is the arbiter survivor of U1 to U5. Survivor 1 changes only
which entry a held tap names, and only where an entry that is not valid, or
a tap that is not inside, has the same pixel slot, bank and word as a valid
one. No run was seen to build that case, and the partition testbench, which
runs only at the partition's level, does not judge mutants of one
partition instance at the top. Survivor 25 keeps the score buffer's read
enable high, and its effect was not traced.
