=======
Mutants
=======

The sign-off command's mutant check runs on each level with the top's
testbench (the partition is tested where it stands). It draws 30 mutants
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
