=======
CI runs
=======

Each run is ``.ci/run`` in a fresh clone of the commit named, started with
``env -i PATH=$PATH HOME=$(mktemp -d)``, with the flows at eight threads
and four make jobs (``CI_JOBS``). The times are wall times on the machine
that holds the run records.

C1, the one-step CI
===================

C1 ran commit ``90ff61a``, the first with CI as one make run. Other runs
went on beside it the whole time: the whole sign-off run of T13 (four
jobs), the hand-off run H5 (three threads), and for its first 45 minutes
the slack checks of T12 and T13. It was stopped after 6,138 s (102
minutes), with the top's routing check still running.

==========================================  ==============
Step                                        Finished after
==========================================  ==============
partition's flow, synthesis to GDS          4.5 minutes
partition's slow and fast views, abstract   4.6 minutes
top's placement                             7.0 minutes
top's global route                          10.7 minutes
top's detailed route                        29.4 minutes
top's ECO stage                             38.1 minutes
top's final stage and GDS                   44.0 minutes
==========================================  ==============

Both levels came out bit for bit as the run records' layouts: the
partition's DEF as R9's (sha256 ``b85e1e3dfa79``) and the top's as T13's
(``bb64a5f29018``), although the unused procedure had left the layout
hooks since R9 was built, so every stage ran again.

Three checks failed, and all three are mended in later commits:

.. code-block:: text

   make[1]: *** No rule to make target 'build/lss_part/4_place.v', needed by 'scan-shift-selftest'.
   SIGNOFF FAIL cody_lss (not signed off): 1 passed; failed: sdc, constrained, exceptions
   FAIL  flat_timing/slow/setup: worst slack -19.0 ps
   FAIL  flat_timing/fast/hold: worst slack -6.9 ps

The scan-shift self-test reads the partition's placed netlist, which no
rule made, so in one make run it started before the partition was placed;
commit ``08e7122`` makes the files that a stage writes beside its database
depend on it.

The second is the top's early run, whose constraint checks time the
partition at TT, a view that no target of the one-step CI built (the
former first step had built it with ``abstract``); commit ``79f8691``
builds it and makes the top's sign-off runs wait for all three views. The
typical view was then built by hand in the clone, so that the top's layout
checks could run. The third is the project's flat timing, which took the
top's port budgets from the mean clock arrival over both levels' registers
(274.6 against 318.1 ps at FF), and so moved every budget; commit
``0eccb10`` leaves the ports to the sign-off slack check and judges the
paths between registers and macros, which pass on T13 and R9 (setup
+5.3 ps, hold +12.9 ps at SS and +4.5 ps at FF).

Everything else that finished passed: the lock, design, bench and coverage
checks of both levels, the top's mutants (989 s), the partition's early,
rule, equivalence and layout checks, the top's rule check, the own checks
of bank access, through-bus, reset and scan shift, the self-tests of the
reset, bank access, through-bus, floorplan and flat timing checks,
and of the top's layout checks placement, supplies, macros and slack (36
of 36 items). The top's routing check had finished its first tile only,
since its tiles, which run one at a time, waited 38 minutes for a slot
behind the other layout checks; commit ``353c198`` gives it a sign-off run
of its own.

C2, the mended CI
=================

C2 ran commit ``08e7122`` the same way, beside the whole sign-off run of
T13 for its first 50 minutes and alone after that. Both levels came out as
R9 and T13 again; the top's final stage ended 40 minutes in. Every check
that had finished by the time this record was written passed: the lock,
design, bench and coverage checks of both levels, the top's mutants, both
levels' early, rule and equivalence checks, the partition's layout checks,
the top's placement, supply, macro and slack checks and its routing check
(6 of 6 items, in a run of its own), the own checks of reset, bank access,
through-bus, scan shift on both levels and flat timing (setup +5.3 ps,
hold +12.9 ps at SS and +4.5 ps at FF), and every self-test:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1694 s
   PASS  macros       11 of 11 items passed, 2052 s
   PASS  slack        36 of 36 items passed, 2060 s
   PASS  flat_timing/fast/hold: worst slack 4.5 ps
   PASS  own_check selftest: an unlisted failing check fails

At the time of writing, 97 minutes in, only the top's layout constraint
audits at SS (functional and shift mode, 22 minutes so far) were still
running, so C2's end and its total time are not on record. The audits
took 4 minutes at the top's placement (early run) and 33 minutes for the
partition's layout beside other runs; at the routed top they are the last
step of CI's longest chain.

Since those audits were the last step of CI's longest chain, commit
``3792b62`` leaves the routed top's constraint checks to the whole
sign-off run; CI keeps them on the top's placement (early run, 11 minutes
in C2) and on the partition's routed layout.

CI on the landing of d0b87cf
============================

The CI run that the landing of commit ``d0b87cf`` started passed in 3,806
seconds (63 minutes). Only its verdict and time are on record, not its log.

CI3, the landing of 47cc859
===========================

The CI run CI3, which the landing of commit ``47cc859`` started, was stopped at
its limit of 10,800 seconds, in the top's layout checks. That commit had
added the clock check to them. Every check in the part of the log that is
on record passed, the whole-frame run, the reset, bank access and
through-bus self-tests, the flat timing at FF (hold +6.2 ps) and the top's
routing check among them. The top's layout run had passed four of its five
checks and was still in the clock check:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 408 s
   PASS  routing      6 of 6 items passed, 2227 s
   PASS  grid         7 of 7 items passed, 2286 s
   PASS  macros       11 of 11 items passed, 4240 s
   PASS  slack        36 of 36 items passed, 4810 s
   make: *** [Makefile:464: ci] Terminated

A run of the clock check alone on T14 (two jobs, beside the whole sign-off
run of T14) shows why. It needs the six timing sessions that the slack
check needs, which ran one after the other from 03:38 to 04:50, and then
the constraint audits at SS, which trace each of the top's 2,016 ports on
its own. The audit of functional mode took two and a half hours, and the
audit of shift mode, which began after it, had not ended when the run was
stopped (check derates run record). With the top's flow (about an hour to
GDS) and the sessions ahead of it, the clock check cannot end within CI's
limit. Commit ``9489b03`` therefore leaves the top's clock check to the
whole sign-off run, as the top's constraint checks already were, and keeps
it in the partition's layout checks. The same commit stamps every line of
CI's output with the wall time, so that the next record can place each
check on the chain. The own check ``clock_tree`` (commit ``72c5b3d``)
runs in CI in its place.
