================
Softmax accuracy
================

The 8-bit probabilities of the reference model are compared with
255 x softmax(score / 256) computed in double precision. The check
(``model/check_softmax.py``) reads every case under ``tests/cases``, computes
the scores from the case's registers, previous image and feature stream,
and compares each probability with the floating-point value. It also
requires the probabilities in the case's ``prob.hex`` to equal the model's.
A further 100,000 score vectors are drawn at random, from nearly flat to
strongly peaked, with saturated scores among them.

A miss is a probability more than one LSB from the floating-point value.
The check exits with status 1 on any miss or mismatch, and when no case is
found.

Results
=======

.. code-block:: text

   python3 model/check_softmax.py

=========  =======  ===============  ==========  ======
Vectors    Pixels   Largest error    Mean error  Misses
=========  =======  ===============  ==========  ======
workload   1,080    0.565 LSB        -0.055      0
turn       360      0.564 LSB        -0.055      0
lateral    360      0.561 LSB        -0.050      0
still      360      0.510 LSB        -0.041      0
frame_b    360      0.540 LSB        -0.054      0
outside    360      0.580 LSB        -0.008      0
sweep      100,000  0.652 LSB        -0.010      0
=========  =======  ===============  ==========  ======

No probability misses by one LSB. The largest error, 0.652 LSB, leaves room
for the rounding of the base-two conversion and of the reciprocal. The small
negative mean comes from the floors in the running sum and the reciprocal.

Failure check
=============

With the conversion constant changed from 23637 to 23737 in memory, the same
check fails:

.. code-block:: text

   python3 -c "import sys, lss_model; lss_model.LOG2E_Q14 = 23737; \
       import check_softmax; sys.exit(check_softmax.main())"    (run in model/)

   workload     1080 pixels  max error 1.397 LSB  mean -0.056  misses 35  file mismatches 1288
   sweep      100000 pixels  max error 1.873 LSB  mean -0.010  misses 2220  file mismatches 0
   102880 pixels, 5355 misses

It exits with status 1. The constant in the model was not edited.
