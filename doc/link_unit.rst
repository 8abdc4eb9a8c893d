Link unit
=========

``l0tp_link`` takes one link's words, keeps its open packets in a tracking
table, writes merged bin entries into its time buffer SRAM, and serves the
window reads of every search and, on a reference link, the time-ordered scan.
Its ports are listed in the Partition interface document, section Link unit.
This note gives the microarchitecture behind them. Cycle numbers count from
the cycle in which a word or a search is present at the unit's inputs, which
the partition has already registered.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Holds
   * - Parser
     - ``l0tp_link_parser``
     - Word register, held until the next word, and tag range check
   * - Tracking table
     - ``l0tp_track_table``
     - ``TRACK_SLOTS`` slots, frame checks, timeouts, ``next``, search frame,
       frontier, configuration writes, the ten error counters
   * - Write queue
     - ``l0tp_write_queue``
     - Three bin writes, and the guard that holds the scan off their rows
   * - Time buffer
     - ``l0tp_time_buffer``
     - The SRAM, its port schedule, the clear after reset and the scrub
   * - Window matcher
     - ``l0tp_window_matcher``
     - Two window reads a search, ID OR and hit sum
   * - Scan
     - ``l0tp_scan``
     - Scan pointer, reference queue and watermark

Bin entries
-----------

The SRAM row is bin bits 9:1 (frame bits 3:0 and bin bits 5:1), and bin bit 0
selects the half: even bins in bits 31:0, odd bins in bits 63:32. An entry is
``{id_or[15:0], hits[3:0], fine[7:0], gen[3:0]}`` with ``gen`` equal to frame
bits 7:4. An entry reads as empty when its hit count is zero or its
generation differs from the frame being read. A bin write sets one half
through the bit mask and leaves the other half as it is, so no write reads
the row first.

Word pipeline
-------------

A link word takes three cycles, and the next word on the link cannot come
before cycle 4, so every slot update is done before the slot can be read
again and no bypass is needed. For the same reason the parser holds the word
until the next one arrives, and stages 1 and 2 take its fields from there.
Only the state, the held-bin flag and the last-word flag of the slot are read
and registered in cycle 0. The other slot fields change only at the
write-back of a word on that slot, so stages 1 and 2 read them again through
the registered slot select.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Tag decode, read of the slot, decision whether the word ends its
       packet (``eop``, count reached, or a header with a count of zero). The
       slot state is closed at the end of this cycle. The parser registers
       the word.
   * - 1
     - Frame mapping of a ``sop`` (timestamp bits 31:6 plus ``base``), frame
       checks of a header on nine bits, bin checks and the fine time compare
       against the held bin.
   * - 2
     - Full-width comparison of a ``sop`` frame with ``next`` and the span
       limit, merge of ID, hits and fine time, remaining count, write-back of
       the slot, error pulses, ``next`` update on an accepted header,
       configuration write, push of at most one bin write.
   * - 3
     - Error counters incremented, configuration write at the outputs.

Packets are checked at their header word, since only word 1 tells a primitive
packet from a configuration packet. A slot keeps the low nine bits of its
frame. The ``sop`` compares the full frame with ``next`` and the span limit
``S + 13`` and stores both results in the slot, so a frame far off, such as an
old frame after a timestamp reset, is caught on all bits. ``next`` may pass
the frame before the header arrives, and the time between them has no limit.
The round-robin check below therefore marks the slot as below ``next`` once
``next`` has passed its frame, and the header repeats the comparison with
``next`` on nine bits, which is exact for an unmarked frame because it lies
within 256 frames of ``next``. We chose the mark over keeping all 26 frame
bits in every slot, because the mark reuses the round-robin read and adds one
nine-bit compare a link, where the full frame costs 17 registers a slot and
a 26-bit compare. In the remap window only an unmarked frame at or above
``next`` is compared with ``base``, on nine bits, since a frame below ``next``
lies below ``base`` too. An accepted header sets ``next`` to its frame plus one, which is
``next`` plus the nine-bit difference plus one. ``next`` does not move between
the check and the write-back. A slot between its ``sop`` and its header does
not count for the frontier, which ``next`` already bounds. A ``sop`` that met
``sop_open`` marks the slot so that the frame checks at its header count
nothing, as the order of conditions in the Interface specification, section
Link errors, requires.

