Top placement
=============

The top was placed in a die of 3,240 x 2,835 um with the four partitions
as their placed abstract and timing view: in a row on the south edge of the
core with 20.16 um channels, ``u_part1`` and ``u_part3`` mirrored, the FIFO
SRAM in the north-east corner with its pin edge down to the strip, and the
top's own cells in the 575 um strip above the partitions. Link ports are on
the south edge under their partitions, experiment inputs on the west edge,
the trigger output on the east edge and core clock, reset and test ports in
the middle of the north edge. Scan chains 0 to 7 run through the top's own
flops into the first partition's ``scan_in``, and chain 8 holds the
experiment domain.

Faults found
------------

The first try read -1.377 ns WNS and -61.649 ns TNS. Every failing end was
an experiment-domain flop's scan data pin fed from a core-domain flop::

    u_exp_timer.offset[28]$_DFFE_PP0P_/SCD   1470.94   1472.32   -1.38 (VIOLATED)

The stitch looked up the experiment clock's registers by their timing name,
which differs from the layout name wherever the name holds brackets. Only
8 of 168 such flops went to chain 8, and the rest were stitched into the core
chains across the clock crossing. The stitch now maps each register through
the timing tool's own lookup, and chain 8 holds all 168.

A second fault kept the experiment domain out of its place. Its registers
stood at the east end, by the trigger output, although their fence was at
the west end. The scan swap replaced each flop with a new instance and lost
its placement group. The swap now carries the group over, and the
experiment-domain registers lie within 33 um of the west edge. The fence is
exclusive and holds twice their area, 40 um wide.

The floorplan check then also failed once on the FIFO SRAM, whose east edge
stood 0.1 um outside the core after the macro placement snapped it to its
own grid. The SRAM is now placed two sites further west.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Chains across the crossing
     - -1.377
     - -61.649
     - -0.609
   * - Fixed chains and fence
     - +0.553
     - 0.000
     - -0.572

The worst paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``u_trig_fifo.u_sram.u_macro``
     - ``u_trig_fifo.capture_data[13]``
     - +0.55
   * - ``u_merge``
     - ``u_merge.burst_first_q[0]``
     - +0.62
   * - top flops
     - ``u_mask_eval.match_q[11]``
     - +0.73
   * - ``u_frontier``
     - ``g_part[3].u_part/srch_bin[9]``
     - +1.42
   * - ``g_part`` outputs
     - ``u_frontier.oldest_pair[51]``
     - +1.39
   * - top flops
     - ``trig_valid``
     - +1.82

The check passed: pins by side, partitions on the south edge with
``u_part1`` and ``u_part3`` mirrored, keep-outs, 54.6% of the core less the
macros, nine chains (1,391 to
1,394 flops in chains 0 to 7 and 168 in chain 8, 11,317 in all) and a scan
enable tree of fanout 8 at most.

The placed top has 42,785 instances, of which 6,564 are ``sg13g2_a22oi_1``
and 878 ``sg13g2_a221oi_1``. What was not run: the clock tree, routing,
flat timing through the partitions and the sign-off command. Timing across
the partition pins rests on the partition's placed view, an estimate.
