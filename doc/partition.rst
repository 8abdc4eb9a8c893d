Partition interface
===================

``l0tp_part`` holds three links, each with a parser, a tracking table, a time
buffer and a window matcher, plus the partition's reference merge, frontier
and configuration relay. The top instantiates it four times (``u_part0`` to
``u_part3``). Every partition port is registered inside the partition, on
both inputs and outputs. All ports are in the ``core_clk`` domain.

Bins are numbered internally as ``{frame[25:0], bin[5:0]}`` (32 bits).
Frames and bins are compared modulo 2^26 and 2^32 by signed difference, which
is valid because every live value lies within 256 frames of every other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the top.
   * - ``link_valid``, ``link_sop``, ``link_eop``
     - in
     - 3 each
     - The partition's three links.
   * - ``link_tag``
     - in
     - 12
     - Tags, 4 bits a link.
   * - ``link_data``
     - in
     - 96
     - Data, 32 bits a link.
   * - ``ref_valid``
     - out
     - 1
     - A reference is sent.
   * - ``ref_bin``
     - out
     - 32
     - Internal bin of the reference.
   * - ``ref_fine``
     - out
     - 8
     - Fine time.
   * - ``ref_link``
     - out
     - 2
     - Local link of the reference (0 to 2).
   * - ``ref_watermark``
     - out
     - 32
     - Every reference below this bin has been sent (or dropped). Valid every cycle.
   * - ``ref_credit``
     - in
     - 1
     - One entry freed in the top's queue for this partition.
   * - ``front_oldest``
     - out
     - 26
     - Oldest incomplete frame over the three links.
   * - ``front_newest``
     - out
     - 26
     - Newest frame opened, or passed by timeout, on any of the three links, and the new base less one after a remap.
   * - ``front_global``
     - in
     - 26
     - Global oldest incomplete frame, the minimum over the partitions.
   * - ``srch_valid``
     - in
     - 1
     - A search is broadcast.
   * - ``srch_bin``
     - in
     - 32
     - Internal bin of the search.
   * - ``srch_phase``
     - in
     - 2
     - Port phase of the four-cycle schedule.
   * - ``srch_watermark``
     - in
     - 32
     - Every search below this bin has been broadcast, so its frames may retire.
   * - ``res_valid``
     - out
     - 1
     - Result of a search.
   * - ``res_id``
     - out
     - 48
     - ID OR of each link, 16 bits a link.
   * - ``res_hits``
     - out
     - 18
     - Hit sum of each link, 6 bits a link.
   * - ``cfg_up_valid``
     - out
     - 1
     - A configuration write from one of the links.
   * - ``cfg_up_addr``, ``cfg_up_data``
     - out
     - 16 each
     - Address and data.
   * - ``cfg_up_credit``
     - in
     - 1
     - One entry freed in the top's configuration queue for this partition.
   * - ``cfg_dn_valid``
     - in
     - 1
     - A configuration write broadcast by the top.
   * - ``cfg_dn_addr``, ``cfg_dn_data``
     - in
     - 16 each
     - Address and data.
   * - ``cfg_index``
     - in
     - 2
     - Partition number, tied in the top. Selects this partition's ``REF_LINKS`` bits.
   * - ``burst_time_valid``
     - in
     - 1
     - The experiment time is valid. Low from the cycle before a remap pulse until seven cycles after it, while the top takes the new base.
   * - ``burst_now_frame``
     - in
     - 26
     - Current internal frame (experiment time less offset, plus ``base``).
   * - ``burst_base``
     - in
     - 26
     - Internal frame of external frame 0. For seven cycles from a remap pulse it carries a bound two above the newest frame that the top has seen, then the new base.
   * - ``burst_ts_reset``
     - in
     - 1
     - One-cycle pulse: remap. Each link keeps the old mapping for eight cycles, in which a header opens only frames below ``burst_base``. It then closes every open packet, maps later headers with the new base and raises ``next`` to at least that base.
   * - ``stat_snap``
     - in
     - 1
     - One-cycle pulse with ``stat_sel``: the selected counter is read and cleared.
   * - ``stat_sel``
     - in
     - 5
     - Counter select: link ``sel / 10``, counter ``sel % 10``. 30 gives ``refs_dropped`` and 31 ``cfg_dropped``.
   * - ``stat_value``
     - out
     - 16
     - Value of the selected counter, three cycles after ``stat_sel``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Eight scan chains. ``scan_out`` is tied low in the RTL and driven by the chains after stitching.

Reference stream
----------------