Each slot holds one bin, the accumulator of its open packet. A primitive in
the held bin merges into it, and a primitive in a later bin replaces it.
Every primitive that is taken pushes its bin as merged so far in stage 2, so
a bin with several primitives is written once for each of them and its last
write holds all of them. A dropped primitive pushes nothing. A packet
therefore owes no write once its last word has been pushed, however it ends
(its last word, a ``sop`` on its tag, its timeout or a timestamp reset), and
a closed slot holds nothing. We write on every primitive rather than once a
bin because a last word in a new bin would otherwise owe two writes, and
packets that end in consecutive words would then owe more writes than
phase 2 takes under full search load.

Timeouts are checked round-robin, one slot a cycle, in three stages: read of
the slot frame, comparison with the current frame less ``T``, and the close. A
slot that a word reaches during those three cycles is skipped until its next
turn, so an idle late slot is closed within ``TRACK_SLOTS`` + 3 cycles of its
timeout. The same read is compared with ``next`` on nine bits, and the third
stage marks the slot as below ``next``. A slot that took a word since its last
turn is not marked, because the write-back of a ``sop`` may still be due after
the read, and a ``sop`` written back in the cycle of the mark wins. A slot is
therefore marked within two turns and three cycles of ``next`` passing its
frame, in which ``next`` moves by far less than 256 frames. A packet that
keeps sending can meet the check busy at every turn, so each word also
compares its slot's frame with the current frame less ``T`` in stage 1. A word
that finds its packet late closes it in stage 2 and counts ``late_close``. It
is then a word on a closed tag (``closed_tag``), or a ``sop`` that opens the
new packet without ``sop_open``. The round-robin check yields to such a word
in the same cycle, because the counter takes one increment a cycle. ``next``
follows the current frame less ``T`` one cycle after it changes, while
``time_valid`` is high. ``newest`` is ``next`` less one after an opening, a
timeout or a remap. After a timestamp reset it is therefore ``base`` less one,
so that a link without packets stays within the range of the frontier's
nine-bit compares however many remaps pass.

Write queue sizing
------------------

The queue entries are all the writes that a link owes, since a slot holds
none.

* A word pushes at most one write, at most once in any four cycles.
* Phase 2 of every four-cycle schedule writes the queue head whenever the
  queue is not empty, so the queue loses at least one entry in every four
  cycles that start with it non-empty.

The write that a word pushes is therefore written before the next word's
push, or in the cycle of that push, and a push finds at most one entry. We
chose ``DEPTH`` = 2, one above the bound, so that a push meets a full queue
only in the cycle in which the head is written. An assertion in the queue
checks that no push meets a full queue without that write.

Frontier
--------

The link's ``oldest`` output is the minimum over the open slots and ``next``.
Queued writes do not count. The minimum is a tree of four-way minimums
(``TRACK_SLOTS`` + 1 inputs, in groups of four), one level a cycle, on the low
nine frame bits, which is valid because every live frame lies within 256
frames of ``next``. The second cycle also restores the upper bits from the
current ``next``, which has not fallen since and is never below the minimum.
The wrap compare of each tree output with ``next`` runs beside the last
minimum and is picked with it.

