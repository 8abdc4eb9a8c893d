Span drop for late frames
=========================

With a dead link at the longest timeout of 12 frames, references within the
operating limit were dropped. The drop rule was mended in two steps, each
laid out, and the second form, after a design review, is the one that both
levels were signed off on. RTL and bench are those of ``3d36f27``, the
layout settings those of ``499a860``.

Failure
-------

A frame ``F`` that a dead link's timeout of 12 frames completes becomes
complete only when the experiment frame reaches ``F + 13``, about when the
partition's newest frame ``N`` reaches ``F + 12``. The other links open
``F + 13`` one frame later. The rule of ``8356bb1`` dropped a reference at
bin ``b`` once the frame of ``b + 1`` lay more than 12 frames below ``N``, at
the scan read, and the scan reads only about eight bins ahead of a search
every four cycles. The search of ``F`` therefore had about 200 cycles, and a
frame of more than about 50 references lost its last bins.

The run ``dead_link_load`` (link 5 silent, reference link 0 alternating 58
and 36 references a frame in separate bins, every live link sending each
packet within four cycles after its frame ends) fails on ``8356bb1``:

.. code-block:: text

   BENCH FAIL segment 0: word 67 at 32813.0 ns is 08000091000001bf, expected
   physics bin 444 word 0800001e000001bc versions 3 to 7, frame complete at
   31045.0 ns

``refs_dropped`` by burst was 42, 42, 110, 0 and 0 for ``T`` = 12 at
``W`` = 0, ``T`` = 12 at ``W`` = 1, ``T`` = 12 with 64 and 34 references,
``T`` = 11 and ``T`` = 6.

First form and its review
-------------------------

``ada88d3`` kept a reference at 13 below ``N`` while the search lagged by
less than whole frames, until the age of ``N`` plus ``4d + 2r`` reached 176
(``d`` the bins from the search watermark, ``r`` the bins of ``F`` above
``b``). A first draft that restarted the age one cycle after ``N`` changed
dropped whole rows read in that cycle, with the old frame's age, and was
mended before the commit. A probe of the first form in ``overload`` showed
the search held for 147 cycles by the event store's scan bin, in the old RTL
as well, so a bound on the search's pace can only be a bound for a running
search.

A review of the first form (Design review, rows D1 to D6) found two faults
of high severity, both whole packets lost as ``frame_span`` where the old
rule only dropped references: the age counted from this partition's newest
frame, which other partitions' links or a delayed ``sop`` can follow within
far less than 196 cycles (D1), and the sum's search every four cycles, which
a trigger output ready one cycle in eight halves (D2). A returning dead link
that skips frames moved the frontier past ``F + 2`` and dropped the rest of a
full frame (D5).

Second form
-----------

``3d36f27`` times a late frame against the experiment frame, which every
partition sees alike: a reference at 13 below ``N`` is kept until the
experiment frame reaches ``F + 15``, or ``s + 8d + 2r`` reaches 160 with
``s`` counted from experiment frame ``F + 14``. The old rule's frontier
condition is taken when ``N`` changes. The run ``dead_link_stress`` holds the
review's cases (skewed partitions, output ready one cycle in eight, a dead
link that returns) with ``frame_span`` 0 on every link:

.. list-table::
   :header-rows: 1

   * - RTL
     - Skewed partitions
     - Output one cycle in eight
     - Returning link
   * - ``8356bb1``
     - 94 dropped, no ``frame_span``
     - 382 dropped, no ``frame_span``
     - 36 dropped (fails)
   * - ``ada88d3``
     - 60 dropped, ``frame_span`` 6 on each of eight links (fails)
     - 42 dropped, ``frame_span`` 24 on each live link
     - 5 dropped
   * - ``3d36f27``
     - 93 dropped, no ``frame_span``
     - 378 dropped, no ``frame_span``
     - none dropped

All 24 runs of ``tb/runs.txt`` pass on ``3d36f27`` in the four-state
simulator (21 s on eight jobs), with ``search_interval_cycles`` 4.000,
``trigger_latency_cycles`` 20 and ``frame_close_cycles`` 4. In
``dead_link_load`` a scratch probe of the scan saw 126 reads under the second
case of the rule, with ``d`` at most 8 and the sum at most 96 against 160,
and none dropped. On the first form the same run's sum reached 67 against
176.

Layout
------

The partition's outline rule had 9.15% of growth, measured on ``ef6613a``.
The layouts of the drafts and of ``3d36f27`` measured 9.4% and 9.7%, and the
rule at 9.7% asks for 470 partition rows, where the partition's die goal of
1.404 mm2 allows 468. With 468 rows and the strip's 94 rows at 75% the die
would be 7.005 mm2, over the die plan. The rule now takes the rows that the
growth needs up to each goal: 468 partition rows and 93 strip rows, at about
75.8%. The top's global route overflowed on 54 edges with partitions of 467
rows and 94 strip rows (layout of ``ada88d3``), and on 424 here, two thirds
of them above the west half of ``u_part3`` in the band beneath the FIFO
SRAM, which loses a row. Detailed routing ends clean at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Final
     - Setup, hold (flow, slow and fast)
     - Router
   * - ``l0tp_part``
     - 25,500 cells, 5,294 registers
     - 790.08 x 1,776.60 um, 62.0% after the clock tree
     - +0.613 ns, +0.085 ns
     - 0 violations, 1 overflowing edge
   * - ``l0tp_top``
     - 37,544 cells
     - 47,764 instances, die 3,240 x 2,158.38 um (6.993 mm2)
     - no negative slack, +0.093 ns
     - 0 violations, 424 overflowing edges (pending)

