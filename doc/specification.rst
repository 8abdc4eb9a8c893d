Specification
=============

Bunchberry-L0TP (``l0tp_top``) is the level-0 trigger primitive matching
processor of the rare-kaon experiment's trigger chip. It takes trigger
primitives from twelve detector links, stores them by time, searches a window
around every reference primitive on all twelve links, and sends 64-bit
trigger words on a valid/ready output. It is built in IHP SG13G2 for 125 MHz
at the slow corner (1.08 V, 125 C) as four copies of one hardened partition
(``l0tp_part``, instances ``u_part0`` to ``u_part3``, three links each) under
a top level that holds the experiment domain, the merge, the masks and the
output FIFO.

What is seen at the ports and in the registers is given in the Interface
specification, and the ports between the top and the partitions in the
Partition interface. This document is the plan: the data flow, the units, the
clocks, resets and memories, the floorplan, the power grid, the clock trees
and the budgets, with the main sizes derived.

The RTL that this plan describes is frozen at 022dd53 (Verification, section RTL
freeze).

Data flow
---------

Every link carries at most one 32-bit word in four cycles, one packet a frame
of 1.6 us, and has no backpressure. A word follows this path:

* The partition registers the link, and the link's parser checks the framing
  and splits headers, primitives and configuration words.
* The tracking table keeps one slot for each open packet, merges primitives
  of one bin in the slot's accumulator, and gives the link's oldest
  incomplete frame.
* Every primitive writes its bin, as merged so far, into the link's time
  buffer, a 512x64 SRAM with two bins a row and sixteen frames.
* On reference links the time-ordered scan reads the buffer behind the global
  frontier and offers every non-empty bin as a reference.
* The partition merges its three links' references by time and sends them to
  the top with a watermark. The top merges the four partitions and broadcasts
  one search every four cycles.
* Every link reads the window around the search bin and returns the OR of
  the IDs and the sum of the hits. The top evaluates the 16 masks with their
  downscaling and queues the trigger word in the output FIFO.

The frontier runs the other way: each link's oldest incomplete frame goes to
its partition, the top takes the minimum of the four partitions and sends it
back, and the scans stop below it. A dead detector holds the search for at
most the timeout of 12 frames.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Parser
     - link
     - Link register, framing, header and configuration split.
   * - Tracking table
     - link
     - ``TRACK_SLOTS`` slots by tag, frame checks, timeouts, one-bin
       accumulators, oldest incomplete frame.
   * - Write queue
     - link
     - Bin writes owed to the time buffer, in order.
   * - Time buffer
     - link
     - 512x64 SRAM behind ``l0tp_sram_512x64``, port schedule, scrub and
       clear.
   * - Window matcher and scan
     - link
     - Window reads, result, time-ordered scan with its references.
   * - Reference merge
     - partition
     - Three-way merge by time with watermark, credit-based stream to the
       top.
   * - Frontier and relay
     - partition
     - Minimum of the three links, configuration relay, status select.
   * - Experiment domain
     - top
     - Input registers, 32-bit Gray time, timestamp offset, burst events, on
       ``exp_clk``.
   * - Frame map
     - top
     - Internal frame numbering and the base after each remap.
   * - Merge and broadcast
     - top
     - Four-way merge with pseudo-references for burst events and remaps, search
       broadcast every four cycles, global frontier.
   * - Masks and trigger words
     - top
     - 16 masks with downscale counters, word build, choke.
   * - Output
     - top
     - 512x64 FIFO SRAM, bypassed when empty, two-entry output stage.
   * - Configuration and status
     - top
     - Register broadcast to a latch array behind clock gates, status
       sequence after burst end.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 125 MHz (8.0 ns)
     - 25 MHz (40 ns)
     - Everything except the experiment domain
   * - ``exp_clk``
     - 40.079 MHz (24.95 ns), asynchronous
     - 25 MHz (40 ns)
     - Experiment domain in the top

