Integration notes
=================

Bunchberry-L0TP (``l0tp_top``) is handed to chip integration as one hard
block in IHP SG13G2. It contains four copies of the hardened partition
``l0tp_part`` and 13 SRAM macros, runs on ``core_clk`` at 125 MHz and
``exp_clk`` at 40.079 MHz, and is closed at the slow corner (1.08 V, 125 C)
with 5% OCV, with hold also checked at the fast corner. The chip top sees the
block through its abstract, its timing views and the constraints below. The
ports and their behaviour are in the Interface specification, and the
floorplan and budgets in the Specification.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the ECO
databases of both levels (``make eco-part`` and ``make eco-top``, which
rebuild the signed-off layouts first where needed), with a ``MANIFEST`` of
their checksums. The commit and run behind each figure are in the README and
``runs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gds/l0tp_top_before_eco.gds``
     - The first sign-off's layout on the kit as installed, partitions and
       SRAMs merged.
   * - ``gds/l0tp_top.gds``
     - The layout after the kit-update ECO: banned cells replaced, timing
       closed on the raised wire capacitance, outline, pins and macros
       unchanged. This is the block to place.
   * - ``gds/l0tp_part.gds``
     - The partition after its ECO, for reference; it is merged into the top.
   * - ``lef/l0tp_part.lef``
     - The partition's abstract: outline, pins with their layers,
       obstructions and the TopMetal1 supply pins. Pins are unchanged by the
       ECO.
   * - ``lib/l0tp_part_slow.lib``, ``_typ``, ``_fast``
     - The partition's timing models, one corner each, written from its ECO
       layout with the kit update's Liberty and extraction, each in a
       session with only that corner loaded.
   * - ``netlist/l0tp_top.v``, ``netlist/l0tp_part.v``
     - Verilog of both levels after the ECO, scan stitched. The top instances
       the partition four times as a black box.
   * - ``spef/LEVEL_CORNER.spef``
     - Parasitics of each level at ``slow``, ``typ`` and ``fast``, from one
       extraction with the kit update's rules and the kit's via resistance,
       with the capacitance scaled 1.12, 1.0 and 0.88 as the sign-off
       corners read it. The top's SPEF holds the top's own nets, and the
       partitions enter through their own SPEF.
   * - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - The constraints of each mode as the timer holds them on the final
       layout at the slow corner, with plain port delays that read no helper
       file and name no pin inside the block. The budgets count from the
       clock arrival L at a reference register near the level's mean
       arrival. An input delay is the budget plus L (late L for ``-max``,
       early L for ``-min``). An output delay is the budget less L (early L
       for ``-max``, late L for ``-min``) and less the clock reconvergence
       credit that the port's register shares with the reference register,
       so each output port has its own value. The log of ``make handoff``
       prints L for each clock.

How to use them:

* The partition's Liberty models its ports only. Paths inside the partition
  and the spread of its clock arrivals are not in it, so flat timing of both
  levels with the netlists and SPEF is the reference (Verification notes,
  section Flat timing check).
* The typical view rests on the SRAM's typical model and carries no OCV. For
  a check at the typical corner, take the sign-off derate of 5% on cell and
  wire delays.
* On the ECO database and the slow SPEF, the written SDC gives every port
  the same worst setup and hold slack as the committed constraints with
  their reference register. ``make handoff`` compares the two for both
  levels and modes and fails on a difference over 1 ps
  (``make check-handoff-sdc``).
* The SDC port delays hold the slow corner's clock arrival. The clock
  arrives earlier at the fast corner, so a fast-corner hold check at the
  chip boundary should recompute the arrival from the netlist and SPEF, or
  take the block's own sign-off figures.