The partition may send a reference only while it holds a credit. It holds two
credits after reset and gets one back with each ``ref_credit`` pulse. The top
queues two entries for each partition, so one partition can keep a search
every four cycles across the five-cycle round trip. ``ref_watermark`` never
decreases, and each sent reference has a bin at or above the previous
watermark. The top's four-way merge sends reference ``r`` only when every
other partition has a queued head at or past ``r`` or a watermark above ``r``.

Search broadcast and results
----------------------------

``srch_phase`` counts 0, 1, 2, 3 without stopping. ``srch_valid`` may be high
only in a cycle where ``srch_phase`` is 3 at the port, so the registered search
meets port phase 0 inside the partition. Phases 0 and 1 read the window rows,
phase 2 writes, phase 3 scans. A free phase goes to writes first, then to the
scan and the scrub. ``res_valid`` follows ``srch_valid`` by exactly
``RES_LATENCY`` cycles (at the ports), a constant of the partition.
``RES_LATENCY`` is 6.

``srch_watermark`` is the bin below which the top has broadcast every search
and dropped nothing still owed. Frame ``F`` retires once ``srch_watermark``
reaches ``64(F+1) + 1`` and every search below that has had its window read.
Retirement takes ``W`` as 1 whatever ``W`` is, because a search at bin
``64(F+1)`` reads the last bin of ``F`` once ``W`` has risen.
The partition's search frame ``S`` is its oldest unretired frame.

Frontier
--------

A link's oldest incomplete frame is the smallest of its open packets' frames
and its ``next`` frame. It follows a packet's last word by three cycles at
the link unit, or four for an empty packet, whatever bins the packet wrote.
Queued writes do not hold it back. The scan does not read a row with a
queued write, and a window read of a frame comes at least 12 cycles after
the frontier passed it, later than any queued write lands (Link unit,
Frontier). ``front_oldest`` is the minimum over the three links, and the top
sends the minimum over the four partitions back as ``front_global``.

Configuration relay
-------------------

Configuration words from the three links enter one queue of four entries,
round-robin. The partition sends a write only while it holds a credit (two
after reset). A word that finds the queue full is dropped and counted (top
counter ``cfg_dropped`` through ``stat_sel`` 31). Every partition register
takes its writes from ``cfg_dn`` only, so writes from all links reach every
partition in one order.

Start after reset
-----------------

After ``rst_n`` rises the partition clears all 512 rows of its three time
buffers. It then waits for ``burst_time_valid`` and sets ``next`` of each link,
its search frame and its watermark from ``burst_now_frame - 1``. Link words are
ignored until then.

Port registers and latency
--------------------------

Every input port goes into a register at the port, and every output port is
driven from a flop inside the partition. The exceptions are ``core_clk``,
``test_mode``, which goes straight to the clock gates because a register
would lose its value during scan shift, and ``scan_en`` and ``scan_in``, which
reach the flops only when the chains are stitched. ``rst_n`` is registered
once more inside the partition, so the partition leaves reset one cycle after
the port. The result ports are driven by the links' own result registers.

The latencies at the ports are as follows. Cycle 0 is the cycle in which the
named input is at the port, or for the reference and configuration paths the
cycle in which a link offers its reference or configuration write.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Cycles
   * - Reference
     - Link reference at the merge (4 cycles after its scan read, 1 after the release of a held bin)
     - ``ref_valid``
     - 2
   * - Credit
     - ``ref_credit``
     - First send that uses the credit
     - 2
   * - Watermark
     - Change of a link's head or watermark
     - ``ref_watermark``
     - 3
   * - Result
     - ``srch_valid``
     - ``res_valid``
     - 6
   * - Frontier
     - Change of a link's oldest or newest frame
     - ``front_oldest``, ``front_newest``
     - 1
   * - Global frontier
     - ``front_global``
     - Links
     - 1
   * - Configuration up
     - Link configuration write, relay queue empty
     - ``cfg_up_valid``
     - 4
   * - Configuration down
     - ``cfg_dn_valid``
     - ``W``, ``T`` and reference bits at the links
     - 2
   * - Status
     - ``stat_sel``
     - ``stat_value``
     - 3
   * - Read and clear
     - ``stat_snap`` with ``stat_sel``
     - Selected counter read and cleared
     - 1 for link counters, 2 for 30 and 31
   * - Time and remap
     - ``burst_*``
     - Links
     - 1, and the remap takes effect 8 cycles after the pulse
   * - Late close
     - Change of ``burst_now_frame`` past ``F + T``
     - Open packet of frame ``F`` closed as late
     - ``TRACK_SLOTS`` + 3, and two more when a word of the packet arrives
       in that time

