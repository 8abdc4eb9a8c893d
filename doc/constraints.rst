Timing constraints
==================

Bunchberry-L0TP runs on two clocks. ``core_clk`` clocks the links, the
partitions, the merge, the masks and the trigger output. ``exp_clk`` clocks
only the experiment domain in the top, which holds the time counter and the
burst events. The two clocks are asynchronous, and every transfer between
them goes through a synchronizer or is held data behind one. The partition
``l0tp_part`` has ``core_clk`` alone, and every one of its ports is
registered inside it.

We time two modes at both levels. In ``func`` the scan enable and the test
mode are held low. In ``shift`` both clocks run at 25 MHz and both controls
are held high, so every flop shifts and test mode holds every reset inactive
and every clock gate open. Synthesis and layout leave the two controls free,
so that the repair of hold also covers the shift paths.

Each level has one file of constraints, which the flow reads as it stands.
A mode's file sets ``sdc_mode`` and then reads it.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/l0tp_top.sdc``, ``constraints/l0tp_part.sdc``
     - Synthesis, placement, clock tree and repair, with ``sdc_mode`` unset.
   * - ``constraints/l0tp_top.func.sdc``, ``constraints/l0tp_part.func.sdc``
     - Functional mode for sign-off (``sdc_mode`` is ``func``).
   * - ``constraints/l0tp_top.shift.sdc``, ``constraints/l0tp_part.shift.sdc``
     - Scan shift for sign-off (``sdc_mode`` is ``shift``).

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 8.0 ns
     - 40.0 ns
     - 0.24 ns
     - 0.05 ns
   * - ``exp_clk``
     - 24.95 ns
     - 40.0 ns
     - 0.75 ns
     - 0.05 ns

Cell and net delays are derated by 5%, early and late, on clock and data
paths alike. At the top the partition's own arcs are derated by 10% each way,
because sign-off takes the partition's timing views as views of the typical
corner only and asks that much of them. Every input, the clock inputs
included, is driven by ``sg13g2_buf_4``, and every output drives 20 fF.
Clocks are ideal until the tree is built. Once ``::clock_tree_built`` is set,
the files propagate every clock.

Port budgets count from the mean clock arrival at the registers. The files
take the clock and its reference pin from ``at_mean_arrival`` in the
sign-off command's SDC helper, after the clocks, the case analysis and the
loads are set. Before the tree this gives the plain clock. After the tree it
names the register nearest the mean arrival at every corner, so insertion
delay is not part of any budget. The flow therefore sources its file a second
time between clock tree synthesis and timing repair, with
``::clock_tree_built`` set to 1. Each file can be sourced any number of
times in one session.

Top-level port budgets
----------------------

Every budget below holds in both modes, except for the scan ports. The input
and output delays are the time used outside the block, from the mean clock
arrival. The minimum delays are 0, so every clocked port keeps a hold check
against data that changes at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``link_valid``, ``link_sop``, ``link_eop``, ``link_tag``, ``link_data``
     - ``core_clk``
     - 3.6 ns
     - 
     - south
   * - ``trig_ready``, ``trig_choke``
     - ``core_clk``
     - 5.2 ns
     - 
     - east
   * - ``trig_valid``, ``trig_data``
     - ``core_clk``
     - 
     - 5.2 ns
     - east
   * - ``exp_ts_reset``, ``exp_burst_start``, ``exp_burst_end``
     - ``exp_clk``
     - 10.0 ns
     - 
     - west
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 2.0 ns (``func``), 10.0 ns (``shift``)
     - 2.0 ns (``func``), 10.0 ns (``shift``)
     - north
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``exp_clk``
     - 2.0 ns (``func``), 10.0 ns (``shift``)
     - 2.0 ns (``func``), 10.0 ns (``shift``)
     - north
   * - ``core_rst_n``, ``exp_rst_n``
     - none
     - bounded, see Exceptions
     - 
     - north, west

