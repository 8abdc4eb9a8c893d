Top detailed route
==================

The top now runs through detailed routing, hold repair on the routed wires
and the flow's final stage, with the partitions' final GDS and the FIFO
SRAM's merged into its own. Its global route had left 158 overflowing gcell
edges. We found the cause in the strip's power grid, fixed what could be
fixed without raising the static drop, and routed the top with no router
violations. All runs are on the committed RTL of ``fa96f32`` and later at
the top. The partition entered first with its views from the clock tree
layout (790.08 x 1,750.14 um) and, from the runs with output buffers on,
with the views from its final layout (790.08 x 1,769.04 um).

Where the overflow sat
----------------------

We drew the congestion report over the placed top. The overflowing edges
stood in upright columns, each a few gcells wide and up to 240 um tall, in
the lower half of the strip above ``u_part1`` and ``u_part2`` (x from 700
to 2,430 um, y from 1,754 to 1,990 um). Almost all were horizontal edges.
Each column lay on a TopMetal1 strap of the strip's grid. Only one column
touched the FIFO SRAM, at its west edge, where a channel strap and two
strip straps stand within 12 um. The partitions' pin edges and the rows
right above them carried no more overflow than the rest of the lower half.

The strip's grid drops a via stack from every TopMetal1 strap to the Metal1
rail of every row, 9,269 stacks of 3.2 um, each with a Metal5 patch 0.62 um
tall under its TopVia1. With its spacing, a stack takes about three of the nine
tracks of its row on Metal3 and on Metal5 over its width, and about seven
upright tracks on Metal2 and Metal4. From the route guides, the lower half of the strip uses about 10 of
the 12 tracks that the router counts on Metal3 and 11 of 14.5 on Metal5 at
each edge, against about 4 in the upper half. The datapath and the
partitions' buses are placed low, near the partition pins, and the mask
configuration registers, which need few wires, fill the upper half. Each
stack column therefore tipped its edges over capacity.

We tested this on one placed tree database, global routing alone, with
parts of the grid taken out of the session:

.. list-table::
   :header-rows: 1

   * - Grid in the session
     - Overflowing edges
   * - Whole grid
     - 111
   * - No TopMetal1 straps, or no TopMetal2 straps
     - 118 and 111
   * - No via stacks
     - 84 (Metal2 3)
   * - No Metal5 patches
     - 71
   * - No via stacks and no Metal5 patches
     - 2
   * - No grid
     - 1

Fixes tried
-----------

Each trial ran the top from its floorplan to global route, about a minute.
The counts move by tens between draws near capacity, so we judged only
large changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - First route
     - After the flow's repair
     - Outcome
   * - None, views of the clock tree layout
     - the starting point, rerun
     - 195
     - 196
     -
   * - TopMetal1 pitch 80.64 um in the strip
     - half the stacks
     - 130
     - 115
     - not taken, static drop 0.66% against 0.29% (estimate at 20% activity)
   * - TopMetal1 pitch 161.28 um
     - a quarter of the stacks
     - 55
     - 60
     - not taken, static drop 1.91% over the top's 1.0%
   * - TopMetal1 straps of 1.64 um
     - stacks half as wide
     - 5
     - 14
     - not taken, the straps lost their TopVia2 cuts and the grid fell apart
   * - Stacks of four or two cuts
     - narrower pads on Metal2 and Metal4
     - 4 and 1, against 13 (one database, no repair)
     -
     - not taken, two and four times the stack resistance
   * - Cells padded by one and two sites
     - spread the datapath upward
     - 58 and 118
     - 62 and 106
     - not taken
   * - Metal5 reserve 0.05 instead of 0.15
     - no cell pin lies on Metal5, so its reserve served only detours round the stacks, which the router counts already
     - 10
     - 37
     - taken
   * - and diodes, and every net routed again after the repair
     - the flow routes its repair and hold buffers incrementally in a few passes, which left overflow round them
     - 8
     - 35, then 11
     - taken
   * - and buffers at the partition outputs
     - see below
     - 7
     - 24, then 10
     - taken