The result path is the input register, the link's five cycles from its
registered search to its result register, and no output register, because
the link's result register drives the port. The status path is the input
register, the link's registered counter select and the partition's output
register, so it takes three cycles.

The internal port phase is a second register after the ``srch_phase`` input
register, loaded with that register plus 2. A search at the port in a cycle
of phase 3 is therefore at the links in a cycle of phase 0.

Reference merge
---------------

The merge works on one key a link: the bin of the link's offered reference,
or the link's watermark while it offers none. Both bound every reference that
the link has yet to send, and both only rise. The merge runs in two stages:

* the compare register holds the three keys, the three pairwise bin compares
  and equalities, and the three pairwise fine-time compares;
* the decision stage finds the links that hold the lowest key, and sends when
  every such link offers a reference and a credit is left. The reference
  takes that bin, the earliest fine time among those links and the lowest
  link number among those with that fine time. All of them are taken in the
  same cycle, so equal bins leave as one reference.

A link that offers nothing but has a watermark equal to the lowest key may
still offer a reference of that bin, so the merge waits until its watermark
rises above it or it offers the reference. The compare register is one cycle
stale after a send, so the cycle after a send takes no decision. The merge
therefore sends at most one reference every two cycles, against the one every
four cycles that the search takes. Sent bins rise strictly.

The bin compares between links use the low 16 bits of the signed difference.
Every live bin lies within 256 frames (2^14 bins) of every other, so the
order and equality are the same as on 32 bits, and the path from the links'
reference queues to the compare register stays short.

``ref_watermark`` is the lowest key, registered once more and then raised only,
by the same 16-bit compare. Every reference below it has been sent. For eight
cycles after ``start`` it follows the lowest key without the compare, because
the value before start lies outside the live range.

Frontier select
---------------

``front_oldest`` is the oldest of the three links' ``oldest`` frames and
``front_newest`` the newest of their ``newest`` frames. The three pairwise
compares use nine bits of the difference, which is exact because live frames
lie within 256 of each other. The compares and the select take one cycle into
the port registers.

Configuration relay and registers
---------------------------------

Each link holds its last configuration address and data at its outputs
until its next write, and the relay keeps one hold flag a link. An arbiter
takes one held link a cycle, round-robin starting after the link taken last
(link 0 first after reset), into a register that writes the four-entry queue
in the next cycle. A link gives at most one write in four cycles, and a held
write waits at most two cycles for the arbiter, so it is taken before its
link's outputs change and its flag is always clear when the next write of
that link arrives. When the queue is full, the word that the arbiter takes
is dropped and ``cfg_dropped`` counts it. The queue head goes to
``cfg_up_*`` whenever a credit is left or one returns in that cycle. A
credit spent in the cycle of its return makes the loop through the top's
queue four cycles long (the send, the top's queue, its credit register and
our input register), so the two credits carry one write every two cycles.
That is the rate of two links sending configuration words at the link rate.
Three such links exceed it, and the queue then fills and drops.

The partition decodes two addresses of ``cfg_dn``:

.. list-table::
   :header-rows: 1

   * - Address
     - Field
     - Partition register
     - After reset
   * - ``CTRL``
     - 0
     - ``W`` to the three links
     - 0
   * - ``CTRL``
     - 7:4
     - ``T`` to the three links, 12 when the field is 0 or above 12
     - 12
   * - ``REF_LINKS``
     - ``3 * cfg_index + 2`` to ``3 * cfg_index``
     - Reference bit of local links 2, 1 and 0
     - 0

Start
-----

The partition raises ``start`` for one cycle once all three links report
``clear_done`` and the registered ``burst_time_valid`` is high, and never
again until the next reset. ``start_frame`` is the current internal frame less
one, taken from ``burst_now_frame`` two cycles before ``start``.

Status select
-------------

The registered ``stat_sel`` goes to all three links as ``sel % 10``, and each
link registers the value of that counter. One cycle later the output
register takes the value of link ``sel / 10``, or the partition's own
counter for 30 and 31. ``refs_dropped`` counts the links' drop pulses (up to
three a cycle) and ``cfg_dropped`` the relay's drops. Both saturate at
65,535.

The counters are read with clear. The registered ``stat_snap`` goes only to
link ``sel / 10``, which clears counter ``sel % 10`` in the cycle in which it
registers its value. Counters 30 and 31 are cleared one cycle later, in the
cycle in which the output register takes them. An event in the cycle of the
clear counts toward the new period, so no event is lost or counted twice.
A select without ``stat_snap`` reads the counter and leaves it. Every
partition that sees ``stat_snap`` clears its selected counter, so the top
must give ``stat_snap`` only to the partitions whose value it takes: the one
partition it reads for selects 0 to 29, and all four for 30 and 31, whose
values it adds.