The trigger budget leaves 8.0 - 5.2 - 0.24 = 2.56 ns inside the block, so
``trig_valid`` and ``trig_data`` come from flops through one port buffer each,
and ``trig_ready`` and ``trig_choke`` drive, through their port buffers, only
the output stage and an input register. The
scan ports carry no functional data in ``func``. We keep them timed there at
the same quarter of the period that they have in ``shift``, which needs no
exception.

Partition port budgets
----------------------

The specification fixes only the partition's clock, so we derive its port
budgets from the paths that cross its boundary at the top. Every such path
runs from a register on one side to a register on the other, and in
``func`` it has 8.0 - 0.24 = 7.76 ns. We give the top 5.0 ns of each path and leave the
partition 2.76 ns, on inputs and outputs alike.

* On a partition input, the top's 5.0 ns cover its register's
  clock-to-output, the repeated wire from the top's logic strip to the
  partition's north edge, and the skew between the top's registers and the
  partition's port registers. The search broadcast has the longest of these
  wires, from the middle of the strip to the outer partitions. The
  partition's 2.76 ns cover its input buffer, the wire to its input register
  and that register's setup time.
* On a partition output, the partition's 2.76 ns cover its register's
  clock-to-output, the wire to the pin and the output buffer. The top's
  5.0 ns cover the wire to its register, the setup time and the skew.
* The links reach the partitions from the die's south edge, next to the
  partitions' own south edges. We add 0.6 ns for the top's port buffer and
  that short wire to the 3.6 ns at the die pin, which gives 4.2 ns and
  leaves the partition 3.56 ns.
* In ``shift`` the scan ports get 15.0 ns: the 10 ns that the top's scan
  ports take, and up to 5 ns of the top's wires. A hop from one partition's
  ``scan_out`` to the next one's ``scan_in`` then has 40.0 - 0.24 - 30.0 =
  9.76 ns of top wire.
* Every minimum delay is 0, so the partition meets hold by itself against
  data that changes at the clock edge. The top's clock-to-output and wires
  are then margin.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Top share, ``func``
     - Top share, ``shift``
     - Partition share, ``func``
   * - ``link_*``
     - in
     - 4.2 ns
     - 4.2 ns
     - 3.56 ns
   * - ``rst_n``, ``ref_credit``, ``front_global``, ``srch_*``,
       ``cfg_up_credit``, ``cfg_dn_*``, ``cfg_index``, ``burst_*``,
       ``stat_snap``, ``stat_sel``
     - in
     - 5.0 ns
     - 5.0 ns
     - 2.76 ns
   * - ``ref_valid``, ``ref_bin``, ``ref_fine``, ``ref_link``,
       ``ref_watermark``, ``front_oldest``, ``front_newest``, ``res_*``,
       ``cfg_up_valid``, ``cfg_up_addr``, ``cfg_up_data``, ``stat_value``
     - out
     - 5.0 ns
     - 5.0 ns
     - 2.76 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5.0 ns
     - 15.0 ns
     - 2.76 ns

The partition's sign-off configuration holds its constraints to these
budgets. They serve the partition's own closure. The top is timed with the
partition's timing views, so the paths across the boundary are signed off
there with the real arcs. The views are written with ``timing_model_view``
set to 1 before the partition's file is read, which leaves out the driving
cell that would otherwise count into every input arc.

Exceptions
----------