A packet's last word in cycle 0 closes its slot at the end of cycle 0, and
``oldest`` shows it from cycle 3, whatever bins the packet wrote. The bin that
the word writes is pushed in cycle 2, and every earlier bin of the packet was
pushed by its own primitive, so the frame's writes are all queued or written
before ``oldest`` passes it. A header that opens and ends an empty packet
moves ``next`` in stage 2, and the tree takes that ``next`` in the same cycle,
so ``oldest`` shows the end of an empty packet from cycle 4. Only such a
header feeds the tree early, since a header that leaves its slot open is
counted one cycle later and the frontier would step past it and back. The
upper bits are taken from ``next`` or from ``next`` one block of 512 frames
below, formed beside the tree, so the wrap compare only selects between them.

A row must never be read before its last write, and two rules keep that
without holding the frontier for the queue:

* The scan does not issue a read while the queue holds a write of the
  pointer's row and generation. The queue compares its two entries with
  the pointer's row every cycle.
* A window read comes too late to meet a queued write. A search that reads a
  frame needs a reference that the scan takes after ``front_global`` passed
  that frame. Found by a scan read, the reference gives a first window read
  that reaches the SRAM at least 15 cycles after ``oldest`` moved (one cycle
  each for the partition's frontier register, the top's minimum and the
  partition's input register, one for the limit flags, four to the link's
  reference, two through the partition merge, two in the top and one more
  partition input register, then the read). A held upper bin (see Scan and
  references) reaches the link's reference one cycle after the limit flags
  instead of four, and its search reads the newly passed frame only with its
  second read, at least 12 cycles after ``oldest`` moved. A push finds at
  most one entry ahead, and phase 2 writes the head in every four cycles, so
  every queued write reaches the SRAM within 9 cycles of its push. A frame's
  last push comes at least one cycle before ``oldest`` passes it, which
  leaves three cycles to spare.

The second rule rests on the latency of the top. The assertions of the
queue and the tracking table check both rules in every simulation.

Search frame
------------

The search frame ``S`` starts at ``start_frame``. ``S`` moves up by one frame
when ``srch_watermark`` has reached ``64(S+1) + 1``, at most once in two
cycles, and not while a window read of this link is being issued. This
compare and the scan limit take ``W`` as 1 for both values of ``W``, so that
a later rise of ``W`` never sends a window into a retired or incomplete
frame. A packet may open for frame ``F`` only if ``next <= F <= S + 13``.

Only ``next`` and the span limit ``S + 13`` keep all 26 frame bits, because
the frame of a ``sop`` is compared with them on all bits. The span limit
moves with ``S``. ``S`` itself keeps ten bits, which give the row index for
the scrub, the distance to ``next`` and the retire compare. That compare
uses the low sixteen bits of ``srch_watermark``, since the watermark lies
within 256 frames of ``S``. The current frame less ``T`` is kept on nine bits
for the timeout checks and formed in full only when it loads ``next``. Words
are mapped with the base in force, which is taken from the port at the cut
that ends a remap window.

Port schedule
-------------

The SRAM port is decided a cycle ahead: the choice made in a cycle with port
phase ``p`` is loaded into the address, data and control flops, the SRAM
takes it at the next clock edge, and the read data are in the capture flop
two cycles later.

.. list-table::
   :header-rows: 1

   * - Phase of the decision
     - First choice
     - Then
   * - 0
     - Window read of the row of ``r - W``
     - Write, scrub
   * - 1
     - Window read of the row of ``r + W``
     - Write, scan read, scrub
   * - 2
     - Write
     - Scrub
   * - 3
     - Scan read
     - Write, scrub
   * - 3, every eighth
     - Scrub
     - Scan read, write

The scan reads in phase 3, which gives it 43 or more reads a frame against
the 32 rows of a frame, and in phase 1 when no search and no write takes it.
Rows without references thus pass at up to two a phase cycle while the
search is idle, which lets the search frame catch up with the frontier after
a gap with no references, 64 cycles for a frame. The limit difference is registered from the
partition's ``front_global`` register and the pointer, and the flags decode
that register, so a frontier step can meet a scan read in the next cycle.
The flags, the span flag and the pointer increment take one cycle from a
pointer move. The pointer moves at most once in two cycles while scanning,
and a link starts to scan three cycles after it enters reference mode, so
every read uses flags of the current pointer. During the
clear after reset every cycle writes zeros to one row, 512 cycles in all,
before ``clear_done`` rises and before the partition can pulse ``start``.

