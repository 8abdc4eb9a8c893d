Interface specification
=======================

Bunchberry-L0TP (``l0tp_top``) takes primitives from twelve detector links,
stores them by time, searches a window around every reference primitive on all
twelve links, and sends 64-bit trigger words on a valid/ready output. This
document gives what is seen at the block's ports and in its registers, fully
enough to verify the block from its ports. Internal interfaces between the top
and the partitions are in the Partition interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 125 MHz core clock, the links' byte rate. 25 MHz in ``shift``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``exp_clk``
     - in
     - 40.079 MHz experiment clock (24.95 ns), asynchronous to ``core_clk``. 25 MHz in ``shift``.
   * - ``exp_rst_n``
     - in
     - Experiment reset, active low, asserted asynchronously.

Minimum reset lengths:

* ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles.
* ``exp_rst_n`` must stay low for at least 4 ``exp_clk`` cycles.

A core reset alone clears every core-domain register, holds ``trig_valid``
low, and ignores the links. ``trig_valid`` falls asynchronously with
``core_rst_n``, and no word is taken at a ``core_clk`` edge that comes at
least 10 ns after ``core_rst_n`` falls at the block's pin, with the edge
counted as the port budgets count it (Integration notes, Port budgets). At an
edge with a shorter lead the word on the port may be taken or not. The
experiment domain keeps counting. When the core reset ends, the block clears all 512 rows of each time buffer (512 cycles),
then waits until the experiment time is valid and takes its frame mapping
from the current experiment time (see Frame numbering). Link words are ignored
and not counted until then, which takes at most 600 ``core_clk`` cycles after
the synchronized release when the experiment domain is not in reset. No
burst or timestamp event is raised by a core reset alone.
A burst event sampled more than 10 ns before ``core_rst_n`` rises is not
taken, and one sampled after it rises is taken, its word leaving once the
links are accepted, in bin order with the physics words. An event sampled
in between may be taken or not. A timestamp reset is taken or not in the
same way, and the experiment time counts from it in either case.

An experiment reset alone clears the experiment counter, the timestamp
offset and the burst state. The core domain stops timeouts and takes no burst
or timestamp event while the experiment reset is seen. When the experiment
time is valid again, the core remaps frames as for a timestamp reset.

With both resets together, the core reset behaviour above applies and the
links stay ignored until the experiment reset has ended. When the core's
clearing has ended by then, the links are accepted within 9 ``core_clk``
cycles after ``exp_rst_n`` rises.

Link inputs
-----------

Link ``n`` (0 to 11) uses bit ``n`` of ``link_valid``, ``link_sop`` and
``link_eop``, bits ``4n+3:4n`` of ``link_tag`` and bits ``32n+31:32n`` of
``link_data``. Link ``n`` belongs to partition ``n / 3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``link_valid``
     - 12
     - A word is present on the link in this cycle.
   * - ``link_sop``
     - 12
     - The word is word 0 of a packet.
   * - ``link_eop``
     - 12
     - The word is the last word of a packet.
   * - ``link_tag``
     - 48
     - Packet tag, 4 bits a link. Tags 0 to ``TRACK_SLOTS``-1 are valid.
   * - ``link_data``
     - 384
     - Data word, 32 bits a link.

This implementation has ``TRACK_SLOTS`` = 4, so tags 0 to 3 are valid.

A link carries at most one word in any four consecutive cycles and has no
backpressure. Words of up to ``TRACK_SLOTS`` packets, each named by its tag,
may interleave.

Packet format:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 (``sop``)
     - 31:0
     - Frame timestamp in 25 ns units. Bits 5:0 are ignored, so the external
       frame number is bits 31:6.
   * - 1
     - 31:28
     - Packet type: 0 primitives, 1 configuration, others are counted as
       count errors and the packet is dropped.
   * - 1
     - 15:0
     - Count of the words that follow word 1.
   * - 2 and on, primitives
     - 31:16
     - Primitive ID.
   * - 2 and on, primitives
     - 15:8
     - Bin time within the frame, 0 to 63.
   * - 2 and on, primitives
     - 7:0
     - Fine time.
   * - 2 and on, configuration
     - 31:16, 15:0
     - Register address and data.

The last word carries ``eop``. A packet with a count of 0 has ``eop`` on word
1. A ``sop`` word that also carries ``eop`` is a packet without word 1 and is
counted as ``count_mismatch``. A configuration packet carries a frame
timestamp too, but its frame is not checked and opens no frame.

Primitives of one packet come in non-decreasing bin order. Primitives in the
same bin merge into one bin entry: the OR of their IDs, a hit count that
saturates at 15, and the earliest (smallest) fine time.

