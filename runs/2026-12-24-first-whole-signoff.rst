First whole sign-off of both levels
===================================

Both levels were built from a clean build folder at ``THREADS=8`` from the RTL
of 022dd53 with the flow of b806e15 (``make final-part abstract-part``, then
``make final-top``), and the sign-off command then ran in full on each level
from a clean checkout of d1d0626, whose bench is that of 53f810e:

.. code-block:: text

   signoff run signoff/l0tp_part.toml -j 5 --record
   signoff run signoff/l0tp_top.toml -j 5 --record

The two runs went side by side with a partition function run of CI and our
own checks. The partition's whole flow took about three minutes and the
top's about eight. The rebuild gave the same figures as the build of 022dd53
in the session before, and the same pictures byte for byte.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Synthesized instances
     - 25,044 (5,327 flops)
     - see the top's size check
   * - Final instances (no fill, decap or antenna)
     - 30,522
     - 42,309
   * - Outline
     - 790.08 x 1,776.60 um, 61.9% utilization
     - 3,240 x 2,211.30 um (7.165 mm2, 1.465:1)
   * - Flow timing, slow setup / fast hold (ns)
     - +0.708 / +0.102
     - +0.670 / +0.092
   * - Hold cells on the routed wires
     - 117
     - 2
   * - Global-route overflow, router violations
     - 0, 0
     - 4 gcell edges, 0
   * - Kit update (instances that would change)
     - 324 of 30,522 (1.06%), all of them ``dlygate4sd3_1``
     - 2 of 42,309 (0.00%)

Partition
---------

The partition's run ended ``SIGNOFF FAIL`` after 3 h 11 min, with 27 checks
passed and one failed. Every layout check passed: DRC (862 rules), LVS,
antennas, grid, routing, parasitics and electrical limits at every corner
and mode. The bench passed 15 of 15 items, the gate-level runs of the
synthesized and the final netlist passed all twelve runs from three random
starts and an all-ones start, and coverage reached 99.88% of lines and
98.37% of branches.

.. list-table::
   :header-rows: 1

   * - Partition, sign-off's extraction
     - Slow (1.08 V, 125 C)
     - Typical
     - Fast (1.32 V, -40 C)
   * - Setup slack, func (ns)
     - +0.772
     - +1.730
     - +2.123
   * - Hold slack, func and shift (ns)
     - +0.289
     - +0.162
     - +0.083

Power was 42.39 mW on the ``workload`` run at the typical corner, and the
static drop 0.046% on VDD and 0.029% on VSS.

The mutant check failed. It caught 24 of the 30 mutants of its draw over all
modules (80%, the bar is 85%) and passed the control-logic draw. The draw
follows the RTL, so the change of the tracking table in 022dd53 gave a
different sample from the one that reached 26 of 30 on 5624e2f. The
survivors are listed in the report excerpt, and the answer to each stands in
the Verification notes, section Coverage and mutants.

Top
---

The top's run had not ended when this record was committed, after about
five and a half hours. Its DRC was still running four of the six extra-rule
decks (the first of them for over three hours, at 4 to 12 GB each), and its
mutant, levels and record checks had not started. What had ended:

- Passed: lock, design, size, structure, antenna, parasitics, slack (42 of
  42 items, both modes at every corner), corners, equiv, rtl, routing,
  placement, exceptions, constrained, clocks, sdc, grid, crossings, bench
  (16 of 16), macros and coverage.
- Power and IR met their limits and gatesim passed all 24 runs, but each of
  the three failed on its stale pending row ("nothing fails under the
  pending row: remove the row"). The rows are removed.
- Electrical failed only ``port_buffers``, the 468 link ports and
  ``trig_ready`` that meet logic with no buffer, which is listed.
- LVS passed 11 of 12 items. ``inside/l0tp_part`` needs a partition run that
  says ``SIGNOFF PASS``, and the partition's run failed on mutants.

The report excerpt of the top holds the lines printed up to then.

Mutants on the new bench
------------------------

The bench of b1155df adds cases for the partition's survivors (Verification
notes, section Coverage and mutants). The mutant check alone on that bench
(``--only mutants``, each with its own ``--out``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control logic
     - Result
   * - Partition
     - 28 of 30 (93%), 1 more equivalent
     - 18 of 20 (90%), 2 more equivalent
     - pass, 47 min
   * - Top
     - 25 of 30 (83%), 2 more equivalent
     - 17 of 20 (85%), 1 more equivalent
     - fail, 59 min

The top's survivors are the scrub choice of one time buffer, a word on an
idle slot taken as data on one link, the first stage of the experiment
crossing's toggle synchronizer inverted, ``ts_event`` without reset and one
address bit of the search queue's kind table. Their draw differs from the
partition's, since the top draws over all of its RTL. The mutant row in
the pending file gives the figure.

Own checks
----------

``make -k`` of every own check on the same layouts passed (exit 0):

- Scan shift through the partition's 8 chains and the top's 9 chains.
- Reset in four states: RTL and synthesized netlist from unknown and random
  starts, and the final netlists.
- Flat timing across both levels: setup +0.187 ns at the slow corner and hold
  +0.091 ns at the fast corner in the func mode, shift +6.515 ns and
  +0.091 ns. The registers' arrival spread across the levels was 0.279 ns
  slow and 0.183 ns fast.
- IR split, outline (utilization 61.9%, channels 20.16 um, aspect 1.465:1)
  and the strict antenna deck (0 markers on the merged top). The outline
  check reports the die area of 7.165 mm2 over the plan's 7.0 mm2 and leaves
  the verdict to the sign-off goal, which is listed in the pending file.

Not run
-------

- The top's ``lvs`` item inside the partition and its ``levels`` check need a
  partition run that says ``SIGNOFF PASS`` on the same GDS. The partition's
  run failed on mutants only, so these stay open.
- The whole runs used the bench of 53f810e. The ``sop`` case added to the
  ``timeouts`` run in 5386cd1 ran only in the four-state simulator.
- At the commit of this line two runs had given no result yet: the
  partition's function checks (``--only lock,design,bench,coverage``) on the
  bench of cdaba48, and the top's mutant check alone on the bench of
  ae530dd, which adds the case for the top's survivor 2. The top's whole run
  was still in its DRC.