Window reads and result latency
-------------------------------

For a search at bin ``r`` the first read takes the row of ``r - W`` and the
second the row of ``r + W``. The matcher holds ``r`` and ``W`` until the next
search, at least four cycles later, and forms both edges and the half enables
from them again at each stage. The low half of the first row counts when
``r - W`` is even, its high half when ``r - W`` is odd or ``W`` is 1. The
second row counts only when it differs from the first, its low half always
and its high half when ``r + W`` is odd. Each half also needs a nonzero hit
count and the generation of its own frame.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - ``srch_valid``; row of ``r - W`` chosen
   * - 1
     - Row of ``r + W`` chosen, half enables computed
   * - 3
     - First row in the capture flop, its two halves decoded and summed
   * - 4
     - Second row in the capture flop, added to the first
   * - 5
     - ``res_valid``, ``res_id``, ``res_hits``

``res_valid`` follows ``srch_valid`` by exactly five cycles at the unit's
ports. Searches are at least four cycles apart, so the stages never overlap.

Scan and references
-------------------

On a reference link the scan pointer ``p`` is the next bin to look at. A read
is issued when ``p`` lies below the limit ``64 * front_global - 1``, the
reference queue has room for the bins of every read in flight and of this
one (two each), and no queued write is for the row of ``p`` (see Frontier).
Reads come two cycles apart at least and return after three, so at most two
are in flight. The queue holds six bins, so a read waits for four free
entries while another is in flight and for two otherwise. Six entries let
the scan run far enough ahead of a search every four cycles to cover rows
without references: with four, the workload run saw one search interval of
eight cycles in about a thousand, after two such rows came together. The
bin, halves and span flag of the latest read sit in one set of registers and
move to a second set a cycle later, which the decode reads when its data
arrive. Only ``p`` keeps all 32 bin
bits. The limit compare, the bin in flight, the queue entries and the
watermark keep the low bits, and ``ref_bin`` and ``ref_watermark`` take their
upper bits from ``p``, which lies within 2^15 bins of them. Queued bins lie
below ``p``, so a queued bin's low half lies above that of ``p`` only when
bit 15 is set in the bin and clear in ``p``, and ``ref_bin`` then takes the
upper bits of ``p`` less one. The watermark's upper bits are taken likewise,
with the sign of its difference from ``p``. If ``p`` is even and ``p + 1`` is
below the limit too, both bins are taken and ``p`` moves by two. A scan read
chosen in cycle 0 returns in cycle 3, where the non-empty halves are pushed to
the six-entry reference queue, and ``ref_valid`` rises in cycle 4. A
reference is held until ``ref_ready``.

The limit is odd, so a row with only ``p`` below it is always the last row of
a complete frame, whose upper bin waits for the first bin of the next frame.
The read takes that row once and ``p`` moves by two. A non-empty upper bin is
kept in a held register, which counts as a queue entry for the room check,
and is pushed to the queue when the limit passes ``p``, before the bins of any
later read. If a later read is already in flight when the row returns, the
limit has passed, and the upper bin is pushed with its row. We chose the held
register over reading the row again, because the second read delayed the
first reference after every frontier step by up to one scan slot.

