Scan chain ends, partition outline and SRAM hold margin
=======================================================

Two own checks failed on the final layouts of the first full pass: the reset
check on the stitched netlists and the outline check. This record follows the
three partition runs and the top run that answered them, on the RTL of
363fcaa and the flow of 7d4f66e to 5445dde. Each flow run took 1 to 2 minutes
from placement at eight threads.

Reset check on the stitched netlists
------------------------------------

``scan_out[0]``, ``[2]`` and ``[5]`` were unknown in functional mode after
reset. Each is driven by the last flop of a partition chain, and chains 0, 2
and 5 ended on ``$_DFF_P_`` registers of synthesis without a reset (queue
data, a slot's frame, a scan bin). The partition has no asynchronous reset:
every RESET_B pin is tied, and its reset registers are synchronous
(``$_SDFF_`` and ``$_SDFFE_``). A first version of the rule, which looked
only for a RESET_B pin driven by more than a tie cell, therefore found no
flop in chain 0 and stopped the stitch (FLW-0921). The rule of 7d4f66e also
takes a synchronous reset that has priority over the enable. The chains now
end on, for example, ``g_link[2].u_link.u_table.cfg_addr[7]`` (chain 0) and
``g_link[1].u_link.u_table.slot_touched[1]`` (chain 2), and
``make check-reset-layout`` passes.

Partition utilization
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM extra hold margin (ns)
     - Outline growth
     - Delay cells (dlygate4sd3_1)
     - Routed hold repair
     - Utilization
   * - first full pass (363fcaa)
     - 0.3
     - 9.9%, 1,769.04 um
     - 240
     - not recorded
     - 62.3%
   * - 1
     - 0.1
     - 9.9%, 1,769.04 um
     - 164
     - 100 cells for 5 ends under 0.05 ns
     - 62.1%
   * - 2
     - 0.15
     - 9.9%, 1,769.04 um
     - 211
     - 106 cells for 8 ends under 0.05 ns
     - 62.1%
   * - 3 (e26ba0a)
     - 0.15
     - 10.1%, 1,772.82 um
     - 138
     - 144 cells for 16 ends under 0.05 ns
     - 62.0%

The 0.3 ns margin rested on routed timing that read no wires. Run 1 showed
that the SRAM data and address pins still end at +0.027 to +0.031 ns of hold
after routing whatever margin the tree's repair keeps, and that routed repair
then adds about 100 cells for a handful of ends. Neither margin brought the
partition to 62%, so run 3 sized the outline from the growth measured from
the scan netlist to the final layout of run 1 (574,004 um2 of cells against
521,453 um2 after the scan swap, 10.1%), which the architecture asks for.
That adds one row (3.78 um) to the partition and to the die.

Run 3 at the partition: slow setup +0.826 ns, fast hold +0.090 ns after
routed repair (flow's own extraction), 0 router violations, 0 antenna
violations, 62.0% utilization, 276 of 30,347 instances (0.91%) that the kit
update would change. The top (5445dde) on its views: slow setup +0.617 ns,
fast hold +0.093 ns, 7 overflowing gcell edges at global route, 0 router
violations, 41,904 instances, 2 delay cells.

Own checks on the new layouts
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-reset-layout``
     - pass
   * - ``make check-outline``
     - pass: partition 62.0%, top 63.7%, 3,240 x 2,207.52 um, 1.468:1,
       channels 20.16 um; die 7.152 mm2 marked for the sign-off goal
   * - ``make check-scan-part``, ``check-scan-top``
     - pass
   * - ``make check-flat-timing`` (netlists and parasitics of the whole
       sign-off runs on 5624e2f, taken while they went on)
     - pass: func slow WNS +0.272 ns, func fast hold +0.103 ns
   * - ``make check-antenna-strict`` (final top GDS of 5445dde, partitions
       and SRAMs merged in)
     - pass: 31 rules in the report, 0 markers, 1,601 s on one core beside
       the whole sign-off runs

The sign-off timing reports of those whole runs, read from their tables
before the runs ended: top slow setup +0.307 ns and fast hold +0.103 ns,
partition +0.764 ns and +0.107 ns. The top's electrical check reports a new
miss: ``_23784_`` (nor2_2) drives the GATE pin of one downscale clock gate
over a long wire, 440.2 fF against 300 and 3.225 ns of slew against 2.507.
No routed ECO was built for it.
