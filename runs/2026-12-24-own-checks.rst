Own checks on the final layouts
===============================

We ran the project's own sign-off checks once on the final layouts of the
first full pass: the partition's final database of the RTL of 363fcaa and the
top's final database of 39da3f5. Flat timing read the netlists and the
parasitics that the sign-off command extracted in the partition's whole run
and in the top's run over its timing and layout groups. The command was::

    make -k check-scan-part check-scan-top check-reset check-reset-layout \
      check-outline check-ir-split check-flat-timing \
      FLAT_PART_OUT=<partition sign-off folder> FLAT_TOP_OUT=<top sign-off folder>

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Scan shift, partition
     - pass
     - 8 chains of 666 flops (chain 7: 662), 256 bits out after exactly the chain length, none wrong or unknown
   * - Scan shift, top
     - pass
     - chains 0 to 6 of 2,960 flops and chain 7 of 2,940 through the four partitions, chain 8 of 120 on ``exp_clk``
   * - Reset, RTL and synthesized netlists
     - pass
     - no control output unknown after reset, SRAMs unknown and random
   * - Reset, stitched final netlists
     - fail
     - ``scan_out[0]``, ``[2]`` and ``[5]`` unknown in functional mode
   * - Outline
     - fail
     - partition 62.3% (target 62%); die 7.14 mm2, 1.47:1; channels 20.16 um
   * - IR-drop split
     - pass
     - worst total 0.097% (VSS), top 0.046% at the partition pins, partition 0.052%
   * - Flat timing, func, slow
     - pass
     - WNS +0.471 ns, hold +0.284 ns, worst path across a partition edge +0.471 ns
   * - Flat timing, func, fast
     - pass
     - WNS +1.849 ns, hold +0.099 ns
   * - Flat timing, shift, slow and fast
     - pass
     - WNS +6.430 / +7.422 ns, hold +0.284 / +0.099 ns

The reset check fails on the stitched netlists because each of the three
outputs is driven by the last flop of a partition chain, and those flops have
no reset. The RTL and the synthesized netlists tie ``scan_out`` to 0, so only
this run shows it. ``trig_valid``, ``trig_data`` while valid, and every other
control output were known from the end of reset on. Either ending each chain
on a flop with a reset or gating ``scan_out`` with ``scan_en`` at the top
would clear it. Neither was tried, and the miss stays in ``signoff/pending``.

The partition's utilization rose from 61.9% after the clock tree to 62.3%
with the buffers of the routed hold repair. The outline check holds it to
62% and fails.

Flat timing at the slow corner puts the partitions' flops 0.04 to 0.14 ns
before the top's registers, with late arrivals spread over 0.341 ns across
every flop of the block. An earlier run on the top's final layout of 04:02
missed setup by 0.241 ns on ``u_frontier.newest_max`` from
``u_part0/front_newest``. The top's placement then buffered every partition
output beside its pin, and this run passes.