No path inside one clock has a false path or a multicycle path, and no clock
groups are set. The exceptions are these.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
     - Covered by
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - Defines the mode.
     - Needs none.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - Defines the mode.
     - Needs none.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``core_rst_n`` and
       ``exp_rst_n``
     - both (matches paths in ``func``)
     - The resets are asserted asynchronously. They reach only reset
       synchronizers, and the bound keeps assertion within one core period.
     - The reset scheme of the crossings check.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``exp_rst_n``
     - both
     - The synchronizers time the release, so the raw ports have no hold or
       removal relation.
     - The reset scheme of the crossings check.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``exp_clk`` to
       ``core_clk``
     - both
     - Every crossing is a synchronizer or held data. The bound keeps the
       spread of the Gray time bits far below one experiment cycle, and
       lands held data at least one core period before it is captured.
     - The synchroniser and qualified schemes of the crossings check. That
       check does not judge Gray coding or the stability of held data, so
       the testbench must cover them.
   * - ``set_false_path -hold`` from ``exp_clk`` to ``core_clk``
     - both
     - The clocks are asynchronous, so a crossing has no hold relation.
     - As above.
   * - ``set_max_delay 6.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``scan_en`` and ``test_mode``
     - flow use of the top only
     - The controls stay static within a mode and reach registers of both
       clocks. The bound leaves them the part of the period that the scan
       ports leave.
     - Not used in sign-off, where both controls are constant.

The held data needs its bound because of the capture timing in
``l0tp_exp_cross``. The offset and the event time are written in the same
experiment cycle as their toggle. The toggle is sampled by the first
synchronizer stage at some core edge, reaches the second stage one period
later, and the data register loads on the edge after that. The data thus has
at least two core periods from the edge that first sampled the toggle, and the
8.0 ns bound gives it one. The offset and the event time then stay stable
for at least eight experiment cycles, because events are at least that far
apart. Both burst events share the one event time register for that reason.

The partition has no exception but its case analysis. Its reset is
synchronous and registered in the top, and it has no other clock.

Crossings
---------

Every crossing is in the top. Nothing crosses from ``core_clk`` to
``exp_clk``.

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Bits
     - Scheme
   * - ``core_rst_n``
     - ``u_core_reset``, clear of a ``core_clk`` synchronizer
     - 1
     - reset in ``func``, other in ``shift``
   * - ``exp_rst_n``
     - ``u_exp_reset`` (``exp_clk``) and ``u_exp_seen`` (``core_clk``)
     - 1
     - reset in ``func``, other in ``shift``
   * - ``ts_toggle``, ``start_toggle``, ``end_toggle`` of ``u_exp_timer``
     - ``u_exp_cross.u_toggle_sync``
     - 3
     - synchroniser
   * - ``time_gray`` of ``u_exp_timer``
     - ``u_exp_cross.u_time_sync``
     - 32
     - synchroniser
   * - ``offset`` of ``u_exp_timer``
     - ``offset_core`` of ``u_exp_cross``, loaded on the timestamp toggle
     - 32
     - qualified
   * - ``event_time`` of ``u_exp_timer``
     - ``event_ts`` of ``u_exp_cross``, loaded on the burst start or burst
       end toggle
     - 16
     - qualified

In ``shift`` test mode holds both reset synchronizers cleared of their raw
reset, so the reset scheme does not apply there. The scheme other takes that
on its stated reason.

SRAM clocks
-----------

Each SRAM clock pin is taken from an early branch of the tree, which the
flow builds. The constraints need nothing for it. The mean clock arrival
leaves macros out, so an early SRAM branch moves no port budget, and we set
no clock latency on any pin. The SRAM input hold margin is the flow's
repair margin.

Clock slew
----------

The constraints set no ``set_max_transition -clock_path``. Clock pins are
held to the sign-off limit of 150 ps at the typical corner, and to the
Liberty limits at every corner.

What was run
------------

We ran the early sign-off check (constraints without parasitics, every mode
and corner) on the placed partition and on the placed top. Both passed the
sdc, constrained and exceptions checks. The top's run used the partition's
slow and fast views, and its typical view was a renamed copy of the slow
one, because the flow does not write a typical view yet. Without that view
the top's early run stops at the typical corner, which the open list
records. Setup and hold slack, clock latencies, reference pins and what each
port delay counts from are judged only by a whole run on a routed layout,
which has not been made.
