Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
(1.08 V, 125 C) with OCV derates, from placement estimates with ideal clocks
unless the row says otherwise. The top's figures rest on the partition's
timing view written from its placed layout, so they are estimates. Overflow
and DRC are not measured before global and detailed routing. Rows at the
clock tree stage time the built tree with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `First synthesis <2026-12-23-first-synthesis.rst>`_
     - l0tp_part, TRACK_SLOTS 14
     - synthesis
     - +0.34 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 722,493 cells, 450,307 SRAMs
     - 34,534
   * - `First synthesis <2026-12-23-first-synthesis.rst>`_
     - l0tp_part, TRACK_SLOTS 8
     - synthesis
     - +0.27 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 631,854 cells
     - 30,372
   * - `First synthesis <2026-12-23-first-synthesis.rst>`_
     - l0tp_part, TRACK_SLOTS 4
     - synthesis
     - +0.03 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 579,480 cells
     - 28,180
   * - `First synthesis <2026-12-23-first-synthesis.rst>`_
     - l0tp_top
     - synthesis
     - +0.17 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 792,140 cells, 150,102 SRAM
     - 35,178
   * - `Partition placement <2026-12-23-partition-placement.rst>`_
     - l0tp_part, first try
     - placement
     - -1.954
     - -132.981
     - -0.626
     - not run
     - not run
     - 1,753,077 die
     - 31,452
   * - `Partition placement <2026-12-23-partition-placement.rst>`_
     - l0tp_part
     - placement
     - +0.295
     - 0.000
     - -0.656
     - not run
     - not run
     - 1,779,955 die, 56.5% used
     - 33,169
   * - `Partition placement <2026-12-23-partition-placement.rst>`_
     - l0tp_part, clock tree trial
     - clock tree
     - +0.466
     - 0.000
     - +0.228 (fast +0.100)
     - not run
     - not run
     - 1,779,955 die
     - not counted
   * - `Top placement <2026-12-23-top-placement.rst>`_
     - l0tp_top, first try
     - placement
     - -1.377
     - -61.649
     - -0.609
     - not run
     - not run
     - 9,075,175 die
     - not counted
   * - `Top placement <2026-12-23-top-placement.rst>`_
     - l0tp_top
     - placement
     - +0.553
     - 0.000
     - -0.572
     - not run
     - not run
     - 9,185,400 die
     - 42,785
   * - `Outline by rule <2026-12-23-outline-by-rule.rst>`_
     - l0tp_part, old outline
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,779,955 die, 45.0% used
     - 25,345 (synthesis)
   * - `Outline by rule <2026-12-23-outline-by-rule.rst>`_
     - l0tp_part
     - placement
     - +0.396
     - 0.000
     - -0.654
     - not run
     - not run
     - 1,493,251 die, 56.7% used
     - 29,439
   * - `Outline by rule <2026-12-23-outline-by-rule.rst>`_
     - l0tp_top
     - placement
     - +0.528
     - 0.000
     - -0.601
     - not run
     - not run
     - 7,740,230 die
     - 37,937
   * - `Outline by rule <2026-12-23-outline-by-rule.rst>`_
     - l0tp_part, RTL of 00:10
     - placement
     - +0.386
     - 0.000
     - -0.627
     - not run
     - not run
     - 1,421,575 die, 56.7% used
     - 27,943
   * - `Outline by rule <2026-12-23-outline-by-rule.rst>`_
     - l0tp_top, RTL of 00:10
     - placement
     - +0.527
     - 0.000
     - -0.595
     - not run
     - not run
     - 7,458,545 die
     - 39,875
   * - `Clock tree and die <2026-12-24-clock-tree-and-outline.rst>`_
     - l0tp_part, buffer distance 100 um
     - clock tree
     - +0.572
     - 0.000
     - +0.246 (fast +0.100)
     - not run
     - not run
     - 1,403,656 die, 59.4% used
     - 29,909
   * - `Clock tree and die <2026-12-24-clock-tree-and-outline.rst>`_
     - l0tp_top, buffer distance 100 um
     - clock tree
     - +0.719
     - 0.000
     - +0.174 (fast -0.046)
     - not run
     - not run
     - 7,213,601 die
     - 40,802
   * - `Clock tree and die <2026-12-24-clock-tree-and-outline.rst>`_
     - l0tp_part, measured growth
     - clock tree
     - +0.612
     - 0.000
     - +0.127 (fast +0.069)
     - not run
     - not run
     - 1,382,751 die, 61.8% used
     - 29,784
   * - `Clock tree and die <2026-12-24-clock-tree-and-outline.rst>`_
     - l0tp_top, measured growth
     - clock tree
     - +0.143
     - 0.000
     - +0.199 (fast 0.000)
     - not run
     - not run
     - 7,091,129 die
     - 40,393
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_part, first run
     - global route
     - +0.894
     - 0.000
     - +0.126 (fast +0.101)
     - 40 edges, 18 after repair
     - not run
     - 1,382,751 die, 61.8% used
     - 29,853
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_top, first run
     - global route
     - +0.293
     - 0.000
     - +0.101 (both corners)
     - 379 edges, 566 after repair
     - not run
     - 7,091,129 die
     - 41,672
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_part, lead 1.2 ns, routed, extracted
     - detailed route
     - +1.178
     - 0.000
     - -0.047 (fast -0.018)
     - 0
     - 0 (router)
     - 1,382,751 die, 61.4% used
     - 29,604
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_part, hold margins
     - global route
     - +0.701
     - 0.000
     - +0.295 (fast +0.100)
     - 0
     - not run
     - 1,382,751 die, 61.9% used
     - 29,929
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_part, hold margins, routed, extracted
     - detailed route
     - +1.185
     - 0.000
     - -0.002 (fast -0.018)
     - 0
     - 0 (router)
     - 1,382,751 die, 61.9% used
     - 29,929
   * - `Global route <2026-12-24-global-route.rst>`_
     - l0tp_top
     - global route
     - +0.640
     - 0.000
     - +0.268 (fast +0.100)
     - 178 edges, 158 after repair
     - not run
     - 7,091,129 die
     - 41,230
   * - `Top detailed route <2026-12-24-top-route.rst>`_
     - l0tp_top, strip's Metal5 reserve, full route after repair
     - global route
     - +0.676
     - 0.000
     - +0.258 (fast +0.089)
     - 8 edges, 35 after the flow's repair, 11 after the full route
     - not run
     - 7,091,129 die
     - not counted
   * - `Top detailed route <2026-12-24-top-route.rst>`_
     - l0tp_top, partition outputs buffered, final partition views
     - final, routed, extracted
     - +0.273 (sign-off -0.191)
     - 0.000
     - +0.253 (fast +0.100)
     - 5 edges, 16 after the flow's repair, 8 after the full route
     - 0 (router), 0 antennas
     - 7,140,118 die, 63.7% used
     - 40,173 and 2,304 diodes
   * - `Top detailed route <2026-12-24-top-route.rst>`_
     - l0tp_top, output buffers kept, setup margin 0.3 ns
     - final, routed, sign-off's extraction
     - +0.483
     - 0.000
     - +0.284 (fast +0.099)
     - 5 edges, 15 after the flow's repair, 12 after the full route
     - 0 (router), 0 antennas
     - 7,140,118 die, 63.7% used
     - 41,326 and 1,008 diodes
   * - `Partition sign-off <2026-12-24-partition-signoff.rst>`_
     - l0tp_part, routed database of the global route record, timed with its wires
     - detailed route
     - +0.804
     - 0.000
     - +0.244 (fast +0.062)
     - 0
     - 0 (router)
     - 1,382,751 die
     - 29,929
   * - `Partition sign-off <2026-12-24-partition-signoff.rst>`_
     - l0tp_part, RTL of 363fcaa, final, sign-off's extraction
     - GDS
     - +0.727
     - 0.000
     - +0.339 (fast +0.091)
     - 4 edges at global route, 0 routed
     - 0 (router), 0 (deck)
     - 1,397,683 die, 62.3% used
     - 30,474
   * - `Scan ends and outline <2026-12-24-scan-ends-and-outline.rst>`_
     - l0tp_part, SRAM hold margin 0.1 ns, outline as before
     - final, flow's extraction
     - +0.767
     - 0.000
     - +0.335 (fast +0.101)
     - not recorded
     - 0 (router), 0 antennas
     - 1,397,683 die, 62.1% used
     - 30,393
   * - `Scan ends and outline <2026-12-24-scan-ends-and-outline.rst>`_
     - l0tp_part, SRAM hold margin 0.15 ns, outline as before
     - final, flow's extraction
     - +0.770
     - 0.000
     - +0.336 (fast +0.087)
     - not recorded
     - 0 (router)
     - 1,397,683 die, 62.1% used
     - not recorded
   * - `Scan ends and outline <2026-12-24-scan-ends-and-outline.rst>`_
     - l0tp_part, e26ba0a: outline grown 10.1%, SRAM hold margin 0.15 ns
     - final; sign-off's timing tables of the whole run on 5624e2f
     - +0.826 (sign-off +0.764)
     - 0.000
     - +0.316 (fast +0.090, sign-off +0.107)
     - not recorded
     - 0 (router), 0 antennas, sign-off lvs and antenna pass
     - 1,400,667 die, 62.0% used
     - 30,347
   * - `Scan ends and outline <2026-12-24-scan-ends-and-outline.rst>`_
     - l0tp_top, 5445dde, on the partition of e26ba0a
     - final; sign-off's timing tables of the whole run on 5624e2f
     - +0.617 (sign-off +0.307, flat +0.272)
     - 0.000
     - +0.218 (fast +0.093, sign-off +0.103)
     - 7 edges after the flow's repair
     - 0 (router), 0 antennas, strict antenna deck 0 markers
     - 7,152,365 die, 63.7% used
     - 41,904
   * - `First whole sign-off <2026-12-24-first-whole-signoff.rst>`_
     - l0tp_part, 022dd53, flow b806e15
     - final; sign-off's whole run (SIGNOFF FAIL on mutants alone)
     - +0.708 (sign-off +0.772)
     - 0.000
     - +0.319 (fast +0.102, sign-off +0.083)
     - not recorded
     - 0 (router), sign-off DRC, LVS and antenna pass
     - 1,403,656 die, 61.9% used
     - 30,522
   * - `First whole sign-off <2026-12-24-first-whole-signoff.rst>`_
     - l0tp_top, 022dd53, flow b806e15
     - final; sign-off's whole run not ended at the record
     - +0.670 (sign-off slack check passed, flat +0.187)
     - 0.000
     - +0.213 (fast +0.092, flat +0.091)
     - 4 edges after the flow's repair
     - 0 (router), 0 antennas, strict antenna deck 0 markers, DRC not ended
     - 7,164,612 die
     - 42,309
   * - `Second whole sign-off <2026-12-25-second-whole-signoff.rst>`_
     - l0tp_part, 022dd53, flow b806e15
     - final; sign-off's whole run, SIGNOFF PASS
     - +0.708 (sign-off +0.772)
     - 0.000
     - +0.319 (fast +0.102, sign-off +0.083)
     - not recorded
     - 0 (router), sign-off DRC with the extra rules, LVS and antenna pass
     - 1,403,656 die, 61.9% used
     - 30,522
   * - `Second whole sign-off <2026-12-25-second-whole-signoff.rst>`_
     - l0tp_top, 022dd53, flow b806e15
     - final; sign-off's whole runs not ended at the record
     - +0.670 (sign-off slack check passed, 42 of 42 items)
     - 0.000
     - +0.213 (fast +0.092)
     - 4 edges after the flow's repair
     - sign-off main rules: 40 TM2.bR, 12,288 metal1_pin_Offgrid inside the
       kit's SRAMs; LVS and levels pass
     - 7,164,612 die
     - 42,309
   * - `Second whole sign-off <2026-12-25-second-whole-signoff.rst>`_
     - l0tp_top, 022dd53, flow 260dc8b (TopMetal2 keepouts)
     - final; flow's own timing, sign-off DRC running
     - +0.698
     - 0.000
     - +0.213 (fast +0.092)
     - 5 edges after the flow's repair
     - 0 (router); sign-off DRC not ended
     - 7,164,612 die
     - 42,333
   * - `Third whole sign-off <2026-12-25-third-whole-signoff.rst>`_
     - l0tp_top, 022dd53, flow 260dc8b (TopMetal2 keepouts)
     - final; sign-off's whole run with the main DRC rules, ended
     - +0.698 (sign-off +0.293, flat +0.293)
     - 0.000
     - +0.213 (fast +0.092, sign-off +0.094, flat +0.091)
     - 5 edges after the flow's repair
     - 0 (router); sign-off DRC no marker with the main rules, LVS and
       antenna pass
     - 7,164,612 die, top 63.8% used
     - 42,333
   * - `Port rows and fourth whole sign-off <2026-12-25-port-rows.rst>`_
     - l0tp_top, 022dd53, flow 2986a9b (port rows and port buffers)
     - final; sign-off's layout and timing checks (``--only``, all but the
       function checks)
     - +0.898 (sign-off +0.395, flat +0.391)
     - 0.000
     - +0.212 (fast +0.097, sign-off +0.098, flat +0.091)
     - 3 edges after the flow's repair
     - 0 (router), 0 antennas, strict antenna deck 0 markers; sign-off
       DRC (main rules) and LVS pass
     - 7,238,095 die, top 60.8% used
     - 42,929
   * - `Extraction against sign-off <2026-12-26-extraction-comparison.rst>`_
     - l0tp_part, 022dd53, flow b806e15, timed again with the extraction of
       this record
     - final; routed timing and views only, no stage rebuilt
     - +0.611 (was +0.708; sign-off +0.772)
     - 0.000
     - +0.331 (fast +0.081, was +0.102; sign-off +0.083)
     - unchanged
     - unchanged
     - unchanged
     - 30,522
   * - `Extraction against sign-off <2026-12-26-extraction-comparison.rst>`_
     - l0tp_top, 022dd53, flow 2986a9b, timed again with the extraction of
       this record
     - final; routed timing only, no stage rebuilt
     - +0.378 (was +0.898; sign-off +0.395); +0.203 on views written with
       this extraction
     - 0.000
     - +0.273 (fast +0.106, was +0.097; sign-off +0.098)
     - unchanged
     - unchanged
     - unchanged
     - 42,929
   * - `Die area <2026-12-26-die-area.rst>`_
     - l0tp_part, RTL of the word-1 fix, flow of c26eb74 and the outline of
       9.9% growth
     - final, routed hold repair
     - +0.674
     - 0.000
     - +0.272 (fast +0.105)
     - not counted
     - 0 (router), 0 antennas
     - 790.08 x 1,776.60, 61.6% used
     - 30,286
   * - `Die area <2026-12-26-die-area.rst>`_
     - l0tp_top, RTL with the latch store, layer values fitted to sign-off
     - final, routed hold repair
     - 0.000 at latches that borrow, no endpoint below 0
     - 0.000
     - +0.256 (fast +0.087)
     - 160 edges after the flow's repair
     - 0 (router), 0 antennas
     - 6,993,151 die, strip 75.2% used
     - 45,382
   * - `Kit-update ECO <2026-12-26-kit-update-eco.rst>`_
     - l0tp_part, ECO on the final layout of the Die area record, kit update
     - ECO final; sign-off logic, timing and layout on the update
     - +0.519 (sign-off, update RC)
     - 0.000
     - +0.102 (sign-off, fast)
     - not counted
     - 0 (router), 0 antennas
     - 86 of 30,605 instances changed (0.28%)
     - 30,607
   * - `Kit-update ECO <2026-12-26-kit-update-eco.rst>`_
     - l0tp_top, ECO on the final layout of the Die area record, kit update
     - ECO final; sign-off logic, timing and layout on the update
     - 0 at latches that borrow, slack 42 of 42 (sign-off, update RC)
     - 0.000
     - +0.075 (sign-off, fast)
     - not counted
     - 0 (router), 0 antennas
     - 16 of 46,393 instances changed (0.03%)
     - 46,409
   * - `Closure sign-off <2026-12-26-closure-signoff.rst>`_
     - l0tp_part and l0tp_top, latch-store RTL, final layouts of the Die
       area record
     - partition's whole run SIGNOFF PASS (29 checks); the top's runs not
       ended, every check that ended passed
     - partition +0.648, top latches +0.948 (sign-off reports)
     - 0.000
     - partition +0.100, top +0.101 (fast)
     - top 160 edges (flow)
     - partition DRC 3 of 3 and LVS 10 of 10; top DRC and LVS not run
     - 6,993,151 die
     - 30,286 and 45,382
   * - `Reset assertion path <2026-12-26-reset-assertion-path.rst>`_
     - l0tp_top, 6103bff, both levels rebuilt, timed with clear arcs enabled
     - final; flow's routed timing and the reset path session only
     - 0.000 (flow)
     - 0.000
     - +0.230 (fast +0.074, flow)
     - not read
     - not read
     - not read
     - 48,075 instances without fill
   * - `Port defects and the second layout <2026-12-26-port-defects.rst>`_
     - l0tp_part and l0tp_top, RTL with the port mends, second layout and
       the kit-update ECO
     - final and ECO; sign-off whole runs (see the record)
     - partition +0.618 (flow), top 0.000 at latches that borrow (flow)
     - 0.000
     - partition +0.097, top +0.092 (fast, flow)
     - partition 3 edges, top 104 edges (flow)
     - 0 (router) at both levels
     - 6,993,151 die
     - 29,952 and 47,966
   * - `Mutant draw of the port mends <2026-12-27-mutant-draw.rst>`_
     - l0tp_part and l0tp_top, layouts of ``ef6613a``; bench cases for
       mutant survivors
     - sign-off runs on the final and ECO layouts (see the record); no new
       layout
     - partition ECO +0.510 (sign-off); top and ECO top no endpoint below 0
       (sign-off)
     - 0.000
     - partition ECO +0.096, ECO top +0.050 (sign-off, fast)
     - unchanged
     - top 3 of 3 (main rules), partition ECO 3 of 3 (sign-off)
     - unchanged
     - unchanged
   * - `Bench build time and the recorded sign-off runs <2026-12-27-bench-build.rst>`_
     - l0tp_part and l0tp_top, layouts of ``ef6613a``; bench of ``08ca943``
     - whole sign-off runs with ``--record`` on the final and ECO layouts of
       both levels; a clean ``make ci`` and ``make signoff``; no new layout
     - partition +0.712, partition ECO +0.510; top and ECO top no endpoint
       below 0 (sign-off)
     - 0.000
     - partition +0.095, partition ECO +0.096, top +0.079, ECO top +0.050
       (sign-off, fast)
     - unchanged
     - 3 of 3 at every level and ECO (main rules at the top)
     - unchanged
     - unchanged
   * - `Span drop for late frames <2026-12-27-span-drop.rst>`_
     - l0tp_part and l0tp_top, RTL of ``3d36f27``, layout settings of
       ``499a860``; bench of ``46f685f`` for the function checks
     - final and ECO; whole sign-off runs with ``--record`` at every level,
       function checks again on the later bench (see the record)
     - partition +0.683, partition ECO +0.463; top and ECO top no endpoint
       below 0 (sign-off)
     - 0.000
     - partition +0.097, partition ECO +0.101, top +0.084, ECO top +0.080
       (sign-off, fast)
     - partition 1 edge, top 424 edges (flow)
     - 0 (router); DRC 3 of 3 at every level and ECO (main rules at the top)
     - 6,993,151 die
     - 31,026 and 48,658 placed