The last full route also sees the antenna diodes and the output buffers
that the next sections describe. The few edges left are single tracks on
Metal2 and Metal4 above ``u_part2`` and one on Metal3 at the FIFO SRAM's
west edge.

Antennas
--------

The partition's abstract has no antenna values, so the router's antenna
check takes a partition output for a driver whose diffusion protects the
net. Before global routing a diode (``sg13g2_antennanp``) is placed beside
each gate that a partition output drives, 2,304 in the final layout. The
partition places its own diodes beside its input pins, so the top places
none there. After detailed routing the router's antenna repair found 47
violations, mended them with jumpers, and its last check found none.

Partition outputs and resets
----------------------------

The first sign-off run on the routed top failed the capacitance limit at
the partition outputs (43 pins at the typical corner, worst
``u_part3/res_id[40]`` at 407 fF against 300 fF). The partition's view gives
each output pin 0.13 pF of its own wire, and the flow's repair does not
buffer the nets of a block's pins, so the result and frontier nets to the
masks and the merge stayed unbuffered. A buffer now stands beside each of
the 1,004 partition outputs, above the partition's halo, and repair sizes it
like any other driver. The same run failed the port check at the two reset
ports, which now have buffers too. The link ports still drive the partition
pins straight up, with no row beneath the partitions.

A net that kept the name of ``scan_out[5]`` behind that port's buffer joined
the port in the netlist that sign-off makes from the DEF, a loop with two
drivers. The final stage renames such nets.

Result
------

The last run, as committed, with the partition's final views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Outline (um)
     - 3,240.00 x 2,188.62
     - 3,240.00 x 2,203.74 (7.14 mm2, from the taller partition)
   * - Overflowing edges, first route
     - 178
     - 5
   * - Overflowing edges, after the flow's repair
     - 158
     - 16
   * - Overflowing edges, last full route
     - not run
     - 8
   * - WNS at global route, slow (ns)
     - +0.640
     - +0.290
   * - Hold at global route, slow and fast (ns)
     - +0.268, +0.100
     - +0.206, +0.092
   * - Router violations
     - not run
     - 0 (717 after the first pass)
   * - Antenna violations after routing
     - not run
     - 0 (47 before the router's repair)
   * - Routed, extracted: WNS slow, fast (ns)
     - not run
     - +0.273, +1.703
   * - Routed, extracted: hold slow, fast (ns)
     - not run
     - +0.175, +0.071
   * - After routed hold repair: WNS slow, fast (ns)
     - not run
     - +0.273, +1.704
   * - After routed hold repair: hold slow, fast (ns)
     - not run
     - +0.253, +0.100
   * - Cells (no fill or diodes), diodes
     - 41,230
     - 40,173, 2,304
   * - Utilization of the core less the macros
     - not measured
     - 63.7%
   * - ``sg13g2_dlygate4sd3_1``, ``a22oi_1``, ``a221oi_1``
     - 3, 0, 0
     - 103, 0, 0 (206 instances to change, 0.51%)

Routed timing is our own extraction with the platform's rules, in one
session a corner, with the partitions by their views. The hold repair on
the routed wires, at 0.05 ns, added 74 cells.

The whole top took 2 minutes 27 seconds on five threads from the
floorplan to the merged GDS and its timing: floorplan 13 s, placement 25 s,
clock tree 16 s with its report, global route 10 s, detailed route 8 s,
routed hold repair 9 s, and the final stage with the GDS merge 17 s, plus 16
to 18 s for each pair of timing reports. Synthesis took about 50 s more on
three threads.

What was not run
----------------

Flat timing across the partitions was not run here. The narrower stacks
were judged on one database without repair. The static drop figures of
the pitch trials are our own estimates at 20% activity, not sign-off's.
The stricter antenna deck of the kit's rules was not run on the top's GDS.
