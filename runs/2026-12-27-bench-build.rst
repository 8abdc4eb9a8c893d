Bench build time and the recorded sign-off runs
===============================================

The CI run of the commit after ``660c9fb`` ran past its limit of 10,800 s. The
layout branch had ended with both equivalence proofs, and ``make ci`` was
stopped while the top's function run (``signoff run signoff/l0tp_top.toml
--only lock,design,bench,coverage,mutants -j 5``) was still going. RTL,
constraints and layouts are those of ``ef6613a`` throughout this record; only
the bench, the documents and the sign-off records changed.

Cause
-----

Verilator copies a timed task into every caller, and every test of the bench
was called from the main process, so one C++ routine held all of them:
235,750 lines, 18 MB in a single file, on the bench of ``660c9fb``. Each of the
sign-off command's builds of the bench (bench, coverage, mutants) compiles
that file at -O1. In the partition ECO's whole run on ``ef6613a`` of the last
record, the bench build compiled from 01:22 to 02:33 and the mutant build from
01:22 to 03:56, while the mutant runs themselves took 18 minutes. CI's
function runs make three such builds at each level beside the layout branch.

Fix
---

``08ca943`` runs each test in a process of its own, started by the main
process once power-up has ended. The largest routine now holds 47,000 lines.
On an otherwise idle machine the build as the sign-off command makes it
(Verilator 5.046, ``-O1``, four jobs) took 2 min 26 s. The old bench's largest
file had not compiled after 20 minutes of the same build, the last ten of them
beside the sign-off runs below, and that build was stopped.
The twelve sign-off runs pass in that build with the same figures, except
``fifo_words_released`` at 416 in place of 415, within its bounds of 352 to
514. All 22 runs of ``tb/runs.txt`` pass in the four-state simulator, and an
unknown test name still fails the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of ``660c9fb``
     - Bench of ``08ca943``
   * - Largest C++ routine
     - 235,750 lines
     - 47,000 lines
   * - Largest C++ file
     - 18.2 MB
     - 3.0 MB
   * - Partition's bench check in a whole run (from the run's start)
     - 10,577 s (ECO run, ``ef6613a``)
     - 1,461 s (ECO run)
   * - Partition's whole run
     - 15,908 s to its mutant check (ECO run)
     - 3,023 s (ECO run), 3,186 s (first layout)
   * - Local ``make ci`` (``.ci/run`` with an empty ``HOME``, empty build folder)
     - not run; CI stopped at 10,800 s
     - passed in 1,443 s on ``2a37f83``, beside two whole sign-off runs

The clean CI build gave the same final DEF at both levels as the build in
use (same MD5), with wns 0.000 and worst hold +0.256 ns slow and +0.092 ns fast
at the top.

Sign-off runs
-------------

Each level's whole run on ``08ca943`` with ``--record``, four of them side by
side on 15 cores (``-j 4`` for the partitions, ``-j 5`` for the tops); the ECO
top started when the partition ECO's run had ended, since its DRC, LVS and
levels read that report. Excerpts are in ``2026-12-27-record-*-report.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
     - Figures
   * - ``l0tp_part``
     - SIGNOFF PASS, 29 checks
     - 3,186 s
     - setup +0.712 ns, hold +0.095 ns, 43.16 mW, IR 0.035%, coverage 99.89%
       of lines and 98.34% of branches, mutants 28 of 30 and 18 of 20
   * - ``l0tp_part_eco``
     - SIGNOFF PASS, 30 checks
     - 3,023 s
     - setup +0.510 ns, hold +0.096 ns, 43.40 mW, IR 0.036%, 0.03% of
       instances changed, mutants 28 of 30 and 18 of 20
   * - ``l0tp_top`` (main DRC rules)
     - SIGNOFF OPEN, 29 checks passed, mutants open
     - 2,405 s
     - no endpoint below 0 (latches borrow), hold +0.079 ns, 195.66 mW, IR
       0.040%, DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, coverage 99.25% and
       98.35%, mutants 25 of 30 (bar 26) and 18 of 20
   * - ``l0tp_top_eco`` (main DRC rules)
     - SIGNOFF OPEN, 30 checks passed, mutants open
     - 2,436 s
     - no endpoint below 0 on the update's Liberty and RC, hold +0.050 ns,
       196.87 mW, IR 0.041%, DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24,
       0.08% of instances changed, mutants 25 of 30 and 18 of 20

The top's mutant check caught survivors 10, 12 and 31 of the last record with
the cases made for them, and the partition's caught 18, 26 and 93. The top's
survivors 0, 21, 25, 26 and 28 cannot be caught at the ports (Verification
notes, Coverage and mutants), so the top's row stays in ``signoff/pending``
with the figure of this run, and the top's verdict is OPEN, not PASS.

make signoff from a clean checkout
----------------------------------

``make signoff`` on a clean checkout of ``df8cc05``, which commits the rows
above, with an empty build folder (``SIGNOFF_JOBS`` 8) ran for 4,221 s: both
levels to GDS and through the ECO in about 20 minutes, then the four whole
runs, now comparing their figures with ``runs/signoff.csv``, and the own
checks. The ECO top's final DEF is the same (MD5) as that of the build in use.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``l0tp_part``, ``l0tp_part_eco``
     - SIGNOFF PASS, 30 and 31 checks with the record check
   * - ``l0tp_top_main_decks``, ``l0tp_top_eco_main_decks``
     - SIGNOFF OPEN, 30 and 31 passed, open: mutants (25 of 30)
   * - scan shift at both levels, reset (RTL, synthesis, layout), outline,
       strict antenna deck, kit update
     - PASS
   * - flat timing, four sessions
     - PASS; func slow wns 0.000, hold +0.244 ns; func fast hold +0.087 ns
   * - IR split
     - PASS; 0.083% a copy (VDD), partition and top added

``make signoff`` exits 2, because it passes only when every run ends PASS and
the tops end OPEN on their listed mutant miss.

Not run: the top's DRC with the kit's extra rules.