* Supply pins are the TopMetal2 straps (section Supply). The chip must keep
  its own TopMetal2 signal wires 5.0 um from each strap wider than 2.5 um
  where they run beside it for over 50 um (the kit's TM2.bR rule), as the
  block's own routing does.

Outline and pins
----------------

The block is a rectangle 3,240 um wide. Its height comes from the partitions'
outline and the top strip (see Specification, section Floorplan). The pins sit
on the edges that face their sources and sinks on the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Notes
   * - South
     - ``link_valid``, ``link_sop``, ``link_eop``, ``link_tag``, ``link_data``
     - Link ``n`` lies under partition ``n / 3``, links 0 to 11 from west to
       east. Each pin drives one ``sg13g2_buf_1`` in the rows beneath the
       partitions, within 5 um of the pin, and that buffer drives the
       partition's pin.
   * - West
     - ``exp_clk``, ``exp_rst_n``, ``exp_ts_reset``, ``exp_burst_start``,
       ``exp_burst_end``
     - Beside the experiment domain at the west end of the top strip.
   * - East
     - ``trig_valid``, ``trig_data``, ``trig_ready``, ``trig_choke``
     - Beside the output stage, toward the readout distribution block.
   * - North
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk`` in the middle of the edge, where the block's tree starts.

Signal pins are on Metal3 on the east and west edges and on Metal4 on the
north and south edges. The chip top should route over the block on TopMetal2
only, and there only between the block's own supply straps, because the
partitions use Metal1 to Metal5 for signals and TopMetal1 for their grid.
A signal wire on TopMetal2 that runs beside one of those 6 um straps needs
5.0 um of spacing to it (rule ``TM2.bR`` of the kit's deck), well over the
plain spacing that a router uses. Inside the block an obstruction 3.4 um
wider than each strap on every side keeps the block's own wires there.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - At the boundary
   * - ``core_clk``
     - 125 MHz, 8.0 ns
     - 25 MHz
     - Drives the block's own tree, which is balanced inside the block.
   * - ``exp_clk``
     - 40.079 MHz, 24.95 ns, asynchronous to ``core_clk``
     - 25 MHz
     - Drives the experiment domain only.
   * - ``core_rst_n``
     - asynchronous assertion, active low
     - held inactive by ``test_mode``
     - At least 16 ``core_clk`` cycles low. Released through the block's own
       synchronizer.
   * - ``exp_rst_n``
     - asynchronous assertion, active low
     - held inactive by ``test_mode``
     - At least 4 ``exp_clk`` cycles low. Released through the block's own
       synchronizer.

``core_clk`` must have a duty cycle of 50 +/- 5%. The configuration store's
latches close on its falling edge, so their data and reset checks have half a
period, and the constraints assume an even waveform.

The chip needs no clock relation between ``core_clk`` and ``exp_clk``, and it
must not balance them against each other. Each reset may be asserted alone
and at any time. The block's constraints bound the raw reset ports to one core
period to the synchronizers and take no hold or removal check on them, since
the synchronizers time the release.

``trig_valid`` falls through the clear of the core reset synchronizer and the
clear of its own flop, so the receiver takes no word at a ``core_clk`` edge
that comes at least 10 ns after ``core_rst_n`` falls at the block's pin. The
lead is the longest delay through the two clears, 4.65 ns at the slow corner
on the final layout (1.87 ns at the fast corner), plus the 5.2 ns of the
output budget, rounded up. At an edge with a shorter lead the receiver may
take the word on the port or not, and ``trig_valid`` can fall inside its
setup window, so a receiver that is not reset with the block must allow for
both. Sign-off times no clear arcs, so no constraint holds this delay as a
whole. Its wires are bounded in parts, by the one-period reset bound, the
recovery check at the ``trig_valid`` flop and the output budget, and ``make
reset-path-top`` measures it on each layout.

After ``core_rst_n`` rises the block ignores the links for up to 600
``core_clk`` cycles while it clears its buffers, and holds ``trig_valid`` low
until then.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, and
every port register lies within 300 ps of that mean. The chip top should time
the block against its own clock arrival at the ``core_clk`` pin plus the
insertion delay in the Liberty view, not against an ideal clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Used outside the block
     - Left inside
   * - ``link_*``, input
     - ``core_clk``
     - 3.6 ns
     - 4.16 ns
   * - ``trig_ready``, ``trig_choke``, input
     - ``core_clk``
     - 5.2 ns
     - 2.56 ns
   * - ``trig_valid``, ``trig_data``, output
     - ``core_clk``
     - 5.2 ns
     - 2.56 ns
   * - ``exp_ts_reset``, ``exp_burst_start``, ``exp_burst_end``, input
     - ``exp_clk``
     - 10.0 ns
     - 14.2 ns
   * - ``scan_in``, ``scan_out``, ``shift`` only
     - ``core_clk``, chain 8 ``exp_clk``
     - 10.0 ns
     - 29.76 ns

Every minimum delay is 0, so the block meets hold by itself against data that
changes at the clock edge. The uncertainties are 240 ps for setup on
``core_clk``, 750 ps on ``exp_clk`` and 50 ps for hold. Inputs are assumed to
be driven by ``sg13g2_buf_4`` and outputs to drive 20 fF. The trigger outputs
come from flops through one buffer each and the trigger inputs reach, through
their buffers, only an input register and the output stage, which is what the
2.56 ns allow. Every signal port meets one buffer beside its pin (the link
ports theirs in the rows beneath the partitions), and the clock ports meet
their trees. The trigger route to
the readout distribution block has no flops, so its 5.2 ns must hold on the
chip side.

Supply
------

The block has one core supply and ground. Its grid has Metal1 rails,
TopMetal1 straps and TopMetal2 straps across the whole block, and the
TopMetal2 straps are the block's supply pins. They are 6 um wide at a pitch
of 50.4 um, and one narrower pair (2 um wide, 2 um apart) runs along the
south edge over the rows of the link ports' buffers. The chip grid connects to them
on TopMetal2 from above. Inside, the TopMetal2 straps join the partitions'
TopMetal1 supply pins, and the FIFO SRAM's Metal4 pins through Metal5 straps. The block's static IR drop is held to 1.0% at its own level and
2.0% inside each partition, which make up its 3% a rail counted from its
supply pins. The drop in the chip grid up to those pins comes on top and
belongs to the chip's own budget. The block has no power domains, no retention and no power switches.

Test
----

The block has nine scan chains of mux-D flops. Chains 0 to 7 are in the core
domain and run through the top's own segment and then chain ``n`` of each
partition. Chain 8 holds the experiment domain. In ``shift`` both clocks run
at 25 MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds
every reset inactive and every clock gate open. The SRAMs' BIST ports are
tied off inside the block and are not available to the chip.

What is estimated
-----------------

* The partition views come from the routed and extracted partition. Its
  typical view rests on the typical SRAM model and is an estimate.
* The SRAM timing comes from the kit's macro Liberty. The typical view of the
  partition rests on the typical SRAM model, and figures from it are marked
  as estimates.
* The IR-drop figures are static, with the activity of the workload bench
  run.
* The block is signed off only where the README says so. The die is 3,240 x
  2,158.38 um (6.993 mm2), within the die plan.
