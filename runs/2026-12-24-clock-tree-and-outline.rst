Clock tree, measured growth and the die
=======================================

The die of the last placement was 3,240 x 2,302.02 um (7.46 mm2), over the
7.0 mm2 of the die plan. We took three steps against it:

- The top's mask configuration and downscale registers (``*u_cfg*``, 7,568
  flops) keep their plain flops and stay off the scan chains. Configuration
  packets write them, so they need no scan access, and each saves 14.5 um2.
  The floorplan check now fails when one of them is a scan flop, or when any
  other flop is not.
- The outline no longer assumes 15% for the clock tree and repair. We ran
  the clock tree with its repair on both placed levels and took the growth
  measured from the scan netlist to the repaired tree.
- The partition is built at the RTL's own ``TRACK_SLOTS`` (4), with no
  override from the layout flow.

Clock tree runs
---------------

The clock tree is now a stage of the flow at both levels. The SRAM clock
pins leave the clock net before the tree is built and are hung on an early
branch after it. Timing repair then runs on the built tree, with a hold
margin of 0.1 ns for the SRAM inputs. Leaf clusters hold at most 8 sinks.

The first run kept a buffer distance of 100 um. The tree builder then
chained repeaters along every branch, and the SRAM clocks found no branch
early enough:

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Buffer distance 100 um
     - No buffer distance
   * - Flops
     - 5,081
     - 5,231
   * - Tree levels
     - 22
     - 10
   * - Tree buffers and inverters
     - 1,406 (18,975 um2)
     - 861 (15,560 um2)
   * - SRAM clock lead on the flops (ns)
     - 0.36 to 0.46
     - 0.69 to 0.78
   * - Hold buffers
     - 494
     - 375
   * - Delay cells
     - 347
     - 220
   * - Growth from the scan netlist
     - 10.3%
     - 8.9%

At the top the same change took the tree from 42 to 29 levels and its hold
buffers from 193 to 119, at a growth of 9.3% and 9.4%. We dropped the buffer
distance at both levels. The RTL changed between the two runs (150 more
flops in the partition), so the counts compare the trees, not the netlists.

Outline from the measured growth
--------------------------------

The outline now takes the scan netlist's area (synthesis and the scan swap)
times the measured growth, 8.9% in the partition and 9.4% at the top, plus
one point of margin for repair at global route. The partition is sized for
62% of its core less the SRAMs, and the top's strip for 70% beside the FIFO
SRAM. The last run, on the RTL of ``366d5f4``:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan netlist (um2)
     - Allowed growth
     - Outline (um)
     - Placed
     - After tree and repair
     - Growth measured
   * - l0tp_part
     - 512,982
     - 9.9%
     - 790.08 x 1,750.14
     - 59.6%
     - 61.8% (561,911 um2)
     - 9.5%
   * - l0tp_top
     - 764,363
     - 10.4%
     - 3,240.00 x 2,188.62
     - strip about 65%
     - strip about 67% (833,682 um2)
     - 9.1%

The partition's figures are cell area over its core less the SRAMs, and the
top's over the strip less the FIFO SRAM.

The die is 3,240 x 2,188.62 um, 7.09 mm2 at 1.48:1. It is 28 um (7 rows)
taller than the 7.0 mm2 of the die plan allows. Without the margin it would
still be 2,173 um (7.04 mm2). The cause is the size of the logic: the
partition's scan netlist is 512,982 um2 (5,231 flops), and the strip holds
the top's 764,363 um2. To fit, each partition needs about 20,000 um2 less
after growth, or the top about 90,000 um2 less. The partition grew by 150
flops during this hour of RTL work, which alone took 4 rows.

Tree and timing
---------------

The last run's clock and timing figures, from placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - l0tp_part slow
     - l0tp_part fast
     - l0tp_top slow
     - l0tp_top fast
   * - Insertion delay, mean (ns)
     - 1.63
     - 0.75
     - 4.15
     - 1.90
   * - Skew at the flops (ns)
     - 0.13
     - 0.12
     - 0.19
     - 0.12
   * - SRAM clock lead (ns)
     - 0.74 to 0.83
     - 0.31 to 0.40
     - 0.81
     - 0.34
   * - WNS (ns)
     - +0.612
     - +1.804
     - +0.143
     - +1.592
   * - TNS (ns)
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Worst hold (ns)
     - +0.127
     - +0.069
     - +0.199
     - 0.000

The partition has 976 tree buffers and inverters, 449 hold buffers and 187
delay cells. The top has 2,686 tree buffers and inverters beneath 595 clock
gates, 25 hold buffers and 8 delay cells. Placed with ideal clocks, the
partition read +0.314 ns WNS and the top +0.526 ns.

The top's worst hold at the fast corner is 0.000 ns on link inputs that
go straight to a partition's pins, with no port buffer and a hold of
-0.14 ns in the partition's view. The partition's view was written from its
placed layout, with no clock tree inside, so the top's tree does not
balance the partitions: their clock pins are reached 0.53 to 0.85 ns before
the top's flops, and the partition's own insertion (1.63 ns) then puts
their flops about 0.8 ns after the top's at the slow corner. Timing across
the partition boundary is therefore not judged by these figures.

Check on a bad layout
---------------------

The floorplan check was run on a copy of the top's placed DEF with three
``u_cfg`` flops turned into scan flops. It exited 1::

    MISS u_cfg_regs.g_mask\[0\].downscale_q\[0\]$_DFF_PP0_ is a scan flop, though *u_cfg* stays out of scan
    MISS 3 flops of *u_cfg* swapped
    MISS 2477 of 2480 scan flops on chains
    MISS scan_en reaches 2477 of 2480 scan flops
    floorplan check: FAIL (6 misses)

On the real layout it passed at both levels: eight chains of 653 to 654
flops in the partition, and at the top eight chains of 292 to 295 flops
into ``u_part0`` and 120 flops in chain 8, with 7,568 ``u_cfg`` flops left
out.

What was not run: routing, extraction, flat timing across the partitions
and the sign-off command. All figures rest on placement parasitics.
