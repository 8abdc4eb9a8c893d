Mutant draw of the port mends
=============================

CI's function run of the top on ``ef6613a`` (``signoff run
signoff/l0tp_top.toml --only lock,design,bench,coverage,mutants -j 5``)
failed the mutant check: 22 of 30 caught over all modules, against the bar
of 26, with 2 more proved equivalent. Control logic passed, and so did the
partition's function run. The RTL of the port mends had moved the draw.
This record gives what was done about it and the sign-off runs started on
the same layouts. RTL, constraints and layouts are those of ``ef6613a``;
only the bench and the documents changed.

Survivors and cases
-------------------

Each survivor was rebuilt as a copy of the RTL outside the repository,
changed in the named instance only, and every run of ``tb/runs.txt`` was
run on it in the four-state simulator. The answers are in the Verification
notes (Coverage and mutants). In short:

.. list-table::
   :header-rows: 1

   * - Level and survivor
     - Result
   * - top 10, partition 18: ``refs_dropped`` cleared at the wrong status read
     - caught by ``overload`` (new counter-read case, run for partitions 3
       and 0)
   * - top 12: the write queue's scan guard checks the other entry
     - caught by ``latency`` (a reference in the last word with a write
       behind it)
   * - top 31, partition 26: a bit of a link's newest frame lost
     - caught by ``limits`` (dropping side of the span drop in partitions 2
       and 0)
   * - top 0, 21, 25, 26, 28
     - not catchable at the ports: 25, 26 and 28 change no output, 0 only
       slows the scrub, 21 shows only for events that the Interface
       specification lets be lost
   * - partition 19, 22, 90, 100
     - 19 in ``saturation`` only (not a sign-off run); 22, 90 and 100 change
       no output or only timing

So at most 25 of the top's 30 can be caught, one under the bar, and
``signoff/pending`` lists the row ``l0tp_top*:mutants:all``. The sign-off
mutant check itself was not rerun on the final bench in this record.

The bench of each merge passed all 22 runs of ``tb/runs.txt`` in the
four-state simulator (``make sim`` command lines, ten runs side by side).

Own checks
----------

``make check-ir-split`` on the final layouts of ``ef6613a``: PASS. The
partition draws 48.82 mW a copy and the top 48.21 mW of its own at 1.20 V;
worst drop VDD 0.083% and VSS 0.082% of a copy's supply, partition and top
added, against shares of 2.0% and 1.0%. ``make check-ir-split-negative``
(every copy at 2.5 W) fails with 8 misses, as it must.

Sign-off runs
-------------

All started on this machine beside each other (15 cores), from worktrees of
the named commits sharing one build folder. Excerpts of the reports are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - top, main DRC rules, ``--only`` every check but the bench, coverage,
       mutants, gatesim and goals, ``-j 6``
       (``runs/2026-12-27-top-layout-report.txt``)
     - ``ef6613a``
     - 21 checks passed, none failed, among them DRC 3 of 3 (900 s), LVS 11
       of 11 (850 s), slack 42 of 42, routing, equiv, rtl and sdc. Stopped
       at 02:16 before power, IR, levels and faults reported, when the
       whole run below was started
   * - top, main DRC rules, whole, ``-j 6 --record``
     - ``fa20601``
     - stopped at 04:52 with 13 checks passed and none failed (logic,
       layout and slack; the same as above), since its bench, coverage,
       mutant and gate-level builds queued behind each other and could not
       end within this record; nothing was recorded
   * - partition, whole, ``-j 4 --record``, in its own folder
     - ``fa20601``
     - stopped at 04:52 with 10 checks passed and none failed (LVS 10 of
       10 among them), for the same reason
   * - partition ECO, whole, ``-j 5``
     - ``ef6613a``
     - ``SIGNOFF FAIL`` on the record check alone, after 4 h 25 min: 30
       checks passed (setup +0.510 ns on the update's Liberty, hold +0.096
       ns, IR 0.036%, DRC 3 of 3, LVS 10 of 10, gatesim 24 of 24, coverage
       99.9% of lines and 98.3% of branches, mutants 26 of 30 and 17 of 20,
       0.030% of instances changed); the record check found no row for
       ``l0tp_part_eco`` in ``runs/signoff.csv``, because the run was started
       without ``--record`` (``runs/2026-12-27-part-eco-report.txt``). Its
       levels were not applicable, and the ECO top's DRC, LVS and levels,
       which read this report, were therefore not run
   * - ECO top, main DRC rules, ``--only`` logic, timing, layout and
       gatesim, ``-j 4`` (``runs/2026-12-27-top-eco-report.txt``)
     - ``fa20601``
     - 22 checks passed, none failed: gatesim 24 of 24 on the ECO netlists,
       slack 42 of 42, corners 17 of 17, setup no endpoint below 0 and hold
       +0.050 ns. DRC, LVS, power, IR and levels wait for the partition ECO
       run's report and were not run
   * - top, ``--only lock,design,bench``, ``-j 2``
     - ``316c4dc`` (cases of ``latency``, ``limits`` and ``overload`` for
       partition 3)
     - ``SIGNOFF PARTIAL``, bench passed, all twelve runs ``BENCH PASS`` in
       110 s; figures 4, 20, 4 and 415 as before
   * - the same
     - ``64fc46c`` (overload for partition 0 too)
     - ``SIGNOFF PARTIAL``, bench passed, all twelve runs ``BENCH PASS`` in
       116 s; the same figures
   * - the same
     - ``660c9fb`` (bursts case)
     - ``SIGNOFF PARTIAL``, bench passed, all twelve runs ``BENCH PASS`` in
       125 s; the same figures
   * - top, ``--only lock,design,power,ir,levels``, ``-j 3``
     - ``660c9fb``
     - 5 checks passed (``runs/2026-12-27-top-power-report.txt``): power
       195.69 mW in the workload run, each partition counted with the 43.16
       mW of its own run; static IR drop 0.040% (0.485 mV); levels 1 of 1
       against the partition's whole run of the previous record

So the checks of the top have passed on the layout of ``ef6613a`` in one of
these runs or in CI's function run, except gatesim, goals and record, which
were not run for the top (the ECO top's gatesim passed), and the mutant
check over all modules, which is on the pending list; none of them was a
whole run, so the top is not signed off. Not run: the sign-off mutant check on the final
bench (CI runs it at both levels), the top's gatesim, a whole run of the top to its end, the
top's extra-rule DRC, the ECO top's DRC, LVS, power, IR and levels, and
``make signoff`` from a clean checkout.
