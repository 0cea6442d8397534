=========================
cody-lss design review
=========================

The plan was reviewed against the requirements before design work began, and
the specification was reviewed a second time against the same requirements.
Its Held taps section was reviewed once more after it was added. Each row
below is a failing case that was shown on the plan, the fix that the
specification carries, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench, runs named ``partition
test=...`` are runs of the partition's testbench, and the held-tap bench is
the partition's extra bench on case held at partitions 0 and 3.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Cold line cache at a frame start. The refill address is known only at
       the frame's first beat, and the first pixels reach a partition long
       before their window rows are in, so they would be scored against the
       wrong image. A NoC stall of two row times in mid-frame does the same.
     - serious
     - Slot tags (frame parity, row) and filled flags. The dispatch holds each
       row's first pixel until every in-image row of its window is filled.
     - ``test=frames`` (two images back to back, every probability compared),
       ``test=stress`` (long NoC stalls)
   * - 2
     - Bank access rate. Four-entry queues with only the head bidding gave 80
       to 82 cycles a pixel in a queue model, over the limit of 69, because the
       four-cycle credit loop leaves no entry for conflicts.
     - serious
     - Eight entries a lane, the four oldest bid, one grant to a lane a cycle.
       The project's cycle model still gives 70 to 73 cycles a pixel on three
       pose sets, because banks refused by a backlogged lane stay idle. A
       lane taking two grants met 66 in the model but missed setup at the top
       by 1.2 ns, so the miss stays open.
     - Cycle model on four pose sets (open: 72.71 on the lateral set, limit
       66), ``test=workload`` (64.05 cycles a pixel, limit 69)
   * - 3
     - Lane collisions. An issue order keyed to the tap index or the row offset
       lets the two lanes of a partition want one bank in every phase.
     - moderate
     - Issue order keyed to row parity. The bank number holds the row parity,
       so the lanes cannot meet.
     - Assertion in ``lss_part`` on every run
   * - 4
     - ``rst_n`` alone with reads outstanding. After the reset a new AR with
       the same ID would take the old beats as the new row's data, and a
       waiting AR would be withdrawn.
     - serious
     - ``noc_rst_n`` alone resets the read tracker. After ``rst_n`` alone the
       owed beats are accepted and discarded before any new AR, and a waiting
       AR stays.
     - ``test=reset_core``
   * - 5
     - ``rst_n`` cleared the through-bus stations, so a lifter reset lost NPU
       beats.
     - serious
     - The stations take ``npu_w_rst_n`` only.
     - ``test=reset_core``, ``test=reset_npu_prob`` (every bus beat checked)
   * - 6
     - Per-frame registers had no commit point, so a frame could start with
       coefficients of two cameras, and after ``rst_n`` alone the partitions'
       copies were empty while the registers read back old values.
     - moderate
     - Pending and committed sets. The top sends the committed set to all
       partitions at each frame start, before the first pixel.
     - ``test=frames``, ``test=reset_core``
   * - 7
     - The network's softmax is in base e. A base-two sum without scaling gives
       softmax(s ln 2).
     - moderate
     - Scores are multiplied by log2(e) before the online pass.
     - Model against a floating-point softmax on every vector (within one LSB)
   * - 8
     - The count of taps outside the window had no path to the registers.
     - minor
     - Partition status port ``sts_`` and OUTSIDE_COUNT.
     - ``test=outside``
   * - 9
     - ``LANES`` set only in the partition cannot size the crossbar, so L = 1
       leaves request inputs undriven.
     - moderate
     - One header defines ``LSS_LANES`` for both levels, and the crossbar is
       built for 4 x L lanes.
     - Trial synthesis at L = 1 and L = 2
   * - 10
     - Case analysis of ``scan_en`` = 1 holds every clock gate's enable, so the
       flow would repair no hold on gated registers in shift mode.
     - moderate
     - The flow times one SDC with ``scan_en`` free; only sign-off modes use
       case analysis.
     - Sign-off in shift mode at both levels (whole runs R5 and T3)
   * - 11
     - The through-bus did not fit an 8 um gap row.
     - serious
     - Gap row of about 24 um with the bus on M4 and M6, widened toward 48 um
       if the top's first global route overflows there.
     - Top global route (top route record, T1 to T3): the overflow stands
       mostly over the bank macros west of the crossbar column; 66 of 1,339
       congested gcell edges of T3 lie in the gap row
   * - 12
     - Partition area. The plan's partition size gave 66% utilization, not 62%.
     - moderate
     - Core area derived as cell area over 0.62 plus macros and halos.
     - Floorplan check of utilization at each level (run K1)
   * - 13
     - Choosing L nearest 65,000 cells could pick L = 1, which limits the SoC
       to four cameras.
     - moderate
     - No change. The requirements accept L = 1 or 2 once trial synthesis is
       in. The choice and its rate limit are recorded.
     - Trial synthesis record
   * - 14
     - A flop in front of the macro pins would move the read one edge later and
       the tap to edge 7.
     - minor
     - E2 is the SRAM's own input register, driven straight from the arbiter.
     - Bank latency check (run K1, six cycles at every bank), routed timing
       of E1 to E2 (top route record, open)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A new frame's set reached the partitions while the last pixels of the
       previous frame were still being scored, so those pixels used the next
       camera's pose.
     - serious
     - A frame's first beat is held until every pixel of the previous frame
       has left the block.
     - ``test=frames`` (second frame's first beat right behind the first)
   * - 16
     - After ``rst_n`` alone the stream source keeps a mid-frame beat valid,
       while the block waits for a frame start behind it, so both wait for
       ever.
     - serious
     - After the reset, beats are accepted and discarded until one with
       ``feat_tuser``.
     - ``test=reset_core``
   * - 17
     - ``noc_rst_n`` alone in mid-row left a row requested but never filled,
       which hung the frame.
     - serious
     - The reset marks every requested and unfilled row as not requested, and
       those rows are read again.
     - ``test=reset_noc``
   * - 18
     - The online sum depends on the order in which samples complete, so bank
       conflicts and NoC timing could change a probability.
     - moderate
     - The online pass reads the score buffer in bin order after the pixel's
       last score is written.
     - ``test=stress`` (random stalls, every probability bit-exact)
   * - 19
     - A frame could run on another camera's set, or on reset values, when a
       commit came late, early or twice.
     - moderate
     - A commit serves exactly one frame. A frame's first beat waits for a
       waiting commit, a second commit is refused with COMMIT_OVERRUN, and
       ``ctrl_rst_n`` clears a waiting commit.
     - ``test=commit``
   * - 20
     - ``rst_n`` alone withdrew a probability beat that the sink had not taken,
       against AXI4-Stream's rule.
     - moderate
     - The output register is cleared only by ``prob_rst_n``, an interface
       reset shared with the sink.
     - ``test=reset_core`` (beat held by the sink across the reset)

Held taps review
================

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A fill and a load of one entry at one edge had no stated winner. A
       sample can load an entry that nothing refers to in the cycle in which
       the fetch that the entry last waited for comes back. If the fill won,
       the entry would hold one tap's place with another tap's value, and
       every later hit on that place would score against it.
     - serious
     - The load wins. An entry loaded at an edge is not filled at that edge
       and waits for its own fetch. A table of same-edge rules covers lookup,
       load, clear, fill and a leaving replay.
     - No directed test. The workload does not reach the case, and an RTL
       variant in which the fill wins passes every partition run, the
       held-tap bench and ``test=workload`` and ``test=frames`` (held taps
       run record, Review checks).
   * - 22
     - Keeping a value to its pixel relied on consecutive pixels of a lane
       having different pixel slots, which was stated as a fact but not
       required. A pixel buffer that restarts its load order at a frame, or
       takes the lowest free slot, lets a pixel take values of an earlier
       pixel, formed from other features and possibly from another image and
       other G_j.
     - serious
     - The alternation is a requirement, with its reason. The load slot and
       each lane's next slot change with every pixel and are reset by
       ``rst_n`` alone.
     - No directed test. Case held in ``test=frames`` runs the same four
       taps through pixels, rows and frames, but with an even pixel count in
       every partition. An RTL variant without the clearing at a pixel's
       first sample passes the held-tap bench, ``test=frames`` and
       ``test=outside`` (held taps run record, Review checks).
   * - 23
     - An entry cleared at a pixel boundary while a queued replay still
       waits for its fill. If the fill needed valid, the replay would never
       leave and the lane would hang. This occurs at most pixel boundaries.
     - moderate
     - The fill compare ignores valid and the pixel slot, so the cleared
       entry is still filled.
     - ``partition test=workload``, ``stress``, ``frames`` and ``outside``,
       and ``test=workload``. An RTL variant whose fill needs valid stops the
       output in each of them (held taps run record, Review checks).
   * - 24
     - The fill was placed one edge after the group sums leave the
       correlation, where e_t >>> 10 is not yet formed, and the replay timing
       was stated in two ways.
     - moderate
     - The fill is at the edge that registers e_t >>> 10. A replay's value is
       registered beside the weight factors and replaces e_t >>> 10 at the
       second stage. The earliest replay leaves the queue two cycles after
       the group sums of its fetch leave the correlation.
     - Every run that holds taps compares every probability, and a replay
       value of zero fails all twelve top runs (held taps run record). The
       two-cycle figure is not checked on its own.
   * - 25
     - A clear and a load of one entry at one edge, as at a pixel's first
       sample, had no stated winner.
     - minor
     - The load wins, and the entry is valid.
     - Held-tap bench (tap requests within four a pixel of the lookup's
       fewest). A clear that won would change the rate alone.
   * - 26
     - "The issuing sample" assumed that one sample issues at a time, which
       was not stated.
     - minor
     - A lane takes a new sample only when every tap of the sample before has
       been requested or queued, at the latest at the edge at which the new
       sample takes its slot.
     - Every run. No directed test.
   * - 27
     - Whether a full replay queue takes a tap in the cycle in which its head
       leaves was not stated.
     - minor
     - The queue is full by its count at the start of the cycle, so the tap
       waits.
     - Assertion in ``lss_held`` (no tap enters a full queue) on every run.
       No run is known to fill the queue.
   * - 28
     - When a replay reads its entry's value, against the entry becoming
       free as the replay leaves, was not stated.
     - minor
     - The replay reads the value in the cycle in which it leaves, and the
       entry can be loaded at the next edge at the earliest.
     - Every run that holds taps. No directed test.
   * - 29
     - The held value was said to depend on the word and the pixel's
       features only. It also depends on the frame's group weights G_j.
     - minor
     - G_j is named among the inputs of the held value and in the reason for
       the slot rule.
     - ``test=frames``, case weights (eight frames of the same pixels that
       differ in G_j alone, every probability compared).
   * - 30
     - A new sample takes its slot at the edge at which the sample before
       sends its last tap, and the specification did not say what becomes
       of an entry loaded for a tap whose value has not come back.
     - minor
     - Such an entry is free for the new sample and may be loaded again. The
       earlier fetch then fills nothing, which loses reuse and changes no
       result.
     - Every run that holds taps, and the held-tap bench's request count.
   * - 31
     - ``rst_n`` leaves the fetch tags as they were, and the specification
       did not say so.
     - minor
     - The fields that ``rst_n`` leaves are listed. A fill that matches an
       old tag marks an entry that is not valid and is cleared at its next
       load, so no result changes.
     - ``test=reset_core`` (``rst_n`` at two points while lanes hold taps,
       then the same words). The four-state reset check watches the ports'
       control signals only, not the tags.
   * - 32
     - No test was named for these cases, and this table had no rows for
       held taps.
     - minor
     - Rows 21 to 32.
     - Rows 21 and 22 remain without a directed test.