Frames and the span
-------------------

A frame is 64 bins of 25 ns (1.6 us). Each link opens frames in increasing
order, one packet a frame. Only word 1 tells a primitive packet from a
configuration packet, so the check against ``next`` is made, and every
frame error counted, when word 1 arrives, while the check against ``S + 13``
takes ``S`` as it was at the ``sop``. A link's frames must increase in the
order of its packets' word 1. The search frame ``S`` is the oldest frame that a
window can still read at either value of ``W``, so it lies below the global
oldest incomplete frame. A primitive packet for frame ``F`` is accepted only if
``next <= F <= S + 13``, where ``next`` is the frame after the link's last
opened frame (it also moves up with the timeout, see below). A link's oldest
incomplete frame is its oldest open packet's frame, else ``next``.

A packet stays open until its last word, a timestamp reset, or its timeout.
The timeout ``T`` (register ``CTRL``) is 1 to 12 frames. An open packet of
frame ``F`` is closed as late once the current frame exceeds ``F + T``, and
``next`` never falls below the current frame less ``T``.
The close takes effect within 13 ``core_clk`` cycles of the ``exp_clk`` edge
at which the current frame passes ``F + T``, or within 15 when a word of the
packet arrives in that time, one cycle of synchronizer uncertainty included.
A dead link therefore holds the search for at most ``T`` frames.

Link errors
-----------

An error never stalls a link or the search. Each error adds one to its
counter, which saturates at 65,535.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Condition
     - Action
   * - 0
     - ``tag_range``
     - Tag of ``TRACK_SLOTS`` or more.
     - The word is dropped.
   * - 1
     - ``sop_open``
     - ``sop`` on a busy tag, from its ``sop`` to its packet's end, whether
       the packet waits for word 1, is open, is a configuration packet or is
       dropped.
     - The busy packet is closed (its bins are kept) and the new one is handled as a new ``sop``.
   * - 2
     - ``closed_tag``
     - A word without ``sop`` on a tag with no open packet.
     - The word is dropped.
   * - 3
     - ``count_mismatch``
     - ``eop`` before the count is reached, the count reached without
       ``eop``, or an unknown packet type.
     - The packet is closed at that word. Its primitives up to there are kept.
   * - 4
     - ``bin_range``
     - Bin time over 63.
     - The primitive is dropped. The packet goes on.
   * - 5
     - ``bin_backwards``
     - Bin time below the packet's previous bin.
     - The primitive is dropped. The packet goes on.
   * - 6
     - ``frame_skipped``
     - Frame above ``next``.
     - Counted. The packet is accepted and the skipped frames count as empty.
   * - 7
     - ``frame_searched``
     - Frame below ``next``.
     - The packet is dropped.
   * - 8
     - ``frame_span``
     - Frame above ``S + 13``.
     - The packet is dropped.
   * - 9
     - ``late_close``
     - An open packet reached its timeout.
     - The packet is closed. Its bins are kept.

A dropped packet keeps its tag busy until its ``eop`` (or the count), and
its later words count no error, ``closed_tag`` included. After a timestamp reset
conditions 7 and 8 can both hold. When a packet meets several conditions, only
the first in the order 0, 1, 8, 7, 6 is counted. In the cycle of a timestamp
reset, a ``sop`` uses the new mapping, and any other word still belongs to its
old packet, which is then closed.

Window search
-------------

Reference links are chosen by register ``REF_LINKS``. The search runs in bin
order. On each reference link, every non-empty bin ``b`` becomes a reference
with its fine time once ``b + 1`` lies below the first bin of the global
oldest incomplete frame. This holds for both values of ``W``, so that a
reference taken before a change of ``W`` never has a window that reaches an
incomplete frame. With ``W`` = 0 a reference at bin 63 of a frame therefore
waits until the next frame is complete. References of equal bin, from
any links, merge into one search that keeps the earliest fine time, and the
lowest link number among those with that fine time.

For each search at bin ``r``, every link returns the OR of the IDs and the sum
of the hits of its bins ``r - W`` to ``r + W``. ``W`` is 0 or 1 (register
``CTRL``).

A search is issued at most every four cycles. The reference links' combined
rate after merging must stay at or below one reference every four
``core_clk`` cycles on average (49 a frame, the operating limit). When the
search falls so far behind that the span of 14 frames is full, references are
dropped and counted in ``refs_dropped``. Let ``F`` be the frame of bin ``b``
and ``N`` the newest frame opened in its partition. A reference at bin ``b``
is dropped in either of these cases:

