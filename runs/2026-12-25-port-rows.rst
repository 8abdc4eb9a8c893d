Port rows and fourth whole sign-off
===================================

The top's whole run on the layout of 260dc8b (run record Third whole
sign-off) left ``electrical`` open on one item: the 468 link ports met the
partitions' pins with no buffer, since no row lay beneath the partitions.
The flow of f45e147 lifts the partitions by six rows (22.68 um): three rows
for the link ports' buffers, fenced so that they hold nothing else, and
three rows under the partitions' 10 um halo. Each link port gets one
``sg13g2_buf_1`` at placement, in those rows straight above the port. A
narrow TopMetal2 pair (2 um wide, 2 um apart, offset 0 from the core's
south edge and 6.6 um below the first 6 um strap) feeds the rows through
TopMetal1 stubs. The partition, its views and its sign-off are unchanged.

Floorplan trials
----------------

All on the RTL of 022dd53, in a scratch build with a copy of the
partition's views, six threads, floorplan to final layout in about six
minutes each.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Grid with the partitions six rows up and the TopMetal2 pair
     - built without an error; below 30 um it has 79 to 80 TopMetal1 stubs a
       net, each joined to the Metal1 rails and to the pair. The earlier try
       with two rows inside the partitions' halo stopped on PDN-0179 (run
       record Top route)
   * - Link buffers inserted, rows not fenced
     - 468 buffers within 4.8 um of their ports, but the placer and repair
       also put flops and repair buffers of the strip in those rows: global
       route overflowed on 296 Metal2 edges, almost all in the middle channel
       between ``u_part1`` and ``u_part2``, on nets from the rows up to the
       strip at y = 1,800 um (for example ``rebuffer10623`` at (1622, 1839)
       driving ``rebuffer10622`` at (1634, 13)). Not taken
   * - Rows fenced (exclusive region ``port_rows``), buffers join it
     - taken; figures below

Flow results
------------

