========
Coverage
========

The sign-off command's coverage check runs every testbench run on the RTL
with line and branch coverage, and needs 90% of the lines and 90% of the
branches, with the instances of a module counted as one. A branch is each
arm of an if or ?: and each case item. The figures below are from the top
(run V1, ``build/signoff/tests_cov1``) on commit ``6e5a7e7``, with the
testbench's twelve runs. The partition's own run
(``build/signoff/tests_part_cov``, same commit) covers 926 of 926 lines and
592 of 592 branches.

=======================  ==============  ==============
Check                    Lines           Branches
=======================  ==============  ==============
``cody_lss``             1565 of 1572    874 of 881
                         (99.6%)         (99.2%)
``lss_part``             926 of 926      592 of 592
=======================  ==============  ==============

The top ran again on commit ``f9ad233``, after the reset changes of the
four-state check (``build/signoff/lead_cov2``): 99.56% of lines and 99.21%
of branches.

With the weight sets and the crowd frame (commit ``39608fa``, run V2) the
top covers 1579 of 1586 lines (99.56%) and 883 of 890 branches (99.21%) in
``build/signoff/t2_cov``, and the partition's own run
(``build/signoff/t2_part_cov``) still covers 926 of 926 lines and 592 of 592
branches. What it does not cover is the list below.

With the eleven runs before the refill run the top had 1561 lines (99.3%)
and 870 branches (98.8%), in run ``build/signoff/tests_cov0``. The refill
run's frame of the case ``above`` added the four places that need a
negative OFF.

Since run V3 the partition has a testbench of its own, which drives its
ports directly (mutants run record). Its eight runs cover 934 of 934 lines
and 596 of 596 branches of the partition (commit ``9eeaacf``,
``build/signoff/pb_gates``). The frame of case ``outside`` takes pixels of
both signs, since the positive saturation of the blend was left out while
the run took odd columns alone.

By module
=========

The split was counted by module from the run's coverage data, and its
totals equal the check's.

====================  =============  =============
Module                Lines          Branches
====================  =============  =============
``lss_bank``          10 of 10       2 of 2
``lss_bank_arbiter``  7 of 7         3 of 3
``lss_blend``         88 of 88       49 of 49
``lss_collect``       79 of 81       40 of 41
``lss_corr``          20 of 20       4 of 4
``lss_csr``           111 of 111     67 of 67
``lss_dispatch``      141 of 143     73 of 76
``lss_exp2_table``    258 of 258     256 of 256
``lss_lane``          36 of 36       20 of 20
``lss_part``          154 of 154     55 of 55
``lss_pix_station``   13 of 13       2 of 2
``lss_pixel_buf``     22 of 22       11 of 11
``lss_refill``        151 of 154     80 of 83
``lss_req_queue``     22 of 22       11 of 11
``lss_softmax``       170 of 170     88 of 88
``lss_station``       4 of 4         none
``lss_sync``          4 of 4         none
``lss_tap_station``   7 of 7         2 of 2
``lss_warp``          178 of 178     109 of 109
``lss_xbar``          90 of 90       2 of 2
====================  =============  =============

Not covered
===========

=====================================  =====================================================
Place                                  Why
=====================================  =====================================================
``lss_collect``, frame done            needs the last pixel (359, 231) of a frame
(``leave && out_frame_end``)
``lss_dispatch``, frame end            the same
(``frame_open && frame_end``)
``lss_dispatch``, the wait for         COMMIT_WAITING always clears within a few ``clk``
COMMIT_WAITING after the fifteenth     cycles of the acknowledge, long before the fifteen
register word                          words are sent, at the fixed clock ratio of two
``lss_dispatch``, OUTSIDE_COUNT        a frame has at most 37,416,960 taps, under 2^32
saturation
``lss_refill``, row limit at the end   needs about 95 finished rows even at an OFF of 127
of the image (``row_limit`` else)
``lss_refill``, window in the last     needs a current row of 98 or more
eight image rows (``query_top`` of
225 to 231, and above 231)
=====================================  =====================================================

A frame is 83,520 pixels, about 5.3 million cycles at 64 cycles a pixel,
which the simulator runs in some minutes. The testbench streams at most
four rows a frame, so that every run together stays within the 40 seconds
that the check allows, and the places at the end of a frame or deep in it
are not reached. The saturation and the wait for COMMIT_WAITING can't be
reached by any input.
