===================
Partition placement
===================

``lss_part`` was placed on its own floorplan, 226.8 x 64.8 um, with its
request and return pins on the long edge that faces the middle band. Scan
flops were swapped in after the floorplan and eight chains of 1,245 or 1,246
flops were stitched by location after the first global placement.

Timing repair at placement took setup from -39.5 ps (TNS -229 ps) to met, with
ideal clocks, 5% OCV and 20 ps uncertainty at SS. Hold at SS with ideal
clocks is -8.7 ps before any tree is built.

.. code-block:: text

   Design area 9714 um^2 69% utilization.
   wns max 0.0
   tns max 0.0

==============================  ============
Figure                          Value
==============================  ============
cells, taps included            61,652
timing repair buffers           1,227
SLVT share                      21.0%
utilization (cells, taps and    69%
macros over the core)
==============================  ============

The first repair made SLVT buffers and pushed the SLVT share to 26%. Layout
now bars SLVT buffers and inverters, which brought it to 21.0%.

The placed netlist was proved equal to the RTL by the equivalence step, and
the early sign-off check (constraints, exceptions and taps) passed on the
placed DEF. Clock tree, routing, views from a routed layout and the whole
sign-off run have not been done.

Early sign-off check on the placed DEF (CI run on commit ``d296ddc``):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 83 s
   PASS  constrained  19 of 19 items passed, 83 s
   PASS  sdc          20 of 20 items passed, 84 s
   figures: timed_endpoints=40634 exceptions=4 excepted_endpoints=16
