Outline by rule on the smaller RTL
==================================

Within the hour after the first synthesis, the RTL of both levels shrank
(the partition from 28,180 to 25,345 cells at ``TRACK_SLOTS`` 4, the top from
35,178 to 31,133). The partition, still in the outline sized for the larger
netlist, then placed at 45.0% and failed the floorplan check::

    utilization 45.0% (cells 586193 um2, core 1752427 um2, macros 450307 um2)
    MISS utilization 45.0% outside 50 to 62%
    floorplan check: FAIL (1 misses)

Fix
---

The outline is no longer typed into the settings. ``flow/outline.py`` reads
the synthesized netlist and the LEF sizes before each floorplan, and writes
``DIE_AREA`` and ``CORE_AREA`` into the level's build folder:

- the partition is 790.08 um wide, and its core holds the cells after the
  scan swap, with 15% more for the tree and repair, at 62% of the core less
  the SRAMs, and no less than the two stacked SRAMs need;
- the top is 3,240 um wide, and its height is the partition's abstract and a
  strip that holds the top's cells, with the same allowances, at 70% beside
  the FIFO SRAM.

The synthesis script now also maps without ``sg13g2_a22oi_1`` and
``sg13g2_a221oi_1``, which the kit update bans. Placement repair then rebuilt
logic with them (346 and 122 at the top), so both levels list them as cells
not to use in layout too, and the placement repair hook applies the list.

``TRACK_SLOTS`` on this RTL
---------------------------

.. list-table::
   :header-rows: 1

   * - TRACK_SLOTS
     - Cells
     - Logic cells
     - Registers
     - Partition height (um)
   * - 4
     - 25,345
     - 24,340
     - 5,825
     - 1,901
   * - 5
     - 26,189
     - 25,276
     - 5,954
     - 1,935
   * - 6
     - 27,255
     - 26,215
     - 6,167
     - 1,985
   * - 8
     - 29,130
     - 28,034
     - 6,623
     - 2,083
   * - 14
     - 35,561
     - 34,345
     - 7,931
     - 2,381

5 comes nearest to the planned 26,000 cells. With the top's strip of about
490 um, every setting makes the die taller than 2,160 um, so the layout stays
at 4, the least height.

Result
------

The last run, on the RTL of 23:10 with ``TRACK_SLOTS`` 4:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Logic cells
     - Registers
     - Outline (um)
     - Utilization placed
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - l0tp_part
     - 25,475
     - 24,495
     - 5,741
     - 790.08 x 1,890.00
     - 56.7%
     - +0.396
     - 0.000
     - -0.654
   * - l0tp_top
     - 31,342
     - 29,807
     - 9,960
     - 3,240.00 x 2,388.96
     - 58.6%
     - +0.528
     - 0.000
     - -0.601

The die is 7.74 mm2, over the 7.0 mm2 goal, at 1.36:1. The placed levels
have 29,439 and 37,937 instances, with 5 ``sg13g2_dlygate4sd3_1`` in the
partition and none of the two AOI gates at either level (a projected 10
instances to change in the partition, none at the top).

Worst paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ns)
   * - l0tp_part
     - ``g_link[0].u_link.u_buffer.u_sram.u_macro``
     - ``g_link[0].u_link.u_buffer.read_data[43]``
     - +0.40
   * - l0tp_part
     - ``g_link[2].u_link.u_parser.word_data[7]``
     - ``g_link[2].u_link.u_table.s2_word_frame[25]``
     - +0.52
   * - l0tp_top
     - ``u_trig_fifo.u_sram.u_macro``
     - ``u_trig_fifo.g_capture[1].data[28]``
     - +0.53
   * - l0tp_top
     - ``u_exp_cross.ext_time[6]``
     - ``u_frame_map.burst_now_frame[25]``
     - +0.66

The floorplan check passed at both levels: eight chains of 715 to 718 flops
in the partition, nine at the top (1,230 flops in chains 0 to 7 and 120 in
chain 8).

Last run of the evening
-----------------------

On the committed RTL of 00:10 (``455986a``), from the same make call:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Logic cells
     - Registers
     - Outline (um)
     - Utilization placed
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - l0tp_part
     - 24,239
     - 23,395
     - 5,282
     - 790.08 x 1,799.28
     - 56.7%
     - +0.386
     - 0.000
     - -0.627
   * - l0tp_top
     - 33,112
     - 31,437
     - 9,983
     - 3,240.00 x 2,302.02
     - 58.8%
     - +0.527
     - 0.000
     - -0.595

The block counts 130,068 cells at synthesis. The die is 7.46 mm2 at 1.41:1.
The worst paths are an SRAM's read data to its capture flop in the
partition (``g_link[1].u_link.u_buffer.u_sram.u_macro`` to
``g_link[1].u_link.u_buffer.read_data[31]``, +0.39 ns) and at the top
(``u_trig_fifo.u_sram.u_macro`` to ``u_trig_fifo.g_capture[1].data[35]``,
+0.53 ns). Between flops they are ``base_q[1]`` to
``g_link[1].u_link.u_table.s2_word_frame[25]`` (+0.50 ns) and
``u_exp_cross.u_time_sync.sync_out[30]`` to ``u_exp_cross.time_bin[2]``
(+0.71 ns). The placed partition has 8 ``sg13g2_dlygate4sd3_1`` and neither
AOI gate, a projected 16 instances to change; the top has none of the three.
Chains hold 655 to 661 flops in the partition, and 1,232 to 1,233 and 120 at
the top.

On this RTL ``TRACK_SLOTS`` 5 gives 25,200 cells (a partition of 1,848 um)
and 6 gives 26,260 (1,898 um), so 6 now comes nearest to the planned
26,000 cells, and every setting still makes the die taller than 2,160 um.

What was not run: the clock tree (but for two trials on earlier
partitions), routing and the sign-off command.
