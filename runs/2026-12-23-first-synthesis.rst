First synthesis and the partition outline
=========================================

We synthesized both levels on the RTL as first written, at the slow corner
with the technology LEF, registers kept by name and polarity, and the
partition as a black box at the top. The partition was built at
``TRACK_SLOTS`` 14, 8 and 4, to see how its size follows the parameter.
Cell counts leave out the SRAMs. Logic cells also leave out buffers, delay
cells and ties.

.. list-table::
   :header-rows: 1

   * - Level
     - TRACK_SLOTS
     - Cells
     - Logic cells
     - Registers
     - Cell area (um2)
     - Slack by the estimate (ns)
   * - l0tp_part
     - 14
     - 34,534
     - 32,744
     - 10,023
     - 722,493
     - +0.34
   * - l0tp_part
     - 8
     - 30,372
     - 28,833
     - 8,745
     - 631,854
     - +0.27
   * - l0tp_part
     - 4
     - 28,180
     - 26,869
     - 8,040
     - 579,480
     - +0.03
   * - l0tp_top
     - (none)
     - 35,178
     - 32,748
     - 11,317
     - 792,140
     - +0.17

The row at 4 is from the RTL of about half an hour later than the others,
which added about 300 cells. The outline below was derived from a build in
between (583,541 um2, 8,064 flops), within 1% of it. The plan counts 26,000 cells a partition and 28,000
in the top, so even at 4 the partition is 4% over and the top 17% over.

Outline
-------

The partition's height follows 62% utilization of the core less the SRAMs,
counted after the scan swap (14.5 um2 a flop), the clock tree and repair
(15% more), at a width of 790.08 um:

.. list-table::
   :header-rows: 1

   * - TRACK_SLOTS
     - Cells after swap, tree and repair (um2)
     - Partition height (um)
     - Die height with a 575 um top strip (um)
   * - 14
     - 998,000
     - 2,647
     - 3,230
   * - 4
     - 805,680
     - 2,253
     - 2,835

The die plan gives 2,160 um for the partitions and the top's strip
together, so no setting of ``TRACK_SLOTS`` in 4 to 14 fits it. At 4 the
partitions alone are taller than the die, and the top's own cells need a
strip of about 575 um rather than 400 um. We build the layout at
``TRACK_SLOTS`` 4, the value nearest the planned cell count, passed to the
partition's synthesis by the make variable ``TRACK_SLOTS``. The RTL's own
default is still 14. The die is then 3,240 x 2,835 um (9.19 mm2), over the
7.0 mm2 goal, and near 1.14:1 rather than 1.5:1. Within the die plan's
2,160 um and its 400 um strip, a partition can hold about 375,000 um2 of
synthesized cells (208,000 less than now) and the top about 517,000 um2 at
70% in its strip (275,000 less), so closing the plan needs smaller RTL or a
new die plan.

Kit update
----------

The count of the three cells that the kit update bans, with the instances
that replacing them would change (the cell and the cells added beside it:
two for ``sg13g2_dlygate4sd3_1``, four for ``sg13g2_a22oi_1``, five for
``sg13g2_a221oi_1``):

.. list-table::
   :header-rows: 1

   * - Level
     - dlygate4sd3_1
     - a22oi_1
     - a221oi_1
     - Instances changed
   * - l0tp_part, TRACK_SLOTS 4
     - 0
     - 3,396
     - 1,168
     - 19,424 of 28,180 (69%)
   * - l0tp_top
     - 0
     - 6,537
     - 873
     - 30,513 of 35,178 (87%)

Synthesis maps much of the logic to ``sg13g2_a22oi_1``, so the banned cells
alone are 16% of the partition's instances and 21% of the top's, against the
5% that the ECO may change. The projection in the plan counted only the
delay cells on SRAM inputs. What was not run: equivalence, and synthesis
with the three cells barred.
