Partition views for every corner
================================

The top's early sign-off and its size check read the partition's typical
timing view, which the flow did not write. The partition's views are now
written for the slow, typical and fast corners, each in a session of its own
with only that corner's libraries loaded. The constraints are read with
``timing_model_view`` set, which leaves out the driving cell that would
otherwise count into every input arc. The LEF abstract is written once, in
the slow session.

Each view keeps its own corner's delays. The clock-to-output arc of
``ref_valid`` at the smallest load of its table:

.. list-table::
   :header-rows: 1

   * - View
     - Clock to ``ref_valid`` (ns)
   * - l0tp_part_slow
     - 0.499
   * - l0tp_part_typ
     - 0.313
   * - l0tp_part_fast
     - 0.207

These views were written from the placed partition with ideal clocks, so
they held no clock tree latency. They are now written from the layout with
the clock tree, as the run record on global route at both levels gives.

Top sign-off checks
-------------------

On the top's placed DEF of the same run, the early sign-off passed the three
items that the pending list held for the missing view, and the size check
passed as well::

    PASS  exceptions   3 of 3 items passed, 34 s
    PASS  constrained  19 of 19 items passed, 34 s
    PASS  sdc          21 of 21 items passed, 34 s
    SIGNOFF PARTIAL l0tp_top (not signed off): 4 passed; not applicable: placement; ...

    PASS  size         2 of 2 items passed, 7 s
    figures: synth_cells=32341

Before the rows were taken off the pending list, both runs failed only on
rows under which nothing failed any longer. The pending rows for these four
items are removed. The rest of the top's sign-off was not run.
