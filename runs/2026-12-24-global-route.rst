Global route at both levels
===========================

Global routing now runs as a stage after the clock tree at both levels,
followed by the flow's repair on global-route parasitics and its antenna
repair. Its congestion report and the timing at the slow and fast corners
are kept beside the layout. We judged congestion there, before any
detailed routing.

The layer adjustments began as the kit's advice for detailed routing
speed (0.65 on Metal2, 0.5 on Metal3, 0.15 above), with the tracks on the
cells' grid.

First run
---------

The partition overflowed on 40 gcell edges and the top on 379 (566 after
repair). At the top, repair also put in 1,022 hold buffers, most of them on
paths from the partitions' outputs::

    0 |  0 |   0 |  0 | +0.0% | -0.352 | -11.082 | g_ref\[1\].u_queue.tail_data\[1\]$_DFFE_PP_/D

The partition's views were written from its placed layout with ideal
clocks, so the top saw its outputs change 0.5 ns after the clock pin,
while the partition's own tree (1.63 ns at the slow corner) delays them
much more. The top's tree had no latency to balance either. It reached the
partition pins 0.53 to 0.85 ns before its own flops, which left the
partitions' flops about 0.8 ns after the top's.

Fixes
-----

- The partition's views are written from its layout with the clock tree,
  with propagated clocks. Every arc then counts the insertion delay, and the
  clock pin carries the tree's path delays (0.72 to 1.57 ns at the slow
  corner), which the top's tree balances. The partition pins are now reached
  1.61 ns before the top's flops, against a mean insertion of 1.60 ns inside.
  The top's insertion fell from 4.15 to 2.21 ns.
- Each link port now stands on the Metal4 track of the partition pin that
  it drives. The pin placer had left 156 of the 468 links up to 30 um off.
- No repair buffers go on the link nets. Only one row lies between the die
  edge and the partitions, so hold repair had placed 156 buffers for them in
  the strip, 1,750 um away. Each such net then ran up the die and back, and
  two runs failed global route with over 13,000 overflowing edges along the
  south edge::

      [WARNING GRT-1285] 312 nets must cross the edge of the area from (14.4, 0.0) to (3031.2, 7.2) um, but at these settings the router counts 125 tracks across it

  Hold at the link pins now rests on the tree's balance with the partitions.
- The top's strip is placed at a density of 0.70 rather than 0.75.
- Metal2 is adjusted by 0.55 at both levels, and Metal3 by 0.3 at the top.
  The strip carries the partitions' buses east and west, and most of its
  overflow was horizontal, on Metal3.
- The partition pads each cell by two sites in global placement. Its
  overflow sat on a few edges of the logic column near the east SRAM.

Trials
------

Overflowing gcell edges, in the final congestion report and after repair.
The top's figures also move with each new partition view: on the same
settings they ranged from 82 to 150 after repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Settings
     - Edges
     - After repair
   * - l0tp_top
     - first run, placed views, density 0.75
     - 379
     - 566
   * - l0tp_top
     - views with the tree
     - 787
     - 610
   * - l0tp_top
     - density 0.70
     - 466
     - 404
   * - l0tp_top
     - density 0.66
     - failed on the link nets
     -
   * - l0tp_top
     - Metal3 0.3, link nets repaired
     - failed on the link nets
     -
   * - l0tp_top
     - Metal3 0.3, link nets left alone
     - 137
     - 116
   * - l0tp_top
     - Metal3 0.5, link nets left alone
     - 513
     - 412
   * - l0tp_top
     - Metal2 0.55, Metal3 0.3
     - 58 to 179
     - 88 to 150
   * - l0tp_top
     - Metal2 0.5, Metal3 0.3
     - 100
     - 82
   * - l0tp_part
     - first run, Metal2 0.65
     - 40
     - 18
   * - l0tp_part
     - Metal2 0.55
     - 7
     - 2
   * - l0tp_part
     - Metal2 0.55, density 0.64
     - 14
     - 6
   * - l0tp_part
     - Metal2 0.5
     - 11
     - 7
   * - l0tp_part
     - Metal2 0.55, padding 1 site
     - 13
     - 1
   * - l0tp_part
     - Metal2 0.55, padding 2 sites
     - 4
     - 1

Result
------

The last run, with the settings above:

.. list-table::
   :header-rows: 1

   * - Figure
     - l0tp_part
     - l0tp_top
   * - Outline (um)
     - 790.08 x 1,750.14
     - 3,240.00 x 2,184.84 (7.08 mm2)
   * - Utilization after the tree
     - 61.4%
     - strip about 68%
   * - WNS after the tree, slow (ns)
     - +0.510
     - +0.737
   * - Hold after the tree, slow and fast (ns)
     - +0.232, +0.078
     - +0.231, +0.016
   * - WNS at global route, slow (ns)
     - +0.653
     - +0.534
   * - TNS at global route (ns)
     - 0.000
     - 0.000
   * - Hold at global route, slow and fast (ns)
     - +0.245, +0.100
     - +0.213, +0.074
   * - Overflowing edges, final report
     - 4
     - 179
   * - Overflowing edges after repair
     - 1
     - 150
   * - Busiest layers
     - Metal2 59.7%, Metal4 57.2%
     - Metal3 52.1%, Metal5 50.0%

Repair at global route added 80 buffers and 46 hold buffers in the
partition, 286 buffers and 124 hold buffers at the top. Antenna repair put
25 diodes into the partition. At the top it found 296 violations and put
in no diode, and the antenna check after it found none. These checks see
the global routes only.

The partition's last overflowing edge is one track over (10 against 9)
at the east SRAM's pin edge. The top's overflow lies along the strip's lower
half, where the partitions' buses come up, and under the FIFO SRAM, on Metal2
and Metal3 as much as Metal5. TopMetal1 and TopMetal2 carry under 10% of
their capacity.

Hold at the top's fast corner is +0.016 ns after the tree, on a link pin of
a partition. It rests on the balance of the trees alone, since the link
nets take no repair buffers. One of the trials read -0.059 ns at
``u_part2/link_valid[0]`` at global route, so the margin there is not held.

What was not run
----------------

Detailed routing was not run at either level: overflow is not yet zero.
Extraction, flat timing across the partitions and the sign-off command
were not run. Every figure rests on global-route or placement parasitics.
