=======
Mutants
=======

The sign-off command's mutant check ran on the top (the partition is tested
where it stands) with the testbench's eleven runs, at four threads in 12
minutes.

The first run stopped before any mutant: the unmutated workload run failed on
the RTL as the mutant tool reads it, with bins 8, 40, 72 and 104 of every
pixel reading zero. The cause was one write in the probability collect whose
position depends on a signal (``stage_data[64*word[1:0] +: 64] <= ...``). The
tool's netlist form of that write is a select that starts out of range, which
the simulator reads as zero, so words 1 to 3 of each beat were lost. The write
now goes through four constant selects, which is the same logic. The
testbench still passes in every run, with 64.05 cycles a pixel.

=====================  ========  ======  ======
Draw                   Caught    Share   Bar
=====================  ========  ======  ======
all modules            25 of 30  83.3%   85%
control logic          19 of 20  95%     70%
=====================  ========  ======  ======

Survivors:

=============================================  ===================================
Place                                          Change
=============================================  ===================================
``lss_refill``, ``error_hold``                 stuck at 0
``lss_refill``, ``done_q[3]``                  inverted
``lss_bank_arbiter``, ``winner[30]``           stuck at 1
``lss_pix_station`` of partition 2,            stuck at 1
``out_cfg_valid``
``lss_blend``, ``slot_count`` constant bit 5   inverted
``lss_xbar``, ``granted``                      stuck at 0 (control draw)
=============================================  ===================================

The arbiter and grant survivors change only the order in which banks serve
lanes, which the tags hide from the ports, so a test must look at the rate.
The rows-done flag of partition 3 matters only when a slot is refilled while
a row still reads it, which the three-row workload never reaches. Each needs
a better test; none has been written yet.
