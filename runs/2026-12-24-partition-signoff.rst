Partition final stage and sign-off
==================================

The partition now runs past detailed routing to a final database, DEF,
netlist and GDS (``make final-part``), and its views for the top are written
from that final layout. We then ran the whole sign-off on it:

.. code-block:: text

   signoff run signoff/l0tp_part.toml -j 5 --out build/h_part/signoff

Every figure below is from the RTL of 363fcaa, built at ``THREADS=5`` (or 3)
from a clean partition folder, unless the text gives another run.

Routed timing read no wires
---------------------------

Our routed timing script extracted the wires but never read the result
back, so the timer saw no wire at all. The router's own log says so
(LPN-0014), and the timer warned that the placed design had no parasitics.
The routed figures of the global route record (WNS +1.185 ns, hold -0.002 ns
slow and -0.018 ns fast, SRAM clocks 0.64 ns ahead of the flops) therefore
rest on cell delays alone. The scripts now write the extraction as SPEF and
read it back. The same routed database of that record, timed again:

.. list-table::
   :header-rows: 1

   * - Routed partition of the global route record
     - WNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - SRAM clock lead, slow (ns)
   * - Without wires, as recorded
     - +1.185
     - -0.002
     - -0.018
     - 0.64
   * - With the extracted wires
     - +0.804
     - +0.244
     - +0.062
     - 1.01 to 1.07

The earlier diagnosis that extraction halves the clock tree's delay came
from the same fault. The SRAM clock lead setting of 1.2 ns gives about
1.0 ns at the slow corner once the wires count, above the 0.8 ns of the
plan, and about 0.43 ns at the fast corner.

Final stage
-----------

The stages after detailed routing are these:

- An antenna diode (``sg13g2_antennanp``) beside each of the 319 input pins,
  placed before global routing (``flow/port_diodes.tcl``). The partition's
  abstract carries no antenna values, so the top's check can't see the
  gates behind these pins, and the diodes protect them in the top's GDS.
- Hold repair on the routed wires (``flow/route_hold.tcl``). Both corners
  are loaded with the extracted wires, the fill cells are taken out, every
  end under 0.05 ns gets hold cells, the changed nets are routed again,
  antennas are checked, and the rows are filled once more. The link inputs
  keep the 0.2 ns of extra hold of the repair on the tree. The result takes
  the place of the flow's fill step.
- The flow's final report step (database, DEF, netlist, SPEF and its own IR
  analysis) and the GDS, streamed from the final DEF with the SRAM's layout
  merged in.

The router cured antennas with metal bridges in both routes (80 bridges on
77 nets after the first, 2 after the hold repair), and ``check_antennas``
found none afterwards. No metal density fill is laid, since the sign-off
does not judge density unless asked.

The repair on the routed wires found 42 ends under its margin, all but a
few at the SRAM data and address inputs at the fast corner, where the SRAM
clocks lead the flops by only about 0.43 ns. It added 226 cells. With a
margin of 0.1 ns it had added 514 to 718 cells, 0.7 points of utilization.
The sign-off's RC corners moved hold by under 0.01 ns against our own
extraction on the same layout (+0.130 ns against +0.137 ns at the fast
corner), so the margin after routing is now 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Final partition, our extraction
     - WNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Cells
   * - Routed
     - +0.774
     - +0.245
     - -0.036
     - 30,248
   * - After the hold repair
     - +0.774
     - +0.332
     - +0.110
     - 30,474

The whole flow takes about two and a half minutes at ``THREADS=3`` on the
shared machine, each stage from the one before:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time (s)
   * - ``synth-part``
     - 4
   * - ``floorplan-part``
     - 14
   * - ``place-part``
     - 31
   * - ``cts-part``
     - 14
   * - ``grt-part``
     - 8
   * - ``route-part``
     - 19
   * - ``hold-part``
     - 20
   * - ``final-part``
     - 14
   * - ``abstract-part``
     - 22

Sign-off items mended on the way
--------------------------------

Three faults showed in the first sign-off runs, and each was mended in the
flow before the recorded run:

- The final netlist could not be read back, because each early SRAM clock
  buffer and its net had the same name::

     ERROR: Cannot add cell `\g_link[0].u_link.u_buffer.u_sram.u_macro_early_clock'
     because a signal with the same name was already created

  The nets now end in ``_early_clock_net``.
- Six scan ports met a chain's flop with no buffer between
  (``port_buffers``: ``scan_in[2]``, ``scan_out[2]`` to ``scan_out[5]`` and
  one more). The stitch now puts a buffer of its own beside each of the 16
  scan ports.
- 38 input bits are never read (``unread_input``). The partition's
  configuration fields lie in ``cfg_dn_data[11:0]``, a window read takes its
  row and generation from ``srch_bin[13:0]``, and a link compares the low
  16 bits of ``srch_watermark``. They are listed under ``[[allow]]`` with
  that reason.

Sign-off
--------

The recorded run started at 03:44 on the final layout of 363fcaa and took
2 h 48 min on a machine shared with other runs. It ended ``SIGNOFF FAIL``,
and every check marked failed there failed only on its pending row, under
which nothing failed any more. Those rows are now removed. Three checks
stay open (mutants, gatesim, record) and keep their rows with the run's
figures. The summary as the sign-off command printed it is in
``2026-12-24-partition-signoff-report.txt`` in this folder. Some of its lines::

    FAIL  slack        30 of 31 items passed, 416 s
            fail pending/*: nothing fails under the pending row l0tp_part:slack: remove the row
    FAIL  drc          3 of 4 items passed, 7425 s
            note: density was not checked
    FAIL  ir           2 of 3 items passed, 7468 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 20 pin shapes on TopMetal1

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.727 / +1.618 / +2.027
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.339 / +0.199 / +0.091
   * - Setup and hold slack, shift, slow (ns)
     - +22.871, +0.339
   * - TNS (ns)
     - 0.000
   * - Router violations, opens, shorts
     - 0
   * - Antenna violations (``check_antennas``)
     - 0
   * - DRC markers, main and extra rules
     - 0
   * - LVS
     - clean, SRAMs compared at their pins
   * - Static IR drop, VDD / VSS
     - 0.04% / 0.03% (limit 2.0%)
   * - Power, workload run on the final netlist
     - 42.3 mW, of which 15.0 mW in the three SRAMs
   * - Utilization (cells over the core less the SRAMs)
     - 62.3%

The power figure is our sum over the check's instance table. The IR drop is
fed over all 39 supply pin shapes, which the top's TopMetal2 straps join
only where they cross them, so it is optimistic. The flow's own analysis on
the same layout gave 0.10% and 0.11%.

The gate-level bench on the synthesized netlist passed every run from all
ones and from the third random start, and failed every run from the first
and second random starts on an assertion of the top's merge, 5 ns into the
run and before reset has acted::

    [5000] %Error: l0tp_merge.sv:315: Assertion failed in l0tp_tb.dut.u_merge: 'assert' failed.

Its enable register (``checking``) powers up at 1 in such a start, so the
partition's netlist is not at fault. The testbench of adab8ad, which came
after this run, raises both resets before it lowers them at power-up for
this reason.

The mutants check is open: the bench catches 19 of the 30 mutants drawn
over all modules, against 26 needed, and 14 of the 20 in control logic,
which meets its bar. Six of the eleven survivors lie in the tracking table.

The gate-level bench on the final netlist did not run. Its build, with
four copies of the partition's final netlist flattened into the top's
bench, had not finished after the check's 60-minute time-out::

    error final/build: make had not finished after 60 minutes (patience = 3 triples every time-out)

The configuration now sets ``patience = 3``, which no run has tried yet.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Final partition
     - Count
   * - Instances (no fill, decap or antenna cells)
     - 30,474
   * - Logic cells (no buffers, ties or macros)
     - 25,428
   * - Flops
     - 5,324
   * - Buffers and delay cells
     - 3,863
   * - Input antenna diodes
     - 319
   * - ``sg13g2_dlygate4sd3_1``
     - 240
   * - ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``
     - 0, 0
   * - Instances the kit update would change
     - 480 (1.58%, limit 5%)

Views for the top
-----------------

The LEF abstract and the three timing views are now written from the final
database with its extracted wires, each corner in a session of its own.
The outline grew with the RTL of 363fcaa to 790.08 x 1,769.04 um (from
1,750.14 um), so the top's floorplan takes the new height. Clock to
``ref_valid`` at the smallest load, including the routed tree:

.. list-table::
   :header-rows: 1

   * - View
     - Clock to ``ref_valid`` (ns)
   * - l0tp_part_slow
     - 1.836
   * - l0tp_part_typ
     - 1.209
   * - l0tp_part_fast
     - 0.848

What was not run
----------------

- Metal density fill, and the density rules, which the sign-off leaves out
  unless asked.
- The stricter antenna deck on the top's GDS, which would show whether the
  input diodes protect the gates behind the partition's pins.
- A sign-off run with ``--record``, so ``runs/signoff.csv`` holds no
  figures and the record check is open.
- A second whole run with the pending rows brought up to date, which did
  not fit after the first had taken 2 h 48 min.
- The gate-level bench on the final netlist (time-out above).
