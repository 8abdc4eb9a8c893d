Second whole sign-off
=====================

The layouts are those of the run record First whole sign-off: the RTL of
022dd53 built with the flow of b806e15 at ``THREADS=8``, not rebuilt. No
RTL, flow or constraint file changed between 022dd53 and the commits below,
and ``signoff/pending`` and the bench were the only inputs of the sign-off
command that changed.

.. code-block:: text

   signoff run signoff/l0tp_part.toml -j 5 --record                 (6003945)
   signoff run signoff/l0tp_top.toml -j 5 --record                  (6003945, stopped)
   signoff run signoff/l0tp_top_main_decks.toml -j 5 --record \
       --out build/signoff_top_main                                 (584a048, stopped)
   signoff run signoff/l0tp_top.toml --only lvs,levels -j 3 \
       --out build/signoff_top_levels                               (584a048)

Partition
---------

The partition's whole run ended ``SIGNOFF PASS`` after 3 h 2 min, with all
28 checks passed and 6 not applicable. Every figure that it recorded equals
the first run's (``runs/signoff.csv`` did not change): setup slack +0.772 ns
at the slow corner, hold +0.083 ns at the fast corner, 42.39 mW, 25,041
synthesized cells. DRC passed its 862 rules with the extra rules, LVS passed
10 of 10 items, and the gate-level runs passed all 24.

The mutant check caught 28 of 30 over all modules (93%, 1 more proved
equivalent) and 18 of 20 in control logic (90%, 2 more equivalent). The
survivors are 19 (a constant bit of the configuration count's saturation),
21 (a bit of the scrub count written to a time buffer), 90 (a bit of the
scan's pointer sum stuck at 1) and 98 (the relay's ``take[0]`` stuck at 0 as
the condition of its last-served register).

Top
---

The top's whole run with the default configuration was stopped after
2 h 30 min. It had passed lock, design, size, placement, structure, antenna,
grid and equiv, its Verilator builds held most of its five cores, and none
of the six extra-rule decks had ended, so its DRC would have ended after the
landing of this session. We stopped it to give its cores and memory to a
run of the same layout with the kit's main rules alone
(``signoff/l0tp_top_main_decks.toml``), which the sign-off command also
applies at a release of over 10,000 cells.

That run found the first DRC markers on the top. The back-end deck took
65 min and reported two rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
     - Cause
   * - ``TM2.bR``
     - 40
     - the top's logic above the partitions
     - signal wires on TopMetal2 2.42 um from the 6 um straps over parallel
       runs of up to 570 um, where 5.0 um is needed; the router knows only
       the plain spacing of 1.64 um
   * - ``metal1_pin_Offgrid``
     - 12,288
     - the twelve SRAMs inside the partitions, 1,024 each
     - Metal1 pins of the kit's cell ``RM_IHPSG13_1P_BLDRV`` start at
       x = 0.001 um and fall off the 5 nm grid once the SRAM is turned by 90
       degrees; the sign-off command takes the kit's SRAM as a black box in
       the partition's run and at the top's own FIFO, but reads inside the
       SRAMs nested in a partition

The well deck found nothing. We stopped this run after 3 h 4 min, once the
flow had been changed for ``TM2.bR`` (below), to give its cores to the DRC of
the changed layout. By then it had passed lock, design, size, placement,
structure, grid, antenna, equiv, crossings, routing, parasitics, slack (42 of
42 items) and corners, and electrical had failed only ``port_buffers``, which
is listed (``runs/2026-12-25-whole-signoff-top-main-report.txt``). Its
front-end deck, bench, gate-level, mutant, power and IR checks had not
ended. The run's LVS read the partition's report before the partition's run
had ended and so left ``inside/l0tp_part`` open.

The run of ``lvs`` and ``levels`` after the partition's ``SIGNOFF PASS``
passed every item of both checks. Each failed only on its pending row,
which is removed.

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 877 s
           fail pending/*: nothing fails under the pending row l0tp_top:lvs: remove the row
           note: black boxes, not checked inside: l0tp_part (passed in build/signoff/l0tp_part/report.json)
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row l0tp_top:levels: remove the row

Bench and function checks
-------------------------

The top's function run of CI on 1826539 caught 26 of 30 mutants, the bar,
with the bench of 24baae6. The bench changed three times in this session
(Verification notes, section Open faults): the model's order of a burst end
and the references of its bin (097f925), the burst cases on reference bins
(c404e31) and the checker's rule for words of a burst end's bin (215e572).
The sign-off command's bench check passed 16 of 16 items on 097f925, on
c404e31 (with coverage, 3 of 3) and on 215e572, each with ``--only`` and its
own ``--out``.

Changes from these runs
-----------------------

- ``TM2.bR``: the top's flow of 260dc8b puts an obstruction on TopMetal2
  over each of the 87 straps, 3.4 um wider on every side, before global
  routing, so that the router's plain spacing to it adds up to 5.0 um. The
  rebuilt top (``make THREADS=8 final-top`` on a copy of the build) routed
  with 0 violations, and its flow gate passed:

  .. list-table::
     :header-rows: 1

     * - Flow's own figures
       - b806e15
       - 260dc8b
     * - Setup, slow (ns)
       - +0.670
       - +0.698
     * - Hold, fast (ns)
       - +0.092
       - +0.092
     * - Overflowing gcell edges after repair
       - 4
       - 5
     * - TopMetal2 use in global routing
       - 1,781 of 91,147
       - 494 of 52,084

  Its sign-off DRC with the main rules (``--only drc``) was started and had
  not ended at this record. ``make check-pin-grid`` passed on it (4,250,363
  shapes).
- ``metal1_pin_Offgrid``: a ``tool:`` row in ``signoff/pending``, and
  ``make check-pin-grid`` stands in (Verification notes, section Metal1 pin
  grid).

Not run
-------

- The extra-rule decks have never ended on the top.
- Neither of the top's whole runs ended: both were stopped, the default
  one after 2 h 30 min and the main-rule one after 3 h 4 min.
- The own checks were not run again. The layouts are those of the first
  record, whose own checks passed, and ``make check-pin-grid`` is new.