A bin ``b`` is read as usual when its reference is to be dropped (Interface
specification, Window search), but the reference gives one ``ref_dropped``
pulse in place of a queue entry. The partition's frontier keeps what the rule
needs beside ``part_newest``. ``newest_lagging`` is taken in the cycle in
which ``part_newest`` changes, and is set when ``front_global`` then lies at
``part_newest - 10`` or above. ``frame_now`` is the experiment frame a cycle
after the partition's input register, and ``frame_age`` counts the cycles
since it changed (0 in the cycle of the change, saturating at 255). The flag
is formed for each half of the row from ``p``, these and the low seven bits
of ``srch_watermark`` when the read is issued. At 13 frames below
``part_newest`` the frame of ``p`` is the search frame, so ``b - w`` lies
below 128 and seven bits give it. The upper half's sum is the lower half's
plus six.

The threshold decides only how far the search may lag before references
give way, not whether the buffer holds what a search reads. A kept reference
is searched before its frame retires, so every frame that its window reads
lies at or above ``S`` and below the frontier. Writes go only to frames up to
``S + 13`` and the scrub only to the rows of ``S - 1`` (and only while
``next - S`` is below 16), so no frame from ``S`` to the frontier shares its
rows with another frame that is written or scrubbed, and a row left by an
older frame of the same index carries another generation and reads as empty.
Drops start when a link that opens one frame a frame has filled the span to
``S + 13``. Its next frame fits once the search has passed the frame of the
dropped references, which it does at two bins or more every four cycles,
128 cycles or less for 64 bins, against the 200 cycles before that link's
next ``sop``. A frame that completed late keeps its references at 13 frames
below the newest frame until the sum of the drop rule reaches 160, and the
sum bounds the search's time from the read to the end of the frame at up to
eight cycles a search, so the frame retires before links that send after
their frame open the next one.

``ref_watermark`` is the bin of the queue head, else the bin of the older scan
read in flight, else the held bin, else ``p``. On a link that is not a
reference link the pointer follows the limit, so the watermark is the limit,
delayed by two cycles. A link leaves reference mode only when its queue is
empty, no read is in flight and no bin is held, which keeps the watermark from
falling.

Scrub
-----

Frames from ``S`` up to ``next - 1`` may be read or may still receive writes.
A packet opens only for frames up to ``S + 13``, so no such frame shares the
row index of ``S - 1``, the frame retired last, unless ``next - S`` reaches
16. Only timeouts can bring that about, while the search lags, and the scrub
then stops. A frame of that index can be read only after ``front_global``
has passed it, which comes later than the flag that stops the scrub, even
though the flag is two cycles late.

The scrub writes zeros to the rows of the index of ``S - 1``, one row a slot.
Each of the 16 indices keeps its own count of the next row, so a turn goes
on where the last turn of that index stopped. A turn lasts while ``S`` stays
the same and ends after 32 rows, which gives the reserved slots back to the
scan.

An entry can be mistaken for a live one only if its frame is a multiple of 256
frames below the frame read. The scrub has every eighth phase-3 slot, six
rows in every 200 cycles, and every phase that the window, the writes and
the scan leave free. When ``S`` moves by one frame in each frame time, an
index gets a turn of about 200 cycles, six rows or more, once in every 16
frames of search progress, and all 32 of its rows within six turns, that is
within 96 frames of search progress. This holds when the search catches up
at 1.04 times the frame rate too. ``S`` moves faster only when the search
passes frames without references, up to one frame in two cycles, and such a
turn can leave an index without a row until its next lap.

The clear after reset uses its own row counter and writes every cycle.

Start
-----

After ``start`` the unit waits 16 cycles before it lets the search frame
move, the scan read or the pointer of a link that is not a reference link
follow the scan limit, so that ``front_global`` and ``srch_watermark`` have
come back through the partition and the top with values based on
``start_frame``. Until then the pointer, and with it the link's watermark,
stays on the first bin of ``start_frame``. Link words are ignored until
``start``.

Size and timing
---------------

We synthesized ``l0tp_link`` alone on the slow corner libraries (1.08 V,
125 C, SRAM model included) with an 8 ns clock, 0.24 ns of uncertainty and
0.5 ns at the ports. The figures come from the synthesis estimate of the
layout, before placement, and are estimates.

