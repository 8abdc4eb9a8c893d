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
  corner), which the top's tree balances. In the last run the partition
  pins are reached 1.70 to 1.75 ns before the top's flops, against a mean
  insertion of 1.79 ns inside, and the top's insertion fell from 4.15 to
  2.28 ns.
- Each link port now stands on the Metal4 track of the partition pin that
  it drives, fixed at the floorplan, rather than where the pin placer puts
  it on the south edge.
- No repair buffers go on the link nets. Only one row lies between the die
  edge and the partitions, so hold repair had placed 156 buffers for them in
  the strip, 1,750 um away. Each such net then ran up the die and back, and
  two runs failed global route with over 13,000 overflowing edges along the
  south edge::

      [WARNING GRT-1285] 312 nets must cross the edge of the area from (14.4, 0.0) to (3031.2, 7.2) um, but at these settings the router counts 125 tracks across it

  Hold at the link pins now rests on the tree's balance with the partitions
  and on a margin inside the partition, which the section on detailed
  routing gives.
- The top's strip is placed at a density of 0.70 rather than 0.75.
- Metal2 is adjusted by 0.55 and Metal4 by 0.1 at both levels, and Metal3
  by 0.3 at the top. The strip carries the partitions' buses east and west,
  and most of its overflow was horizontal, on Metal3. The partition's last
  edges were vertical.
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
   * - l0tp_part
     - and Metal4 0.1
     - 0
     - 0
   * - l0tp_top
     - Metal2 0.55, Metal3 0.3, Metal4 0.1
     - 93 to 125
     - 100 to 128

Result
------

The last run, on the committed RTL of ``366d5f4`` in the partition and, at
the top, with a change to the frame map that was not yet committed. The
partition carries the hold margins of the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - l0tp_part
     - l0tp_top
   * - Outline (um)
     - 790.08 x 1,750.14
     - 3,240.00 x 2,188.62 (7.09 mm2)
   * - Utilization placed, after the tree
     - 59.4%, 61.9%
     - strip about 65%, 67%
   * - WNS placed, slow (ns)
     - +0.367
     - +0.531
   * - WNS after the tree, slow (ns)
     - +0.509
     - +0.619
   * - Hold after the tree, slow and fast (ns)
     - +0.292, +0.094
     - +0.213, +0.078
   * - WNS at global route, slow (ns)
     - +0.701
     - +0.640
   * - TNS at global route (ns)
     - 0.000
     - 0.000
   * - Hold at global route, slow and fast (ns)
     - +0.295, +0.100
     - +0.268, +0.100
   * - Overflowing edges, final report
     - 0
     - 178
   * - Overflowing edges after repair
     - 0
     - 158
   * - Busiest layers
     - Metal2 59.0%, Metal4 53.3%
     - Metal3 52.4%, Metal5 50.6%

Repair at global route added 65 buffers and 16 hold buffers in the
partition, 282 buffers and 120 hold buffers at the top. Antenna repair put
25 diodes into the partition. At the top it found 261 violations, and the
antenna check after it found none. These checks see the global routes only.

The top's overflow lies along the strip's lower half, where the partitions'
buses come up, and under the FIFO SRAM, on Metal2, Metal3 and Metal5 alike.
TopMetal1 and TopMetal2 carry under 10% of their capacity.

Detailed route of the partition
-------------------------------

With no overflow and setup met, the partition was routed in detail. The
router ended with no violations (522 after its first pass). We timed the
routed partition with parasitics extracted from its wires, one corner a
session. The first routing missed hold at the SRAM inputs::

    0.28 ^ g_link[0].u_link.u_buffer.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.96    1.24   library hold time
                  -0.05   slack (VIOLATED)

Extraction gives the clock tree about half the delay that the placement
estimates gave (0.88 ns to a flop against 1.79 ns), so the SRAM clocks'
lead shrinks in the same ratio, and the hold repair, which ran on the
estimates, left too little. We took three steps:

- The lead setting went from 0.8 to 1.2 ns. A setting of 1.5 ns gave the
  same tree, because the SRAM clocks already hang on the earliest branches.
- Repair keeps 0.3 ns more hold at the SRAM inputs, as extra hold
  uncertainty at the SRAM clock pins during the repair on the built tree.
- Repair in the partition keeps 0.2 ns more hold at the link inputs. The
  top's tree balances the partitions' flops with its own only to about
  0.1 ns at the fast corner, and the link nets at the top take no buffers.
  Before this margin the top missed hold at the fast corner on link pins
  (``u_part2/link_data[37]``, -0.125 ns at global route), and after it the
  top's worst hold there is +0.100 ns.

.. list-table::
   :header-rows: 1

   * - Partition, routed
     - WNS slow (ns)
     - TNS (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Hold buffers, delay cells
     - Utilization
   * - Lead 0.8 ns
     - +1.075
     - 0.000
     - -0.136
     - -0.048
     - 305, 202
     - 61.4%
   * - Lead 1.2 ns
     - +1.178
     - 0.000
     - -0.047
     - -0.018
     - 257, 206
     - 61.4%
   * - and 0.3 ns more at the SRAM inputs
     - +1.185
     - 0.000
     - -0.002
     - -0.018
     - 472, 332
     - 61.7%
   * - and 0.2 ns more at the links
     - +1.185
     - 0.000
     - -0.002
     - -0.018
     - 589, 443
     - 61.9%

The remaining fast-corner miss is one scan shift path
(``g_link[1].u_link.u_table.g_slot[0].held_id[11]$_DFF_P_/SCD``, -0.018 ns),
which met by 0.099 ns at global route. The hold margins cost the partition
0.5 points of utilization, which the growth margin of the outline covers
(9.7% measured against 9.9% allowed). They also bring 229 of the delay cell
that the kit update bans, 1.5% of the partition's instances to change
against the 5% allowed. The top's FIFO SRAM has the same early clock, and
its hold on routed wires was not measured.

What was not run
----------------

Detailed routing of the top was not run, since its overflow is not zero.
Flat timing across the partitions and the sign-off command were not run.
Every figure but the routed partition's rests on global-route or placement
parasitics.