* ``F`` lies 13 or more frames below ``N`` (14 or more for the last bin of
  ``F``), and ``F + 1`` and ``F + 2`` were complete when ``N`` became the
  newest frame, so that the search lags by whole frames. Without that
  condition, 14 or more frames below ``N`` suffice.
* ``F`` lies 13 frames below ``N``, ``b`` is not the last bin of ``F``, and
  either the experiment frame has reached ``F + 15`` or ``s + 8d + 2r`` has
  reached 160. Here ``s`` is the number of cycles since the experiment frame
  reached ``F + 14`` (0 before), ``d`` the number of bins from the search
  watermark (``srch_watermark`` of Partition interface) up to ``b``, and
  ``r`` the number of bins of ``F`` above ``b``.

The drop is decided when the scan of its link reads the reference's row (Link
unit, Scan and references), which comes ahead of the search by the references
queued in between. ``S`` stays on the frame of a dropped reference until the
search has passed it.

The second case serves a frame that completes late. With the longest timeout
of 12 frames, a dead link completes frame ``F`` when the experiment frame
reaches ``F + 13``, about when ``N`` reaches ``F + 12``, and ``F + 1`` a frame
later, so ``F`` reaches 13 frames below ``N`` with ``F + 2`` still open. The
sum bounds the time that the search needs to pass ``F`` from ``b``, at eight
cycles a bin and two bins every four cycles beyond, so that ``F`` has retired
before any link that sends each packet after its frame has ended can open
``F + 14``, in experiment frame ``F + 15``. The 39 cycles left of the frame's
199 cover the crossing of the experiment time, the search of ``b`` and the
retire latency. A dead link with that timeout therefore costs no reference
while the other links send so and no two consecutive frames hold more than 98
references (49 a frame). With one reference link the scan reads up to 8 bins
ahead of the search, and a frame of 64 references is kept whole with about 60
cycles of searches still owed from earlier frames when it completes. Under
that load none are owed when a frame of 64 completes, and at most 56 at
others. Longer runs of full frames within the average may lose references at
the end of the run.

While it drops references, the search passes two bins or more every four
cycles. A link that opens frames ahead at the link rate during drops can
therefore meet ``frame_span`` for frames that would fit once the search has
passed the dropped references.

Masks and downscaling
---------------------

For each search, mask ``m`` (0 to 15) matches when it is enabled and, on every
link ``l``:

* the ID OR contains every bit of ``MASK_REQ[m][l]``;
* the ID OR contains no bit of ``MASK_VETO[m][l]``;
* the hit sum is at least ``MASK_MIN[m][l]``.

Mask ``m`` fires on matches number 0, ``D``, ``2D`` and so on, where ``D`` is
``DOWNSCALE[m]`` (0 and 1 both mean every match). The match counter restarts
at burst start. A search with at least one fired mask gives a physics word.

Trigger output
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``trig_valid``
     - out
     - A trigger word is offered. Driven from a flop.
   * - ``trig_data``
     - out, 64
     - The trigger word. Driven from flops.
   * - ``trig_ready``
     - in
     - The receiver takes the word in a cycle with ``trig_valid`` and ``trig_ready``.
   * - ``trig_choke``
     - in
     - While high, physics words are not queued and are counted in ``choked``.

Once offered, a word and ``trig_valid`` stay until taken. Words leave in the
order of their bin timestamps.

Trigger word:

.. list-table::
   :header-rows: 1

   * - Kind
     - 63:60
     - 59:32
     - 31:0
   * - Physics
     - 0
     - 59:44 fired masks, 43:40 reference link, 39:32 fine time
     - Bin timestamp, external, 25 ns units
   * - Burst start
     - 1
     - 47:32 burst number
     - Event timestamp, external, 25 ns units
   * - Burst end
     - 2
     - 47:32 burst number
     - Event timestamp
   * - Status
     - 3
     - 59:56 partition (15 for the top), 55:52 link, 51:48 counter index
     - 15:0 counter value, 31:16 zero

Burst start and burst end words leave after every word of an earlier bin and
before every word of a later bin. A physics word of a burst start's own bin
leaves after the start, and one of a burst end's own bin before the end, so
that each such word belongs to the burst that holds its bin. A reference
dropped at a burst end's bin is counted in the burst that ends. After burst end each counter is read and
cleared as its status word is built. The burst-end word is followed by one
status word for each counter: the ten link counters of each link in link
order, then the top counters in index order.

.. list-table::
   :header-rows: 1

   * - Top counter index
     - Name
     - Counts
   * - 0
     - ``choked``
     - Physics words suppressed by ``trig_choke``.
   * - 1
     - ``refs_dropped``
     - References dropped behind the span, all partitions.
   * - 2
     - ``ts_reset_in_burst``
     - Timestamp resets between burst start and burst end.
   * - 3
     - ``cfg_dropped``
     - Configuration writes lost to a full relay queue.
   * - 4
     - ``triggers``
     - Physics words queued.

