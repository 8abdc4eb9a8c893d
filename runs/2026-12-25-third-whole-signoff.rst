Third whole sign-off
====================

The partition is that of the run record Second whole sign-off, whose whole
run ended ``SIGNOFF PASS``. The top was rebuilt in the shared build with the
flow of 260dc8b, which puts TopMetal2 keepouts beside the straps
(``make THREADS=8 final-part abstract-part final-top``, 4 min 38 s from the
clock tree on). Its final DEF equals, byte for byte, the one built at
``THREADS=8`` in a copy of the build for the second record. The flow's own
figures are unchanged: setup +0.698 ns at the slow corner, hold +0.092 ns at
the fast corner, 42,333 instances. The whole run started after the
partition's ``SIGNOFF PASS``, so the top's DRC and LVS took the partition as a
checked black box.

.. code-block:: text

   signoff run signoff/l0tp_top_main_decks.toml -j 8 --record          (934ac6e)
   signoff run signoff/l0tp_top.toml --only drc -j 4 \
       --out build/signoff_top_drc_extra                                (1317b51)
   signoff run signoff/l0tp_top.toml --only design,bench -j 2 \
       --out build/signoff_bench_s7                                     (65320bf)
   signoff run signoff/l0tp_top.toml --only lock,design,bench,coverage,mutants \
       -j 5 --out build/signoff_top_fn_s7                               (65320bf)
   signoff run signoff/l0tp_part.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/signoff_part_fn_s7                              (65320bf, stopped)

Top whole run
-------------

The top's whole run with the kit's main DRC rules ended after 2 h 46 min on
eight jobs, the first whole run of the top to end. It passed 27 checks, and
its verdict is ``SIGNOFF FAIL`` for one reason only: ``drc`` found no marker,
so nothing failed under its two pending rows, which fails the check (DRC
below). The open items are the listed ones, the link ports without buffers
(``electrical``, 18 of 19 items) and the die area (``goals``, 3 of 4). The
lines it printed are in ``runs/2026-12-25-third-whole-signoff-top-report.txt``,
and ``--record`` wrote the top's 18 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second record (layout of b806e15)
     - This run (layout of 260dc8b)
   * - Setup slack, slow corner, top timed on the partition's views
     - passed, figure not written (run stopped)
     - +0.293 ns
   * - Hold slack, fast corner
     - passed, figure not written (run stopped)
     - +0.094 ns
   * - Power, workload run, typical corner
     - not ended
     - 191.8 mW (each partition at 42.39 mW)
   * - Static IR drop, top
     - not ended
     - 0.038% (VDD and VSS)
   * - Coverage, lines and branches
     - not ended
     - 99.24% and 98.35%
   * - Mutants, all and control
     - not ended (CI on 1826539: 26 of 30)
     - 26 of 30 (86.7%) and 17 of 20 (85%)
   * - DRC markers, main rules
     - 40 ``TM2.bR`` and 12,288 ``metal1_pin_Offgrid``
     - none counted
   * - LVS
     - 11 of 12 (partition read too early)
     - 11 of 11

The mutant survivors are those of the CI run (0, 24, 25, 27 over all modules,
96, 98 and 100 in control logic), since the run used the bench of 934ac6e.

DRC
---