Decisions
---------

The specification leaves these points open, and the partition settles them
as follows.

* ``stat_value`` takes three cycles, because the partition registers both
  ``stat_sel`` and ``stat_value`` and the link registers its counter select
  between them.
* ``res_valid`` is taken from link 0, and an assertion checks that the three
  links agree.
* The merge sends at most one reference every two cycles.
* The partition's configuration registers are eight flops with enables,
  without clock gates.
* ``front_oldest`` and ``front_newest`` have no reset. They follow the links'
  reset values one cycle after reset.

The RTL carries assertions for simulation: the credit counts never pass two,
each sent bin lies at or above the watermark, one link wins each send, no
held write is overwritten, and the links' results stay aligned.

Link unit
---------

``l0tp_link`` holds one link's parser, tracking table, time buffer (with its
write queue, port schedule, scrub and clear) and window matcher with the
time-ordered scan. ``l0tp_part`` registers every port and instantiates three
of them. The link unit's ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the partition's registered synchronous reset.
   * - ``test_mode``
     - in
     - 1
     - Holds clock gates open.
   * - ``in_valid``, ``in_sop``, ``in_eop``
     - in
     - 1
     - Link word, already registered by the partition.
   * - ``in_tag``, ``in_data``
     - in
     - 4, 32
     - Tag and data.
   * - ``clear_done``
     - out
     - 1
     - The time buffer has been cleared since reset.
   * - ``start``
     - in
     - 1
     - One-cycle pulse from the partition once all three buffers are clear and the time is valid.
   * - ``start_frame``
     - in
     - 26
     - ``burst_now_frame - 1`` at ``start``: first ``next``, search frame and scan frame.
   * - ``cfg_window``
     - in
     - 1
     - ``W``.
   * - ``cfg_timeout``
     - in
     - 4
     - ``T`` in frames, already limited to 1 to 12.
   * - ``cfg_reference``
     - in
     - 1
     - This link is a reference link.
   * - ``now_frame``, ``time_valid``
     - in
     - 26, 1
     - Current internal frame. Timeouts stop while ``time_valid`` is low.
   * - ``base``, ``ts_reset``
     - in
     - 26, 1
     - Frame mapping and the remap pulse.
   * - ``front_global``
     - in
     - 26
     - Registered global frontier.
   * - ``oldest``, ``newest``
     - out
     - 26 each
     - The link's oldest incomplete frame and newest opened frame (see Frontier).
   * - ``part_newest``
     - in
     - 9
     - Low bits of the partition's ``front_newest`` register, against which
       the scan judges the span drop (Interface specification, Window
       search).
   * - ``frame_now``, ``frame_age``, ``newest_lagging``
     - in
     - 9, 8, 1
     - The partition's frontier's state for the span drop: the experiment
       frame's low bits, the cycles since it changed, and whether the
       frontier lay at ``front_newest - 10`` or above when ``front_newest``
       last changed.
   * - ``phase``
     - in
     - 2
     - Port phase (0 and 1 window, 2 write, 3 scan).
   * - ``srch_valid``, ``srch_bin``
     - in
     - 1, 32
     - Registered search, present in a phase-0 cycle.
   * - ``srch_watermark``
     - in
     - 32
     - Registered search watermark, of which the unit uses the low 16 bits.
   * - ``res_valid``, ``res_id``, ``res_hits``
     - out
     - 1, 16, 6
     - Window result, a fixed number of cycles after ``srch_valid``.
   * - ``ref_valid``, ``ref_bin``, ``ref_fine``
     - out
     - 1, 32, 8
     - Reference from the scan, held until ``ref_ready``.
   * - ``ref_ready``
     - in
     - 1
     - The partition merge takes the reference.
   * - ``ref_watermark``
     - out
     - 32
     - Every reference of this link below this bin has been offered or dropped. A link that is not a reference link gives the scan limit ``64 * front_global - 1``.
   * - ``ref_dropped``
     - out
     - 1
     - Pulse: a reference was dropped behind the span.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - out
     - 1, 16, 16
     - A configuration write from a configuration packet. ``cfg_valid`` lasts one cycle, and address and data stay until the next write.
   * - ``stat_snap``, ``stat_sel``, ``stat_value``
     - in, in, out
     - 1, 4, 16
     - Read with clear of the selected counter, select (0 to 9) and registered counter value.