Flow of f45e147 (the last trial's files), built with
``make final-top check-top THREADS=6`` in the scratch build. The floorplan
check passes on the placed layout, and fails on the placed layout of
260dc8b with ``MISS partition u_part0 does not stand six rows above the
south edge of the core`` (and the same for the other three), which is the
bad input that its new line was seen to fail on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 260dc8b
     - Flow of f45e147
   * - Die
     - 3,240 x 2,211.30 um, 7.165 mm2
     - 3,240 x 2,233.98 um, 7.238 mm2
   * - Instances (no fill, decap or antenna)
     - 42,333
     - 42,965 (468 link buffers)
   * - Setup slack, slow corner, flow's own timing
     - +0.698 ns
     - +0.978 ns
   * - Hold slack, fast corner, flow's own timing
     - +0.092 ns
     - +0.084 ns
   * - Global-route overflow after repair
     - 5 edges
     - 4 edges
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Link buffers: rows, worst offset from the port
     - none
     - 51 in the first row and 417 in the second, 4.32 um
   * - Kit update, instances that would change
     - 4 (0.01%)
     - 60 (0.14%, 30 delay cells)

Port buffers elsewhere and one resized driver
---------------------------------------------

The whole run on the layout of f45e147 (below) found, in its timing views,
13 more ports meeting logic with no buffer: ``trig_ready``, ``trig_valid``
and 11 ``trig_data`` bits. On the layout of 260dc8b their buffers had come
only from hold repair. The flow of 793c203 gives every port other than the
clocks, the resets and the links an ``sg13g2_buf_2`` beside its pin, unless
its only cell is already a buffer, and moves an output port's other loads
(such as the next scan flop) back to the buffer's input. A first try without
that move left the scan flop and a mux on the port's net. On the final
layout an own probe of the database found every signal port meeting buffer
cells only.

The sign-off's layout checks on that layout then read 2.534 ns against a
limit of 2.507 ns at the slow corner on the three loads of ``net2463``,
which ``rebuffer2463`` (``sg13g2_buf_2``) drives across 1,350 um of the
strip. The flow's own extraction gave those pins 1.408 ns, and its worst
slew on the whole layout was 1.604 ns (slow corner, read in a session of our
own on the flow's SPEF of the rebuild with 20,000 rows, whose split was that
of 793c203). A margin of the flow's split of
long nets wide enough to take in ``net2463`` (78%) takes in 158 pins.
Raising the number of rows that the split reads from 300 to 20,000 was tried
first and split nothing more. The flow of f984553 resizes the driver to
``sg13g2_buf_8`` in the routed hold stage (``ROUTED_RESIZE``), as a named
change, and routes its nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - f45e147
     - 793c203
     - f984553
   * - Ports buffered at placement besides the links and resets
     - none
     - 72
     - 72
   * - Instances (no fill, decap or antenna)
     - 42,965
     - 42,929
     - 42,929
   * - Setup slack, slow corner, flow's own timing
     - +0.978 ns
     - +0.898 ns
     - +0.898 ns
   * - Hold slack, fast corner, flow's own timing
     - +0.084 ns
     - +0.097 ns
     - +0.097 ns
   * - Global-route overflow after repair
     - 4 edges
     - 3 edges
     - 3 edges
   * - Router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Kit update, instances that would change
     - 60 (0.14%)
     - 26 (0.06%)
     - 26 (0.06%)

One TM2.bR marker and the grid change
-------------------------------------

The whole run on the layout of f45e147 (main DRC rules) found one ``TM2.bR``
marker at (1620.00, 11.08). In the final database the narrow pair ran from
2.78 to 4.78 um (VSS) and 6.78 to 8.78 um (VDD), and the first wide strap
(VSS, 6 um) starts at 13.38 um: 4.6 um apart, where the rule asks 5.0 um
beside a line wider than 2.5 um over a parallel run of more than 50 um. The
flow of 2986a9b moves the pair down by 0.5 um (2.28 to 8.28 um, 5.1 um from
the strap). The final netlist of 2986a9b is the same file as that of
f984553.

Sign-off runs
-------------

.. code-block:: text

   signoff run signoff/l0tp_top_main_decks.toml -j 8 --record           (f45e147, scratch build; stopped)
   signoff run signoff/l0tp_top.toml --only drc -j 3 ...                  (f45e147 and f984553; stopped)
   signoff run signoff/l0tp_top_main_decks.toml --only lock,design,gatesim,size,equiv,rtl,structure,\
       crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,\
       slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record \
       -j 11 --record                                                    (9f0dde3, layout of 2986a9b)
   signoff run signoff/l0tp_top_main_decks.toml --only drc,lvs -j 6 \
       --out build/signoff_top_drc_lvs                                   (9f0dde3, layout of 2986a9b)
   signoff run signoff/l0tp_part.toml --only lock,design,bench,coverage,mutants,gatesim \
       -j 6 --out build/s8_part_fn --record                              (ecef46a)

Each top run took a copy of the partition's whole-run folder (``SIGNOFF
PASS``) into its own build, so its DRC and LVS took the partition as a
checked black box. The runs on the layouts of f45e147 and f984553 were
stopped once a later flow had replaced their layout. What they had found
before that:

* f45e147, main DRC rules, stopped after 2 h 57 min with ``mutants`` still
  running (its lines in ``runs/2026-12-25-port-rows-f45e147-report.txt``): 27 checks passed, among them ``lvs`` (11 of 11), ``slack`` (42 of
  42), ``power``, ``ir``, ``gatesim`` (24 of 24), ``bench`` (16 of 16) and
  ``coverage``; ``electrical`` open on 13 ports (the port check) and ``drc``
  failed on one ``TM2.bR`` marker (above).
* 793c203, layout and timing checks, stopped after about 8 min: ``electrical``
  failed on the slew of ``net2463``'s three loads, everything up to
  ``sdc`` passed.
* f984553, layout and timing checks, stopped after 44 min when the marker of
  f45e147 showed that its grid had the same fault: ``electrical`` passed all
  19 items and failed only on the pending row that then had nothing under
  it, which 9f0dde3 removes; ``slack``, ``clocks``, ``equiv`` and the
  constraint checks passed.