Every transfer from ``exp_clk`` to ``core_clk`` goes through ``l0tp_sync`` or
is held data behind one, and nothing crosses the other way. In ``shift``
``scan_en`` and ``test_mode`` are 1, and ``test_mode`` holds every reset
inactive and every clock gate open. The partitions have ``core_clk`` only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Meanwhile
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every core register, then all 512 rows of each time buffer
     - ``trig_valid`` low, links ignored, the experiment domain keeps counting
   * - ``exp_rst_n``
     - 4 ``exp_clk`` cycles
     - Experiment counter, offset and burst state
     - The core stops timeouts and takes no burst or timestamp event

Each domain has its own synchronizer in the top, and the partitions get a
registered synchronous reset. The 16-cycle minimum covers the two
synchronizer stages, the reset register to the partitions and the partition's
own register, with margin. After a core reset the partition clears its rows in
512 cycles, waits for a valid experiment time and takes its mapping and search
frame from the current experiment time, so links are accepted again within
600 cycles of the synchronized release. For three cycles after the core reset
the last-seen toggle registers load the synchronized toggles, so no false
event is raised. The experiment reset reaches the core one stage ahead of the
toggles. When the experiment time is valid again, the core remaps frames as
for a timestamp reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Use
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, 0.150 mm2
     - 12
     - Time buffers, one a link
   * - Same macro
     - 1
     - Output FIFO in the top

Every macro sits behind ``l0tp_sram_512x64`` with the BIST inputs tied off and
``A_DLY`` tied to 1. The 13 macros take 13 x 0.150 = 1.95 mm2.

A time buffer row is addressed by bin bits 9:1, so sixteen frames of 32 rows
fill 512 rows, and bin bit 0 selects the 32-bit half. An entry holds the ID
OR, a 4-bit hit count, the earliest fine time and a 4-bit generation (frame
bits 7:4). An entry with a zero count or another generation reads as empty.
Each primitive writes its bin as merged so far through the bit mask, with no
read-modify-write, so the last write of a bin holds all of its primitives.

SRAM port schedule
------------------

One port serves the window reads, the writes, the scan and the scrub on a
four-cycle schedule that the top aligns for all links. Phases 0 and 1 read
the window rows, phase 2 writes and phase 3 scans. A free phase goes to the
writes first, then to the scan or the scrub.

.. list-table::
   :header-rows: 1

   * - Use
     - Slots a frame (199.6 cycles)
     - Demand a frame
   * - Window reads
     - 99.8 (49.9 searches of two rows)
     - at most 49 searches on average (the operating limit)
   * - Writes
     - 49.9, plus free window and scan phases
     - at most 49.9 words on average, at one word in four cycles
   * - Scan reads
     - 49.9, less every eighth for the scrub
     - 32 rows
   * - Scrub
     - Every eighth scan slot and any slot left free
     - 4 rows (512 rows in 128 frames)

While searches run, the scan reads one row in four cycles in phase 3, less
every eighth slot, which goes to the scrub. It takes phase 1 only in a cycle
of four without a search or a write. Once its six-entry reference queue has
run empty, references that lie two rows apart are therefore searched up to
eight cycles apart, or twelve where the scrub takes the slot between them,
not four. For example, 21 references of one frame in alternate rows, two in
each of rows 2, 12, 16, 26 and 30 and one in each of the other eleven, made
final together, are searched over 104 cycles from the first search to the
last at either ``W``, against 80 at one search every four cycles. The sustained rate holds,
because a frame's 32 rows take at most 37 phase-3 slots (five of them the
scrub's), 148 cycles, less than the 196 cycles of its 49 searches at the
operating limit.

The scrub clears rows of retired frames that are not reopened. With 6 or
more rows a frame from its reserved slots it covers all
512 rows well within the 128 frames (256 frames of generation less margin)
after which a generation could alias.

The writes owed by a link are its queue entries, because no slot holds back
a write. A word pushes at most one write and phase 2 removes one in
every four cycles, so the queue needs two entries. The scan does not read a
row with a queued write, and a window read of a frame comes after every
write of it has landed (Link unit, Frontier), so no read meets a bin before
it is written.