The kit-update ECO changes 19 of 31,029 instances in the partition and 24
of 48,663 at the top (13 and 15 banned delay cells before it). A clean
``.ci/run`` with an empty ``HOME`` passed on ``499a860`` in 25 minutes
beside the tops' whole runs, and built the same final DEF at both levels. No ECO script or metal patch of the earlier layouts
was needed again or left in the tree: ``TOP_ECO_SPLIT`` stays empty.

Sign-off
--------

Whole runs with ``--record`` on ``3d36f27`` and the layouts of ``499a860``,
the partitions' two side by side and then the tops' two (report excerpts
``2026-12-27-span-drop-part-report.txt``, ``-part-eco-``, ``-top-`` and
``-top-eco-report.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``l0tp_part``
     - ``SIGNOFF PASS``, 29 checks
     - setup +0.683 ns, hold +0.097 ns, 43.26 mW, IR 0.035%, lines 99.89%,
       branches 98.12%, mutants 27 of 30 and 18 of 20
   * - ``l0tp_part_eco``
     - ``SIGNOFF PASS``, 30 checks
     - setup +0.463 ns, hold +0.101 ns, 43.49 mW, IR 0.036%, 0.061% of
       instances changed
   * - ``l0tp_top`` (main DRC rules)
     - ``SIGNOFF OPEN``, 29 passed, mutants open
     - no endpoint below 0, hold +0.084 ns, 196.30 mW, IR 0.041%, DRC 3 of 3,
       LVS 11 of 11, gatesim 24 of 24, lines 99.26%, branches 98.23%,
       mutants 24 of 30 (bar 26) and 18 of 20
   * - ``l0tp_top_eco`` (main DRC rules)
     - ``SIGNOFF OPEN``, 30 passed, mutants open
     - hold +0.080 ns, 197.49 mW, IR 0.041%, 0.049% of instances changed,
       mutants 24 of 30

The top's survivors are 0, 21, 26, 27 and 29, the same five as on
``08ca943`` under new numbers (Verification notes, Coverage and mutants),
and 22, the lagging flag of ``u_part3``'s frontier never set. ``limits``
required drops by the rule's first case only in partitions 0 and 2, and
``46f685f`` adds the same step in partitions 1 and 3. Copies with the flag
never set fail both ``limits`` lines. The function group again on
``46f685f`` (``--only function -j 4``, each level and ECO side by side,
excerpts ``2026-12-27-span-drop-function-*-report.txt``): partition and
partition ECO pass (bench, coverage, gate-level simulation, mutants 27 of 30
and 18 of 20), and both tops catch 25 of 30 with survivors 0, 21, 26, 27 and
29, open against the bar of 26. Coverage is unchanged at each level.

Own checks on this build (``make -k`` of each, as ``make signoff`` runs
them): scan shift at both levels, reset (RTL, netlist and layout), the
strict antenna deck (0 markers, 31 rules, 1,669 s), the kit update, flat
timing (hold +0.090 ns func fast, no setup miss) and the IR split (0.093% a
copy on ``VDD``, partition and top added) pass. The outline check fails on
the partition's 62.3% against its 62%, which ``signoff/pending`` lists; the
die (6.993 mm2, 1.501:1) and the channels (20.16 um) pass.

``make signoff`` from a clean checkout of ``39b12f2`` (build folder empty,
eight jobs a run) took 68 min 43 s. It rebuilt the final and ECO DEFs of
both levels with the same MD5 as the build above, and gave
``l0tp_part: SIGNOFF PASS`` (30 checks) and ``l0tp_part_eco: SIGNOFF PASS``
(31), the record check passing against ``runs/signoff.csv``, and
``SIGNOFF OPEN`` at the top and ECO top (30 and 31 passed, the mutant check
open at 25 of 30). Every own check passed but the outline check, and the
target exits 2.

What this leaves
----------------

- The partition's global-route overflow (1 edge) is not gated by CI, whose
  flow gate reads the top's overflow only.
- No run requires a drop by the second case of the rule. Its keeping side is
  covered by ``dead_link``, ``dead_link_load`` and the returning case of
  ``dead_link_stress``, and its bound on ``frame_span`` by the skewed and
  throttled cases, by the count of ``frame_span`` alone.
- ``dead_link_load`` and ``dead_link_stress`` run in the simulator
  regression only, since the sign-off bench takes twelve runs at most. The
  second case's keeping side is therefore outside the sign-off command's
  bench, coverage and mutant checks.
- The bound of review row D3 has no directed run, and a search held by
  other causes than the output (such as the event store's scan bin) is not
  bounded by the rule.
- The partition's utilization of 62.3% fails the own outline check, and the
  top's global route overflows on 424 edges. Both stand in
  ``signoff/pending``.
- The top's DRC with the kit's extra rules was not run on these layouts.
- Verilator builds of the bench made outside the sign-off command (``-O0``
  and ``-O1``) failed the sign-off runs (missing burst events, the watchdog
  in ``limits``) on this bench and on that of ``3d36f27``, while the sign-off
  command's own build passes them. The cause was not traced.