.. list-table::
   :header-rows: 1

   * - ``TRACK_SLOTS``
     - Cells
     - Registers
     - Slack by the estimate
   * - 4
     - 7,246
     - 1,478
     - 0.10 ns
   * - 10
     - 9,192
     - 1,914
     - 0.11 ns
   * - 14
     - 10,600
     - 2,208
     - 0.09 ns

The counts include the SRAM and one clock gate a slot, a queue entry and a
counter (21 at ``TRACK_SLOTS`` = 4), and each slot adds about 73 registers.
At 4 the registers are the capture and port registers of the SRAM (107), the
scrub row counts (80), the clear, schedule and scrub control (25), the write
queue (176), the scan (236), the window matcher (63), the parser (33), the
start count (6) and the tracking table (752, of which 272 are the slots and
160 the counters). The latest paths are the 26-bit additions of
the frame mapping and the ``next`` update and the upper bits of the
watermark, which synthesis builds as ripple chains at the smallest area.
Timed on the netlist with wires by fan-out and an ideal clock instead, the
same paths miss by up to 1.0 ns, as they did before the registers were
narrowed.

The table predates the removal of the queue's frame floor and stamps (43
registers), the registered scan limit and flags (17) and the tree's third
stage (18), 78 registers a link in all. The whole partition at
``TRACK_SLOTS`` = 4 then synthesized to 5,048 registers (5,282 before).
The scan's second read in flight and its six-entry reference queue then
added 61 registers a link, which gives 5,231, and the estimate met 8 ns with
10 ps to spare, its latest path the frame mapping of a ``sop``. Writing every
primitive removed the flush and the queue's third entry, and the held bin and
the drop flag of each half added 30 registers a link. The partition then
synthesized to 24,895 cells and 5,276 registers (25,221 and 5,333 before),
with 0.32 ns to spare by the estimate.

Decisions
---------

The specification drafts leave these behaviours open, and the unit settles
them as follows.

* A frame is checked against the span limit at its ``sop``. Against
  ``next`` it is checked at its ``sop``, marked when ``next`` passes it, and
  checked again at its header, which gives the result of a check at the
  header however late the header comes. The counters count at the header.
* A header of an unknown packet type counts ``count_mismatch`` once. The tag
  stays busy until the packet's ``eop`` or count, and the later words count
  nothing.
* A packet of one word (``sop`` with ``eop``) counts ``count_mismatch``.
* The word that closes a packet on a count mismatch is still used.
* A timeout closes only accepted primitive packets. A configuration packet,
  a dropped packet or a packet waiting for its header ends at its ``eop``,
  its count or the next ``sop`` on its tag.
* The ``ts_reset`` pulse opens a remap window of eight cycles. Until the cut
  at its end the old mapping stays in force, and a header opens its frame
  only below ``base`` on the port, which the top holds at two above the
  newest frame that it has seen. A higher frame is dropped and counted as
  ``frame_span``. A pulse inside the window starts it again.
* A word in the cycle of the cut is taken as follows. A ``sop`` belongs to
  the new mapping and opens normally. Any other word finishes its old packet,
  which is then closed. ``next`` rises to ``base`` within three cycles of the
  cut, before any header of a later packet is checked.
* ``stat_value`` is registered in the unit, one cycle after ``stat_sel``. In
  a cycle with ``stat_snap`` the selected counter is read into ``stat_value``
  and cleared, and an error in that cycle counts toward the new period.
* The configuration address and data stay at the outputs until the next
  configuration write, which lets the partition relay read them without a
  copy.

Checks
------

The RTL carries assertions for simulation. The write queue never takes
a push while full. No window or scan read meets a queued write of the same
row and generation, and none meets the bin held by an open packet, which
may still merge. A search arrives only in port phase 0. The scan's reference
queue never overflows, and its held bin is never pushed in the cycle in which
a read returns.
