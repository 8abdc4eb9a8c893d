Partition placement
===================

The partition was placed at ``TRACK_SLOTS`` 4 in its 790.08 x 2,252.88 um
outline: SRAMs of links 0 and 1 stacked on the west edge, link 2 at the
bottom of the east edge, all rotated with their pin edges to the central
logic column, link pins on the south edge and the top interface on the
north edge. The flops were swapped to mux-D scan flops before the grid and
stitched by location into eight chains after global placement.

First try
---------

With the stock placement steps, which repair only slew, load and fanout
before the clock tree, the slow corner read -1.954 ns WNS and -132.981 ns TNS.
The worst paths start at the partition's port phase register and end at the
SRAM address registers of links 0 and 2::

    Startpoint: phase[1]$_DFF_P_
    Endpoint: g_link[0].u_link.u_buffer.memory_addr[8]$_DFF_P_
      _20365_/Y (sg13g2_nand3_1)   fanout 5   slew 1.69   delay 1.44
                                   -1.95   slack (VIOLATED)

The phase register drives all three links across the 2,253 um partition,
and the placement left gates of drive 1 on those long wires.

Fix and result
--------------

A setup repair on the placed wires was added after detailed placement
(``flow/place_repair.tcl``), with timing-driven global placement. Hold is
left to the clock tree, since ideal clocks give it no meaning.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
   * - Stock placement
     - -1.954
     - -132.981
     - -0.626
     - 55.9%
   * - With placement repair
     - +0.295
     - 0.000
     - -0.656
     - 56.5%

The worst paths now run from each SRAM's read data to its capture flop
(``g_link[2].u_link.u_buffer.u_sram.u_macro`` to
``g_link[2].u_link.u_buffer.read_data[42]``, +0.29 ns), which the early SRAM
clock will lengthen by its lead. The worst path between flops is
``base_q[1]`` to ``g_link[2].u_link.u_table.s2_word_frame[25]`` (+0.68 ns),
and the worst at a port is ``cfg_up_data[11]`` (+1.23 ns). The negative hold
is the SRAMs' input hold of up to 1.05 ns under ideal clocks.

The floorplan check passed on this layout: pins by side, SRAM orientation
and sides, keep-outs, the routing layers in the settings, utilization
56.5% (placement, before the tree and repair), eight chains of 1,005 flops
(8,040 in all) and a scan enable tree of fanout 8 at most.

Check on a bad layout
---------------------

The check was run once on a copy of the placed DEF with link 2's SRAM
turned upright and ``link_data[5]`` moved to the north edge. It exited 1::

    MISS pin link_data[5] on the north, not the south edge
    MISS macro g_link\[2\].u_link.u_buffer.u_sram.u_macro reaches outside the core
    MISS link 2 SRAM is R0, not R270
    MISS link 2 SRAM is not upright
    floorplan check: FAIL (4 misses)

Before its walk learned to pass through the inverter pairs that repair puts
on long scan links, the check also failed four of the eight chains on the
real layout, which was a fault of the check and not of the chains.

Clock tree trial
----------------

The clock tree stage was run once by hand on this placement, with the SRAM
clock pins taken off the tree before it was built and hung on an early
point after. The SRAM clock pins came 0.61 to 0.70 ns ahead of the flops'
mean arrival (2.32 ns), against the 0.8 ns planned. After repair, setup was
+0.466 ns and hold +0.228 ns at the slow corner, and hold +0.100 ns at the
fast corner. Hold repair still put in 495 buffers, 111 of them on SRAM
inputs and 72 on scan links, among them 103 ``sg13g2_dlygate4sd3_1``. The
lead scales down with the fast corner's faster tree, so it does not cover
the SRAM input hold there with the 0.1 ns hold margin.

What was not run: routing, extraction, and the sign-off command. Figures
rest on placement estimates.
