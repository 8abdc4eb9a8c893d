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
each gate that a partition output drives. The partition places its own
diodes beside its input pins, so the top places none there. Since each
partition output now drives only its own buffer (next section), the final
layout has 1,004 such diodes, and 1,008 in all. After detailed routing the
router's antenna repair found 58 violations, mended them with jumpers and
one diode, and its last check found none.

We ran the kit's antenna deck, made stricter as the closing notes show, on
the GDS of the first routed top (``5f2d3e4``, 2,304 diodes beside the
driven gates). It found no violation in 28 minutes. It was not run on the
final layout, and we did not run it on a layout without diodes to see it
fail.

Sign-off findings and their fixes
---------------------------------

The routed top went through sign-off's timing, layout and logic groups
several times. Each finding and what followed:

- Capacitance at the partition outputs (43 pins at the typical corner,
  worst ``u_part3/res_id[40]`` at 407 fF against 300 fF). The partition's
  view gives each output pin 0.13 pF of its own wire, and the flow's repair
  leaves the nets of a block's pins alone, so the result and frontier nets
  to the masks and the merge stayed unbuffered. A buffer now stands beside
  each of the 1,004 partition outputs, above the partition's halo.
- The port check at the two reset ports, which now have buffers too.
- A loop with two drivers through ``scan_out[5]``. Synthesis left the net
  before that port's buffer with the port's name, and the netlist that
  sign-off makes from the DEF joined it to the port. The final stage
  renames such nets.
- The equivalence check, which found ``u_part0/scan_in[7:0]`` driven
  differently from the synthesized netlist. The stitch ends the top's
  chains on those pins, which reach only the partition's scan data inputs,
  so the configuration now holds them with ``scan_en``.
- Setup at the slow corner, -0.191 ns on ``u_part0/front_newest[3]`` to
  ``u_frontier.newest_max[25]`` where our own extraction read +0.273 ns.
  Sign-off times the slow corner on 1.12 times the nominal capacitance, and
  its timer read the far end of the 1.3 mm net behind a downsized output
  buffer (343 fF) and the weak gates after it much slower than the flow's
  timer. The setup repair at placement and on the tree had also removed a
  third of the output buffers. The buffers now go in after the setup repair
  at placement, later repair may size but not remove buffers, and setup is
  repaired with 0.3 ns of margin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Our WNS slow (ns)
     - Sign-off WNS slow (ns)
     - Capacitance over
     - Overflow, last route
   * - First routed top, views of the clock tree layout (``d95fdc4``)
     - +0.575
     - met
     - 4 pins slow, 43 typical
     - 9
   * - Output buffers and reset buffers, final partition views (``5f2d3e4``)
     - +0.273
     - -0.191 (5 ends)
     - 1 pin, 305.5 fF
     - 8
   * - Output buffers kept from repair, margin 0.3 ns
     - +0.511
     - -0.487 (13 ends)
     - 1 pin, 303 fF
     - 13
   * - and a repeater every 400 um
     - +0.122
     - not run
     - not run
     - 207 (2,798 repeaters), not taken
   * - Buffers after the placement repair, no removal, margin 0.3 ns
     - +0.807
     - met, all modes and corners
     - 1 pin, 300.1 fF
     - 12
   * - and a capacitance margin of 15%
     - +0.132
     - -0.589 (2 ends), not taken
     - 2 pins, 324 fF
     - 6

The link ports still meet the partitions' pins with no buffer, which the
port check fails (469 ports). No row lies beneath the partitions. We tried
two rows there for the link buffers, with the partitions lifted by 7.56 um
inside the same outline, but the grid builder could not feed those rows
(PDN-0179, unable to repair all channels), with or without a TopMetal2 pair
of their own, so the floorplan keeps the partitions on the core's edge.

Result
------

The last run, as committed, with the partition's final views. Its DEF is
the same file as that of the run that sign-off timed.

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
     - 15
   * - Overflowing edges, last full route
     - not run
     - 12
   * - WNS at global route, slow (ns)
     - +0.640
     - +0.876
   * - Hold at global route, slow and fast (ns)
     - +0.268, +0.100
     - +0.235, +0.089
   * - Router violations
     - not run
     - 0 (1,190 after the first pass)
   * - Antenna violations after routing
     - not run
     - 0 (58 before the router's repair)
   * - Routed, our extraction: WNS slow, fast (ns)
     - not run
     - +0.807, +1.866
   * - Routed, our extraction: hold slow, fast (ns)
     - not run
     - +0.247, +0.096
   * - After routed hold repair (11 cells): hold slow, fast (ns)
     - not run
     - +0.247, +0.100
   * - Sign-off slack, every mode and corner
     - not run
     - met
   * - Cells (no fill or diodes), diodes
     - 41,230
     - 41,326, 1,008
   * - Utilization of the core less the macros
     - not measured
     - 63.7%
   * - ``sg13g2_dlygate4sd3_1``, ``a22oi_1``, ``a221oi_1``
     - 3, 0, 0
     - 27, 0, 0 (54 instances to change, 0.13%)

Routed timing in our own reports is our extraction with the platform's
rules, in one session a corner, with the partitions by their views. TNS is
0.000 at every stage.

Sign-off's timing, layout and logic groups on the final layout (decks,
power, static drop and the benches left out) gave these figures, with the
partitions timed by their views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, typical, fast (ns)
     - Hold slow, typical, fast (ns)
   * - func
     - +0.483, +1.490, +1.857
     - +0.284, +0.169, +0.099
   * - shift
     - +6.430, +7.077, +7.422
     - +0.284, +0.169, +0.099

Clock skew 0.208 ns, insertion 2.19 ns, clock slew 63 ps, port skew 0.048
ns, 0 router violations. The checks that it ran, other than the pending
rows that it asked to remove::

    OPEN  crossings    5 of 6 items passed, 79 s
        fail other/core_rst_n: core_rst_n, exp_rst_n: matches no crossing that an earlier entry has not taken
    OPEN  electrical   16 of 19 items passed, 170 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2258/X 300.1 fF (at most 300)
        fail port_buffers: 469 ports meet logic with no buffer or pad between: link_data[0], link_data[100], ...

Equivalence, RTL, structure, placement, macros, grid, routing, antenna,
corners, parasitics, slack, clocks, sdc, constrained and exceptions passed.
The ports without a buffer are the 468 link ports and ``trig_ready``, which
drives the output stage's gate directly within its 2.56 ns.

The whole top took about 3 minutes on five threads from the floorplan to
the merged GDS and its timing: floorplan 13 s, placement 30 s, clock tree
16 s with its report, global route 10 s, detailed route 8 s, routed hold
repair 9 s, and the final stage with the GDS merge 17 s, plus 16 to 18 s
for each pair of timing reports. Synthesis took about 50 s more on three
threads.

What was not run
----------------

Sign-off's decks did not finish. A whole run on the first routed top was
stopped after two hours, with two of the six extra-rule DRC decks still
running after an hour each. Its LVS passed 11 of 12 items and failed
``inside/l0tp_part``, because nothing yet shows the partition clean. Power,
static drop and the gate-level bench were not judged on the final layout.
Flat timing across the partitions was not run here. The narrower stacks
were judged on one database without repair. The static drop figures of the
pitch trials are our own estimates at 20% activity, not sign-off's.