The output FIFO holds 512 words. Searches stop while it holds 352 words or
more, which leaves room for the searches in flight, both burst words and the
whole status set (125 words).

Experiment inputs
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``exp_ts_reset``
     - Timestamp reset, a one-cycle pulse in the ``exp_clk`` domain.
   * - ``exp_burst_start``
     - Burst start, a one-cycle pulse.
   * - ``exp_burst_end``
     - Burst end, a one-cycle pulse.

Events of any kind must be at least 8 ``exp_clk`` cycles apart. The
experiment time counts 25 ns units (``exp_clk`` cycles) from the last
timestamp reset. Each burst event takes the experiment time of its cycle.
After ``exp_rst_n`` rises, an event sampled at the n-th ``exp_clk`` edge
carries time n - 2 (n - 3 when the release falls close to an edge) until the
next timestamp reset, and events sampled at the first two edges (three) are
lost. Within that uncertainty the order of a burst word against physics
words is free.

Burst events and timestamp resets wait in the block until the search has
passed every earlier bin. The block keeps every event that comes while the
oldest bin not yet searched lies less than 14 frames behind the experiment
time. The span and the timeout keep the search that close unless the output
stalls, the references exceed the operating limit, or burst ends follow each
other faster than their status words leave. An event that comes further
ahead of the search may be lost. A lost burst event gives no word, and after
a lost timestamp reset the words of later bins may carry timestamps counted
from the timestamp reset before it.

Frame numbering
---------------

The core numbers frames internally with a 26-bit count that never jumps
backwards while packets are open. External frame ``E`` (timestamp bits 31:6)
maps to internal frame ``E + base``. A timestamp reset closes every open
packet and sets ``base`` to 2 above the later of the newest frame opened, or
passed by timeout, on any link before the remap window and the current
internal frame, so the next external frame 0 is an unused internal frame and
internal time never steps back. After a core reset ``base`` is 0 and the
search starts at the frame before the current experiment frame. Packets of
old frames that arrive after a timestamp reset map beyond the span and are
counted as ``frame_span``.

The remap window is the 10 cycles that end with the cycle of the timestamp
reset, which ends 16 to 18 ``core_clk`` cycles after the ``exp_clk`` edge
that samples ``exp_ts_reset``. A word 1 in the window opens its frame only
if the frame lies at most 1 above the later of the current internal frame and
the newest frame opened, or passed by timeout, on any link at least 8 cycles
before that word 1 and before the window. Otherwise its packet is dropped and
counted as ``frame_span``. Every frame opened before a timestamp reset
therefore lies below the new ``base`` on every link. The current internal
frame holds, and timeouts stop, in the window until the cycle of the
timestamp reset.

Configuration
-------------

A configuration packet on any link writes registers, one word a write. All
registers are write-only and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
   * - 0x0000
     - ``CTRL``
     - 0 window ``W``; 7:4 timeout ``T`` in frames (0 reads as 12, above 12 is 12)
   * - 0x0001
     - ``REF_LINKS``
     - 11:0 reference links
   * - 0x0002
     - ``MASK_ENABLE``
     - 15:0 one bit a mask
   * - 0x0100 + m
     - ``DOWNSCALE[m]``
     - 15:0
   * - 0x1000 + 64m + 4l
     - ``MASK_REQ[m][l]``
     - 15:0
   * - 0x1001 + 64m + 4l
     - ``MASK_VETO[m][l]``
     - 15:0
   * - 0x1002 + 64m + 4l
     - ``MASK_MIN[m][l]``
     - 5:0

Writes to other addresses are ignored. A write takes effect within 64 cycles
of its link word. Writes from different links may reach the registers in
either order, and writes to one address from two links leave one of the two
values. Writes from one link keep their order.

Conflicts on one resource
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration on two links at once
     - Both applied, order between links free (see Configuration).
   * - A write and a window read on one row
     - Cannot meet: a window reads only complete frames, whose writes have all landed.
   * - Scrub against a write
     - Cannot meet: the scrub writes only rows of retired frames that are not reopened.
   * - FIFO write and read in one cycle
     - The write goes first, the read one cycle later.
   * - Equal-bin references from two partitions
     - One search (see Window search).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Scan shift enable.
   * - ``test_mode``
     - Holds resets inactive and clock gates open.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - Chains 0 to 7 in the core domain, chain 8 in the experiment domain.