The SRAM's clock-to-output at the slow corner is 6.4 to 6.6 ns, 6.8 ns with
the 5% derate. Every read data bit goes into a capture flop next to the pin
edge with no logic in between.

.. list-table::
   :header-rows: 1

   * - SRAM path
     - Budget
   * - Read data to capture flop
     - 8.0 + 0.8 early clock - 0.24 - 6.8 = 1.76 ns for the wire and setup
   * - Address and data input setup
     - over 5 ns spare before the early clock, over 4 ns after it
   * - Address and data input hold
     - 1.05 ns needed, 0.8 ns from the early clock, the rest from the
       launching flop and the wire

Latency
-------

A reference reaches the trigger output at most 22 cycles after the scan read
of its bin, without contention. The upper bin of a frame's last row can be
read before the next frame is complete and then waits in the scan's held
register (Link unit, Scan and references). For such a bin the count starts
three cycles before its release from that register, because the link's
reference follows the release by one cycle and a scan read by four.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Scan read to capture flop, bin decode
     - 2
   * - Partition merge and output register
     - 2
   * - Top input register, four-way merge
     - 2
   * - Wait for the search slot
     - 0 to 3
   * - Broadcast register, partition input register
     - 2
   * - Two window reads and capture
     - 3
   * - OR and sum, partition result register
     - 2
   * - Top result register, masks, downscale
     - 3
   * - Trigger word to the output stage, FIFO bypassed
     - 1
   * - Total
     - 17 to 20, so 2 to 5 to spare

The tracking table's oldest-frame result follows a packet's last word within
four cycles, counted from the cycle in which the word reaches the link unit
(at the partition ports, two cycles more for the input register and the
frontier select). It waits for no write, whatever bins the packet held. Its
minimum over 16 inputs is a tree of four-way minimums, one level a cycle.

Output FIFO
-----------

The FIFO holds 512 words and searches stop at 352. The reserve of
512 - 352 = 160 words covers:

.. list-table::
   :header-rows: 1

   * - Words
     - For
   * - 8
     - Searches in flight when the stop takes effect (the top's count is 3)
   * - 2
     - Burst start and burst end
   * - 125
     - The status set, 12 links x 10 counters and 5 top counters
   * - 25
     - Margin

The counters are copied at burst end, so their words can wait for space.

Floorplan
---------

The die plan allows 7.0 mm2 at about 1.5:1. We plan a die of about
3,240 x 2,160 um, which is 7.0 mm2 and 1.50:1.

* The four partitions stand in a row near the south edge with 20 um
  channels, within the 25 um limit. Beneath them lie three rows that hold
  only the link ports' buffers and three rows under the partitions' halo,
  22.68 um in all, which the plan below does not count. Each is 790 um wide, so that
  4 x 790 + 3 x 20 = 3,220 um and the core margins fill the 3,240 um.
* Utilization is standard-cell area, fill excluded, over the core less the
  macros, on the final layout. A partition's height comes from 62% of the
  area after the scan swap (14.5 um2 more a flop), the clock tree and repair.
  The plan's 1,700 um give 790 x 1,700 = 1.343 mm2, less 3 x 0.150 mm2 of
  SRAM, so 0.893 mm2 of which 62% is 0.554 mm2 of cells. Counting the macros
  in the utilization would need about 6.6 mm2 for the partitions alone.
* The top strip along the north edge is about 400 um high, so
  1,700 + 400 and the margins give the 2,160 um.

The first synthesis gave far more. In this kit a flop takes 49 um2, or
63.5 um2 after the scan swap, against about 8 um2 for a gate, so the flops
set the area. At ``TRACK_SLOTS`` = 4 the first partition had 8,064 flops and
the die came to 3,240 x 2,835 um (9.19 mm2). We then narrowed the registers
to the live frame range, read the counters with clear instead of copying
them, kept the top's configuration registers off the scan chains and sized
the outline from measured growth instead of an assumed 15%. That still left
the die 0.24 mm2 over, so the top's configuration store became a latch array
(Top level microarchitecture, section Configuration). A latch with reset takes
27.2 um2 against 49.0 um2 for the flop, and the 7,568 bits take about
154,000 um2 less after the buffers of the store's shared data register. The
hold margins on the partition's tree were also dropped, since the routed hold
repair covers them. The outline rule (``flow/outline.py``) takes 9.7% of
growth in the partition, from the scan netlist to the final layout, and 15.3%
at the top, with the strip's grown cells at 75% of its free area, within the
die goals of 1.404 mm2 for a partition and 7.0 mm2 for the die. On the RTL of
the span drop for late frames the partition asks for 470 rows and the goal
allows 468, and the strip then takes the 93 rows that the die goal leaves.
The outline on that layout (run record Span drop for late frames):

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization on the final layout
   * - ``l0tp_part``
     - 790.08 x 1,776.60
     - 62.3% (target 62%), 62.0% after the clock tree
   * - ``l0tp_top``
     - 3,240 x 2,158.38 (6.993 mm2, 1.50:1)
     - 79.0% of the strip's free area (no target)

The die's area by use on that layout (``flow/area_ledger.py``):

.. list-table::
   :header-rows: 1

   * - Use
     - um2
     - Share
   * - Partitions' SRAMs (12)
     - 1,801,229
     - 25.8%
   * - Partitions' standard cells
     - 2,319,181
     - 33.2%
   * - Partitions' free core and core margins
     - 1,494,215
     - 21.4%
   * - Channels and the halo above the partitions
     - 139,657
     - 2.0%
   * - Port rows and the halo beneath the partitions
     - 85,730
     - 1.2%
   * - FIFO SRAM and its halo
     - 170,018
     - 2.4%
   * - Strip's standard cells
     - 749,516
     - 10.7%
   * - Strip's free area
     - 199,302
     - 2.8%
   * - Die margins beside the partitions
     - 34,303
     - 0.5%

Register bits, from the synthesized netlists of the RTL of the word-1 fix:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - Set by
   * - Tracking table, a link
     - 608 (356 table, 252 slots)
     - ``TRACK_SLOTS`` = 4 slots of frame, counts, state and a one-bin
       accumulator, and the pipeline of the word
   * - Error counters, a link
     - 160
     - ten 16-bit counters, one for each error the Interface specification
       lists
   * - Time buffer and write queue, a link
     - 345
     - the SRAM's 64-bit capture and address, and the write queue's depth
   * - Scan, a link
     - 280
     - the time-ordered scan's row and held bins
   * - Window matcher and parser, a link
     - 95
     - the 32-bit link word and the window's OR and sum
   * - Partition merge, relay, status, frontier and ports
     - 850
     - three-way merge keys, the configuration relay's queue, the 26-bit
       frame numbers and every registered port
   * - Configuration store (top, latches)
     - 7,568
     - 16 masks of 12 links x (16 + 16 + 6), 16 downscale words of 16 bits
       and the 16-bit mask enable
   * - Other top units
     - 2,500
     - the mask pipeline, frame map, queues, merge, FIFO capture, status and
       experiment domain

The partition's bits follow from the Interface specification's fields and
counters at ``TRACK_SLOTS`` = 4, and none was found that it does not need.

Partition
~~~~~~~~~

* The three SRAMs are rotated to 191 x 784 um columns with their pin edges
  toward a central logic column. Links 0 and 1 are stacked on one side edge
  (2 x 784 = 1,569 um with halos), and link 2 stands at the bottom of the
  other side.
* The logic column is about 780 - 2 x 191 - 4 x 10 = 358 um wide. The SRAMs
  block Metal1 to Metal4, so north-south wiring runs in this column.
* The links enter at the south edge, and the top interface, ``core_clk`` and
  ``rst_n`` leave at the north edge.
* ``u_part1`` and ``u_part3`` are mirrored, so SRAM faces SRAM across each
  channel.

Top strip
~~~~~~~~~

The strip holds these regions, from west to east.

* The experiment domain is fenced beside its west-edge pins.
* The frame map, frontier, merge and broadcast sit in the middle, where the
  search broadcast has the same distance to the two outer partitions.
* The result registers sit above each partition.
* The masks and downscaling sit east of centre.
* The FIFO SRAM and the output stage sit at the east edge, beside the
  trigger pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``link_*`` (link ``n`` above partition ``n / 3``)
   * - West
     - ``exp_clk``, ``exp_rst_n``, ``exp_ts_reset``, ``exp_burst_start``,
       ``exp_burst_end``
   * - East
     - ``trig_valid``, ``trig_data``, ``trig_ready``, ``trig_choke``
   * - North
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

Power grid
----------

Partitions route signals on Metal1 to Metal5 and carry their grid on
TopMetal1, with their supply pins on TopMetal1. The rotated SRAMs' Metal4
supply pins lie across the TopMetal1 straps and are joined by stacked vias.
The top routes up to TopMetal2 and joins each partition from TopMetal2 down to
its TopMetal1 pins.

Static IR drop is 3% per rail. The drops of the two levels add, so the limit
is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.20 V
   * - Partition, from its TopMetal1 pins
     - 2.0%
     - 24 mV
   * - Top, from the die pins to the partition pins
     - 1.0%
     - 12 mV
   * - Total
     - 3.0%
     - 36 mV

The partition takes the larger share because its current is drawn through
Metal1 rails, while the top carries it on the thick top metals.

Clock trees
-----------

Each partition has its own tree from its ``core_clk`` pin on the north edge.
The SRAM clock pins are taken from an early branch, about 0.8 ns ahead of the
partition's flops at the slow corner. That meets the SRAMs' input hold of up
to 1.05 ns without delay chains and adds the same margin to the read path.

The top's tree starts at the middle of the north edge and drives the four
partition clock pins and the top's own registers, balanced with the
partitions' insertion delay. Port budgets count from the mean clock arrival
at the port registers, and every port register must lie within 300 ps of that
mean, so insertion delay is not part of any port budget.

Timing budgets
--------------

Targets hold at the slow corner with 5% OCV, and hold is also checked at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty, ``core_clk``
     - 240 ps
   * - Setup uncertainty, ``exp_clk``
     - 750 ps
   * - Hold uncertainty
     - 50 ps
   * - On-chip variation
     - 5%, early and late

.. list-table::
   :header-rows: 1

   * - Top-level ports
     - Budget outside
     - Left inside
   * - ``link_*``, input
     - 3.6 ns
     - 8.0 - 3.6 - 0.24 = 4.16 ns
   * - ``exp_ts_reset``, ``exp_burst_*``, input
     - 10.0 ns
     - 24.95 - 10.0 - 0.75 = 14.2 ns
   * - ``trig_ready``, ``trig_choke``, input
     - 5.2 ns
     - 8.0 - 5.2 - 0.24 = 2.56 ns
   * - ``trig_valid``, ``trig_data``, output
     - 5.2 ns
     - 2.56 ns
   * - ``scan_*`` in ``shift``
     - 10.0 ns
     - 40.0 - 10.0 - 0.24 = 29.76 ns

The trigger ports therefore have only flops behind them: ``trig_valid`` and
``trig_data`` come from flops through one port buffer each, and ``trig_ready``
and ``trig_choke`` drive, through their port buffers, only the output stage
and an input register.

Every partition port is registered inside the partition, so every path
across the boundary runs from a register to a register with
8.0 - 0.24 = 7.76 ns. We split it as follows:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Top share
     - Partition share
   * - Inputs from the top (``srch_*``, ``front_global``, ``ref_credit``,
       ``cfg_dn_*``, ``cfg_up_credit``, ``burst_*``, ``stat_*``, ``rst_n``)
     - 5.0 ns
     - 2.76 ns
   * - Outputs to the top (``ref_*``, ``front_*``, ``res_*``, ``cfg_up_*``,
       ``stat_value``)
     - 5.0 ns
     - 2.76 ns
   * - ``link_*``
     - 3.6 + 0.6 = 4.2 ns
     - 3.56 ns
   * - ``scan_*`` in ``shift``
     - 15.0 ns
     - 40.0 - 0.24 - 15.0 = 24.76 ns

The top's 5.0 ns cover the clock-to-output or setup of its register, the
repeated wire across the strip and down to a partition's north edge, and the
skew. The search broadcast from the middle of the strip to the outer
partitions is the longest of these wires. The partition's 2.76 ns cover its
pin buffer and the short wire to its port register.

Scan
----

Flops are swapped to mux-D after the floorplan and stitched by location after
global placement. The top's configuration store is the exception. Its 7,568
latches are not scan cells, and the store's 16-bit data register stays a
plain flop off the chains, because configuration packets write the store in
test as in operation. In shift ``test_mode`` opens every latch in each high
phase of the clock, so the configuration is lost and must be written again
after a core reset. Each partition has eight chains. Top chains 0 to 7 run
through the top's own segment and then chain ``n`` of ``u_part0`` to
``u_part3`` in turn. Chain 8 holds the experiment domain. Shift runs at
25 MHz with 10 ns of input and output delay at the scan ports.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (placed layout)
   * - Partition chain
     - 5,231 / 8, 653 to 654
   * - Top chain 0 to 7
     - 292 to 295 of the top's own and 4 x 654, about 2,910
   * - Top chain 8
     - 120, the experiment domain

A full load of the longest chain takes about 2,910 x 40 ns = 116 us.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
   * - Partition
     - 26,000 cells
     - 24,613 cells at ``TRACK_SLOTS`` = 4 (5,231 flops)
   * - Top
     - 28,000 cells
     - 32,730 cells with the FIFO (10,045 flops)
   * - SRAM
     - 13 x 0.150 mm2
     - 13 x 0.150 mm2
   * - Block
     - about 132,000 cells
     - 131,182 cells

The first synthesis counted 34,534 partition cells at ``TRACK_SLOTS`` = 14.
Each slot adds about 235 cells a link, 705 a partition. The die plan binds
before the cell count does, and even 4 misses it (see Floorplan), so we chose
4, the bottom of the range. The figures above are from the last synthesis. At 4 a link holds four open packets at
the same search rate.

Kit update
----------

After first sign-off the foundry's kit update is taken by ECO on the
signed-off database. It is built by script from the installed kit.

.. list-table::
   :header-rows: 1

   * - Change
     - Value
   * - Banned cells
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``
   * - Wire capacitance, Metal1 to Metal5
     - +10%, in router RC and extraction
   * - Wire capacitance, TopMetal1 and TopMetal2
     - +6%
   * - Instances changed by the ECO
     - at most 5% a level, about 1,300 in a partition and 1,400 in the top
   * - Fixed
     - Outlines, pins and macros

An instance counts as changed when it is added, removed, resized (same
name, other master, such as a delay cell swapped for a shorter one) or
moved (same name and master, other place or orientation). Fill cells are
placed anew and do not count. The share is taken against the signed-off
layout's instances without fill. ``flow/eco_count.py`` counts it on each
level and fails over 5% or on any banned instance, and the ECO sign-off
configurations hold the same limit as a goal on the sign-off command's
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``.

No banned instance may remain, and every target above must hold on the new
RC. The early SRAM clocks keep delay cells off the SRAM inputs, which would
otherwise take most of the partition's 1,300 changes. Every synthesis and
layout reports the count of the three cells and the changes that replacing
them would take, and closure leaves setup margin on the long top wires for
the extra capacitance.

Protocol models
---------------

The link protocol and the time-buffer pipeline are model-checked (see the
Protocol models document). They add these rules to the plan:

* The frontier counts the open slots and ``next`` only. The scan waits while
  a write of its row is queued, and a window read comes after the queued
  writes of its frame have landed.
* A word owes at most one write, so a packet owes none after its last word.
* A frame retires only after the window reads in flight, and the window reads
  its lower row first.