Both main-rule decks found nothing on the keepout layout: the 40 ``TM2.bR``
markers of the second record are gone, and no ``metal1_pin_Offgrid`` marker
was reported. The second record's 12,288 markers of that rule came from a run
that started before the partition's own run had ended, which therefore found
no passing partition report and read the partitions flat, down into the
kit's SRAM cells. We had taken this for a fault of the sign-off command. The
run printed both pending rows of ``drc`` as rows under which nothing fails,
which fails the check, so the rows were removed (1317b51) together with the
stand-in check ``make check-pin-grid``.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4512 s
           fail pending/*: nothing fails under the pending row l0tp_top:drc: remove the row
           note: black boxes, not checked inside: l0tp_part (passed in .../l0tp_part/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: nothing fails under the pending row l0tp_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

With the partitions as black boxes the extra-rule decks read only the top's
own logic, and the default configuration's DRC (``--only drc``) ran them on
the same layout, and passed 3 of 3 items after 2 h 23 min on four jobs
(``runs/2026-12-25-third-whole-signoff-top-drc-extra-report.txt``). The
six extra-rule decks ended without a marker, the longest, of the front-end
extras (wells, active and fill rules), after 2 h 11 min, and that of the
latch-up rules ``LU.c`` and ``LU.c1`` after 73 min. With the main-rule run,
the top's DRC has now passed with the main and the extra rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8600 s
           note: black boxes, not checked inside: l0tp_part (passed in build/signoff/l0tp_part/report.json)
           note: density was not checked

The main back-end deck's report holds, in both runs, two markers that the
command does not count, ``M2.a`` and ``M2.b`` on a 5 nm step of one Metal2 shape at
(1155.735, 1771.29) um. The shape lies inside ``u_part1``'s outline, which
the command takes as a checked black box, and the partition's own run, which
reads its whole layout, found no marker. We did not trace the shape further.

Own checks
----------

The own checks ran on the keepout layout, the flat timing on the parasitics
that this whole run extracted (``make -k check-scan-part check-scan-top
check-reset check-reset-layout check-ir-split check-outline check-pin-grid
check-antenna-strict`` and ``make check-flat-timing``, both on 934ac6e).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Scan shift, partition and top
     - pass
     - every chain shifts its length exactly (1 s and 13 s)
   * - Reset, RTL, synthesized and final netlists
     - pass
     - no control output unknown after reset, from unknown and random starts
   * - IR-drop split
     - pass
     - worst total 0.094% (VDD, 0.047% top at the pins and 0.048% partition),
       top alone 0.14% (VSS)
   * - Outline
     - pass
     - partition 61.9%, top 63.8%; die 3,240 x 2,211.30 um, 1.465:1;
       channels 20.16 um; area 7.165 mm2 reported, judged by the sign-off goal
   * - Metal1 pin grid
     - pass
     - 4,250,363 shapes (check removed after this run, see DRC)
   * - Strict antenna deck
     - pass
     - 31 rules, no marker, 2,386 s on one core
   * - Flat timing, func, slow
     - pass
     - WNS +0.293 ns, hold +0.253 ns
   * - Flat timing, func, fast
     - pass
     - WNS +1.826 ns, hold +0.091 ns
   * - Flat timing, shift, slow and fast
     - pass
     - WNS +6.536 / +7.457 ns, hold +0.253 / +0.091 ns

Flat timing across both levels gained 0.106 ns of setup against the layout
of b806e15 (+0.187 ns), with hold unchanged at the fast corner.

Bench after the run
-------------------

The bench changed after the whole run started, with cases for the
survivors of both levels (6c0b0a7, 65320bf; Verification notes, section
Coverage and mutants). Its sign-off bench check (``--only design,bench``)
passed 16 of 16 items with the same figures as before, and noted that the
twelve runs took 52 s together, over the 40 s that the command advises for
its gate-level and mutant checks. That check ran beside the whole run and
two DRC decks. The top's function checks on the same bench
(``signoff run signoff/l0tp_top.toml --only lock,design,bench,coverage,mutants
-j 5``, 1 h 54 min, ``runs/2026-12-25-third-whole-signoff-top-function-report.txt``)
ran beside one DRC deck and the partition's function checks, passed all five,
and printed no such note.

.. list-table::
   :header-rows: 1

   * - Top, sign-off check
     - Bench of 934ac6e (whole run)
     - Bench of 65320bf
   * - Mutants, all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants, control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - Coverage, lines and branches
     - 99.24% and 98.35%
     - 99.24% and 98.35%

Survivors 96 and 100 are caught now. Survivors 0, 24, 25, 27 and 98 stay,
as the Verification notes answer them (three equivalent at the ports, two
open). The gate-level check was not run on this bench.

The partition's function checks on the same bench (``signoff run
signoff/l0tp_part.toml --only lock,design,bench,coverage,mutants -j 4``)
passed lock and design, and after 2 h 18 min their simulator builds had not
let the bench runs end, so we stopped them before the landing of this
session. The partition's survivors on the new bench are therefore known only
from the copies of the RTL (Verification notes, section Coverage and
mutants).

Not run
-------

- The partition was not run again. Its layout and sign-off report are those
  of the second record.
- The gate-level check of either level on the bench of 65320bf, and the
  partition's bench, coverage and mutant checks on it, which were stopped.