Layout of 2986a9b
-----------------

The top's layout and timing checks on the layout of 2986a9b (9f0dde3, every
check but ``bench``, ``coverage`` and ``mutants``) and the separate run of
``drc`` and ``lvs`` beside it. The lines that they printed are in
``runs/2026-12-25-port-rows-top-report.txt`` and
``runs/2026-12-25-port-rows-top-drc-lvs-report.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout of 260dc8b (run record Third whole sign-off)
     - Layout of 2986a9b
   * - ``electrical``
     - open: 468 link ports met the partitions' pins with no buffer
     - 19 of 19 items, the port check among them
   * - ``slack``, setup at the slow corner
     - +0.293 ns
     - +0.395 ns
   * - ``slack``, hold at the fast corner
     - +0.094 ns
     - +0.098 ns
   * - ``drc``, main rules
     - no marker
     - 3 of 3 items, no marker (1,226 s in the separate run); density not
       checked
   * - ``lvs``
     - 11 of 11
     - 11 of 11 (1,091 s in the separate run)
   * - ``goals``
     - die area open (7.165 mm2), bench items met
     - error: die area open (7.238 mm2), and the three bench items had no
       figure, since this run left ``bench`` out
   * - Other checks
     - passed
     - passed: ``lock``, ``design``, ``size``, ``structure``, ``placement``,
       ``grid``, ``antenna``, ``parasitics``, ``crossings``, ``corners``,
       ``macros``, ``equiv``, ``exceptions``, ``constrained``, ``clocks``,
       ``sdc``, ``routing``, ``power`` (191.7 mW), ``gatesim`` (24 of 24),
       ``rtl``, ``ir`` (0.040%), ``levels``
   * - Verdict
     - ``SIGNOFF FAIL`` (stale DRC pending rows, since removed)
     - ``SIGNOFF FAIL`` on ``goals`` (26 passed; bench, coverage and
       mutants not run); 1 h 5 min on eleven jobs

The run's own ``drc`` and ``lvs`` passed too (3 of 3, 11 of 11), after the
separate run. ``--record`` wrote the top's 13 layout and timing figures to
``runs/signoff.csv``.

Own checks on the same layout, with the parasitics of this run and of the
partition's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make check-flat-timing``)
     - pass; func slow WNS +0.391 ns, fast hold +0.091 ns; shift slow
       +6.486 ns, fast hold +0.091 ns; partition flops 0.047 to 0.071 ns
       after the top's, spread 0.261 ns slow
   * - IR split (``make check-ir-split``)
     - pass; 0.097% worst total on VDD (0.049% top at the pins, 0.048%
       partition), 0.086% on VSS; top alone 0.09% VDD, 0.10% VSS
   * - Outline (``make check-outline``)
     - pass; 3,240 x 2,233.98 um (7.238 mm2, area judged by the sign-off
       goal), aspect 1.450:1, channels 20.16 um, partition utilization
       61.9%, top 60.8%
   * - Strict antenna deck (``make check-antenna-strict``)
     - pass, 0 markers in 31 rules
   * - Scan shift (``make check-scan-top``) and reset check on the layout
       netlists (``make check-reset-layout``)
     - pass

Partition function checks on the new bench
-------------------------------------------

The partition's function checks on the bench of 65320bf (the bench of this
record's commits) ended ``SIGNOFF PARTIAL`` with all six checks passed:
``bench`` 15 of 15, ``coverage`` 99.88% of lines and 98.37% of branches,
``mutants`` 28 of 30 over all modules (93.3%, one more proved equivalent) and
19 of 20 in control logic (95%), and ``gatesim`` 24 of 24 on the synthesized
and the final netlist. Survivors 19 and 21 (all modules) and 90 (control)
remain, as listed in the Verification notes; 98 is now caught. The bench
check noted that the runs took 48 s, over the 40 s that it advises. The
lines it printed are in
``runs/2026-12-25-partition-function-new-bench-report.txt``. The figures
that ``--record`` wrote equal those of ``runs/signoff.csv``.
