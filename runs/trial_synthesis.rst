===============
Trial synthesis
===============

The first synthesis of every unit at full size fixed the lane count. It used
the slow corner's LVT and SLVT libraries at 0.714 ns, with the register
files by their Liberty views.

=====================  ==========  ==========  ==============================
Netlist                Cells       Registers   Slack by layout estimate
=====================  ==========  ==========  ==============================
``lss_part``, L = 2    60,055      9,784       -14 ps (lane warp)
``lss_part``, L = 1    35,522      6,932       +2 ps
``lss_lane``           21,127      2,700       0 ps
``lss_xbar``, 8 banks  29,068      5,952       0 ps
``cody_lss``           60,539      16,287      0 ps
=====================  ==========  ==========  ==============================

L = 2 gives 60,055 cells a partition against the planned 65,000, and L = 1
gives 35,522, so L stays at 2. The rate limit is then 69 cycles a pixel and
the lifter serves all eight cameras. With the flow's own synthesis script the
partition is 57,260 cells (8,699 um2 with the register files), and the top
61,311 after the pixel stations were added.

The partition misses by 14 ps only in the lane's projection multiply, which
timing repair closes at placement (partition placement record). The two
register-file macros and the lanes were synthesized with SLVT allowed, and
the placed partition uses 21.0% SLVT cells, under the limit of 25%.

Not run: a synthesis of the top at L = 1, since the choice did not depend on
it.
