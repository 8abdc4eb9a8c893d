Top level microarchitecture
===========================

The top level ``l0tp_top`` holds the four partitions, the experiment-clock
domain and its crossing, the frame numbering, the frontier, the four-way
reference merge with the search broadcast, the result path with the masks and
downscaling, the trigger words, the status sequence, the configuration relay
and the output FIFO. Every unit sits in its own module under ``rtl/top``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``l0tp_reset_sync``
     - both
     - Asynchronous assertion, release through ``l0tp_sync``, held inactive by ``test_mode``.
   * - ``l0tp_exp_timer``
     - ``exp_clk``
     - Input registers, free-running counter with its Gray copy, offset, event time and toggles.
   * - ``l0tp_exp_cross``
     - ``core_clk``
     - Synchronizers, event detection, qualified capture, Gray to binary, external time.
   * - ``l0tp_frame_map``
     - ``core_clk``
     - Base, remap wait with its provisional base, current internal frame, remap pulse, burst events held in the wait, time limit, burst state, ``ts_reset_in_burst``.
   * - ``l0tp_frontier``
     - ``core_clk``
     - Minimum of ``front_oldest`` and maximum of ``front_newest`` over the partitions, in one cycle.
   * - ``l0tp_credit_queue``
     - ``core_clk``
     - Two-entry queue with a credit per freed entry, for references and configuration writes.
   * - ``l0tp_event_store``
     - ``core_clk``
     - Burst events and remaps by bin over 16 frames, in 128 latch words and 16 remap flags, with the scan bin and the head register.
   * - ``l0tp_merge``
     - ``core_clk``
     - Four-way merge, pseudo-references for burst events and remaps, search slot, broadcast register, ``srch_watermark``.
   * - ``l0tp_search_track``
     - ``core_clk``
     - Four-entry in-order queue of issued searches.
   * - ``l0tp_mask_eval``
     - ``core_clk``
     - Partial match register, mask match register, base of the last remap, downscale counters.
   * - ``l0tp_trig_build``
     - ``core_clk``
     - Trigger word register, choke register, ``choked`` and ``triggers``.
   * - ``l0tp_status_seq``
     - ``core_clk``
     - Counter selects with read and clear, and status words.
   * - ``l0tp_cfg_broadcast``
     - ``core_clk``
     - Round-robin over the four configuration queues, ``cfg_dn`` register.
   * - ``l0tp_cfg_regs``
     - ``core_clk``
     - Mask, downscale and enable latches, one clock gate per word, their shared data register.
   * - ``l0tp_trig_fifo``
     - ``core_clk``
     - Output FIFO with its two read capture registers and two-entry output stage.
   * - ``l0tp_bin_expand``
     - none
     - Full 32-bit bin from its low 16 bits and the current internal bin.

Bins in the top
---------------

Every internal bin that the top holds (queued references, watermarks, burst
events, queued searches, the time limit) keeps only its low 16 bits. Every
live bin lies within 2^14 bins (256 frames) of the current internal bin,
which is ``burst_now_frame`` with the low six bits of the external time, so
the sign of a 16-bit difference orders two bins exactly. Where a port or a
timestamp needs the whole bin (``srch_bin``, ``srch_watermark`` and the
trigger word), ``l0tp_bin_expand`` rebuilds it from the current internal
bin. The two top bits of the low parts decide whether the upper 16 bits of
the current bin are taken as they are, plus one or minus one, which is exact
while the bin lies within a quarter of the 16-bit range of the current bin.
The partitions' ports keep their 32 bits. The frontier compares frames by
ten bits of their difference in the same way, since live frames lie within
256 of each other, and selects the minimum and the maximum of the four
partitions in one cycle.

Search pipeline
---------------

A reference travels from the partition's output register to the trigger output
as the table shows. Cycle 0 is the cycle in which ``ref_valid`` is seen at the
partition port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Logic before it
   * - 1
     - Reference queue entry, watermark register and merge register
     - Every pairwise bin, fine time, watermark and time-limit compare, on the
       queue head or else the arriving reference
   * - 2 to 5
     - Broadcast register (``srch_*`` ports)
     - Winner, readiness, slot and stop, field select, pop
   * - R
     - Partial match register, one for each partition
     - 16 masks over the partition's three links, straight from its ``res_*`` ports
   * - R+1
     - Mask match register, the bin's internal frame and the base of its mapping
     - AND of the four partial matches
   * - R+2
     - Trigger word register (FIFO input)
     - Downscale, word kind, choke, external timestamp
   * - R+3
     - FIFO output stage (``trig_valid``)
     - Bypass when the FIFO is empty

The broadcast register loads only in a cycle after which ``srch_phase`` is 3.
``res_valid`` arrives at ``RES_LATENCY`` after ``srch_valid``, and R is that
cycle plus one. The partitions drive ``res_id`` and ``res_hits`` from their
result registers, so the top tests them at its ports and registers 64 partial
matches in place of the 264 result bits. The partial match register of a
partition sits above it, next to that partition's mask registers.

The scan reads in phase 3 of the port schedule, and in phase 1 when the
window and the writes leave it free. ``srch_valid`` is high only in phase 3
at the port, so the wait for the slot is not random but set by the pipeline
in front of it and by the phase of the scan read. With the partition's share
of the budget it is two cycles after a phase-3 read and none after a phase-1
read. The block's latency budget splits as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Owner
     - Cycles
   * - Scan read to capture, bin decode
     - partition
     - 2
   * - Partition merge and output register
     - partition
     - 2
   * - Merge register
     - top
     - 1
   * - Wait for the search slot
     - top
     - 0 or 2
   * - Broadcast register, partition input register
     - top and partition
     - 2
   * - Two window reads and capture
     - partition
     - 3
   * - OR and sum, partition result register
     - partition
     - 2
   * - Partial and whole masks, downscale
     - top
     - 3
   * - Trigger word to the output stage
     - top
     - 1
   * - Total
     -
     - 16 or 18

The partition as built gives ``ref_valid`` six cycles after the scan read,
so the wait is none after a phase-3 read and two cycles after a phase-1
read, and the latency is 18 or 20 cycles, within the 22-cycle limit. In the
block testbench's latency run we counted 18 cycles from the scan read of
each measured reference's row, which fell in phase 3, to ``trig_valid``: 6
from the scan read to ``ref_valid``, 2 from ``ref_valid`` to ``srch_valid``,
``RES_LATENCY`` of 6 and 4 from ``res_valid`` to ``trig_valid``.

The merge register holds only single compares, and the winner is formed after
it, so no cycle carries more than one 32-bit compare and a few gates. The
compares look at the head that each queue holds in the next cycle, which is
its present head or else the reference at the port, together with the
watermark at the port. A reference can therefore win in the cycle after it
arrives, and the phase-2 slot that its scan phase lines it up with is not
missed. The compares ignore a pop, so the merge register is one cycle stale
after one. Emissions are four cycles apart, so no decision is taken on stale
terms. A valid head changes only when it is popped, so the winner's bin, fine
time and link are read from the queue itself. The same cycle writes the
search, or the burst event, into the search queue. Each queue returns its
credit in the cycle after a pop, and the partition's next reference meets the
next slot, so one partition alone keeps a search every four cycles.

Merge rule
----------

Each partition queue holds two references and the partition's watermark. The
event store gives burst events and remaps as pseudo-references. A candidate is emitted
when these conditions hold:

* no valid head and no pending burst event or remap precedes it (bins
  compared by the sign of their difference modulo 2^32), and without a
  pending one its bin lies below the event store's scan bin;
* every partition with an empty queue has a watermark above its bin;
* its bin lies below the time limit, four bins behind the current internal
  time, so that a burst event still in the crossing is never overtaken;
* the FIFO holds fewer than 352 words, the search queue has room, and no
  status sequence is pending.

Heads of equal bin are popped together as one search, with the earliest fine
time and then the lowest link. A burst start is ordered ahead of references of
its own bin and a burst end after them, so the bin of each event belongs to the
burst. A remap goes ahead of the references of its bin like a burst start. A
burst event or remap takes a search slot with ``srch_valid`` low and enters
the search queue in order. It leaves that queue as soon as every earlier
search has its result, so its word follows every earlier physics word.

The time limit matters only for a reference whose frame completes before
the experiment time has passed it, which takes a packet sent ahead of its
frame. Packets that arrive after their frame has ended give references well
below the limit, as in the latency run, where a reference at bin 0 waits
for a packet 100 cycles into the next frame and lies about 100 bins below
the time. A burst event enters the merge only once it has crossed, so its
pseudo-reference alone cannot hold back a reference of a later bin that
arrives first, and the limit stays.

Event store
-----------

Burst events and remaps wait in the event store until the merge takes them.
The store is indexed by the internal bin over 1,024 bins (16 frames). Events
come at least 8 bins apart, so each aligned group of 8 bins holds one event at
most, and the store has one word for each of the 128 groups: a valid bit, the
end flag and the bin within the group. A remap lies on the first bin of its
new base frame, so it takes a flag for each of the 16 frames. A burst event
and a remap of the same frame, which can follow an experiment reset, keep
apart in this way.

Each word is five ``sg13g2_dlhrq_1`` latches in an ``l0tp_latch``
(``u_word_latch``) behind its own clock gate, written from one 5-bit
register ``latch_data`` as in the configuration store. A cycle writes one word
at most: the burst event of the event register, or the clear of the word that
the head takes, which waits a cycle while an event is written. The remap flags
are flops.
In ``shift`` every clock gate is open, so every store latch follows
``latch_data`` and the stored events are lost. After test the store needs a
core reset, as the configuration store does.

The scan bin is the lowest bin that the store has not yet searched. While the
store is empty it follows the time limit. Otherwise it steps one group a cycle
through groups that lie wholly below the time limit, and stops at a remap
flag or a valid word, which it moves into the head register. An event still
on its way from the crossing has a bin at or above the time limit, and the
scan holds while one is in the event register, so no event lands behind it.
The head goes to the merge. Without one the merge sees the scan bin, below
which every reference must lie. While the store is empty this is the time
limit one cycle late, which the time limit itself already covers.

After a core reset the time limit becomes valid only once the experiment time
has crossed, and an event sampled just after the reset can reach the event
register before that. While the store is empty, the scan bin therefore loads
the first valid time limit even while an event is held, in the cycle after the
time limit itself, and until then the event stays in the event register.
Events come at least 8 bins apart, so no second event arrives in that wait. A
remap from a timestamp reset just after the core reset can be written before
the time limit is valid. It lies in frame 2, and the scan steps up to it from
bin 0 as at any other remap. An experiment reset or a timestamp reset alone
leaves the scan bin valid.

An event or remap is written only if its bin lies less than 1,024 bins above
the scan bin, and is otherwise lost without a count. The scan bin waits only
at an event or remap that the search has not yet passed, and otherwise
catches up with the time limit at a group a cycle. Every burst event is
therefore kept while the oldest bin not yet searched lies less than 14 frames
behind the experiment time. A remap's base is 2 above the later of the newest
frame opened and the current frame, and the span keeps the newest frame
within 13 frames of the search frame, so a remap fits as well. The Interface
specification states the bound.

``srch_watermark`` is the minimum over the partitions of the queue head, or of
the watermark for an empty queue, registered over two cycles. It lags the
broadcast by a cycle, so a search is always at the port before the watermark
passes it.

Results
-------

All four partitions return their results at the same fixed latency, so the
search queue follows ``res_valid`` of ``u_part0`` and an assertion checks that
the four agree. The mask stage takes the head one cycle after its result,
together with the registered partial matches, and takes a burst event or a
remap as soon as it is the head. The head stays for one more cycle, in which the
trigger word register reads its fields, and then leaves. The queue is in
order and independent of the latency value, and with four entries it
throttles searches only for a ``RES_LATENCY`` above 10.

Mask ``m`` matches when ``MASK_ENABLE`` bit ``m`` is set and every link passes
its required, veto and minimum-hit tests. The downscale counter of a mask
counts down from ``DOWNSCALE - 1`` after each firing and fires at zero, which
gives firings on matches 0, D, 2D. The burst-start entry restarts every
counter as it passes the mask stage, so the restart applies exactly to the
searches that follow it. Counters advance on every match, also while
``trig_choke`` suppresses the word.

Experiment time and crossings
-----------------------------

The experiment domain counts ``exp_clk`` cycles in a 32-bit counter that only
``exp_rst_n`` clears, with a Gray copy taken from a register. A timestamp reset
captures the counter as the offset. The experiment time of a cycle is the
counter less the offset, so the cycle of a timestamp reset has time 0. Both
burst events write the low 16 bits of their time into one event time
register, which holds until the next event because events are at least eight
cycles apart. Each event flips its own toggle in the same cycle as its offset
or event time is written. The core rebuilds the event's 32-bit timestamp
from its internal bin, like any other bin.

.. list-table::
   :header-rows: 1

   * - Signal
     - Scheme
     - Core cycles
   * - ``exp_rst_n``
     - Reset synchronizer in the core, asynchronous assertion
     - 0 to assert, 2 to release
   * - Event toggles
     - ``l0tp_sync``, edge against a seen register
     - 2, detect in the third
   * - Offset and event time
     - Captured on the detected toggle, stable for at least 8 ``exp_clk`` cycles
     - 3
   * - Gray time
     - ``l0tp_sync``, Gray to binary register, offset subtraction register
     - 4 to the external time

The experiment reset reaches the core asynchronously and blocks event
detection before any toggle or Gray bit that it clears can pass a
synchronizer. For three cycles after the core reset every seen register loads
its synchronized toggle and nothing is detected, which covers the two stages
that the core reset clears. A core reset alone therefore raises no event.

The offset outlives a core reset in the experiment domain, while the core's
copy is cleared. The core reads the offset in the last of the three settle
cycles and on every change of the synchronized timestamp toggle, detected or
not. A read in the cycle of an offset write can take a mixed value, but that
write also flips the toggle, which reaches the core later and reads the
offset again before the time is used. The time after a core reset is
therefore counted from the last timestamp reset, also when that reset came
a few cycles before the core reset and its event was lost.

The time is valid when the core reset has settled, the experiment reset is
not seen and no remap is waiting (see Frame numbering). While it is invalid,
``burst_now_frame`` keeps its last valid value. The offset is cleared while
the experiment reset is seen. When the time becomes valid again after an
experiment reset that interrupted a valid time, the core remaps as for a
timestamp reset. After a core reset, with or without an experiment reset, the
base is 0 and no remap is made.

Frame numbering
---------------

A remap sets ``base`` to 2 above the larger of the newest frame of the
partitions (``front_newest``) and the current internal frame, and keeps the
two previous bases. Every frame that a link opened under the old mapping
must lie below the new base, on every link, or the new frame 0 of that link
counts as ``frame_searched`` and old bins share internal frames with new
ones. Two paths make this a race. A word 1 that opens a frame is decided in
stage 2 of the link's tracking table, and the frame reaches the frame
numbering five cycles later:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Stage 2 decision of the word 1 (``header_accept``)
   * - 1
     - ``next_frame`` of the link
   * - 2
     - ``newest`` of the link
   * - 3
     - ``front_newest``, the partition's output register
   * - 4
     - ``newest_max``, the frontier's register
   * - 5
     - ``newest_frame``, the later of ``newest_max`` and ``burst_now_frame``

The remap pulse, in turn, reaches the links three cycles after the remap
cycle R (``remap_q``, ``burst_ts_reset``, the partition's input register). A
base taken in cycle R therefore missed every frame opened from R - 4 on, and
the words already in a link's pipeline at its pulse opened frames up to
R + 5. In those ten cycles one link can take three words 1, and a header
that skips frames can open any frame up to the span limit ``S + 13``, so no
fixed margin on the base covers them. The remap therefore takes two steps:

* In cycle R the frame numbering starts a wait of eight cycles. It drives
  ``burst_base`` with ``base_next``, two above ``newest_frame``, from
  R + 2 with the pulse, holds ``burst_now_frame`` and drives
  ``burst_time_valid`` low, so no link times out or starts in the wait.
* From its pulse (R + 3) a link keeps the old mapping (``map_base``) and a
  word 1 decided in stage 2 from R + 4 opens its frame only if the frame
  lies below ``burst_base`` as stage 1 saw it. A higher frame is dropped
  and counted as ``frame_span``. This holds until the old words have left
  the pipeline, two cycles after the cut.
* In cycle R + 8 ``base`` takes ``base_next``, which covers every frame
  decided up to R + 3. ``burst_base`` holds the new base from R + 9, and
  ``burst_now_frame`` the new time from R + 10.
* Eight cycles after its pulse (R + 11), when the base and the time have
  arrived, the link cuts over. It closes every packet, maps ``sop`` words
  with the new base and raises ``next`` to it. Its ``newest`` follows
  ``next``, so a link without packets stays within the 256 frames that the
  frontier's compares assume, also across many remaps.

A frame decided up to R + 3 lies at or below ``newest_frame`` at R + 8, two
below the new base. A frame decided from R + 4 to R + 13 lies below a
``base_next`` of the wait, and none of these is larger than the new base,
because ``newest_frame`` does not fall while the time holds. Every
old frame is therefore below the new base, for any number of interleaved
packets and any skip, and ``next`` of every link equals the base after the
cut, so the new frame 0 is never counted as ``frame_searched``. It lies
within the span when the base is at most ``S + 13``, as the rule gives. After
the cut the frontier reaches the base, and the search frame then passes the
old frames as their references are searched. A remap in the wait starts
the wait again at the top and at every link, so the two give one base. Burst events that the core sees in the wait or in the remap cycle
carry a time of the new mapping, so they wait for the new base before the
event store forms their bins.

The cycle of the timestamp reset at the link ports ends 16 to 18 cycles
after the ``exp_clk`` edge that samples ``exp_ts_reset``, eight cycles later
than with a single step. Each link adds 26 flops for ``map_base``, four for
the wait and one for the compare with ``burst_base``, which runs in stage 1
beside the compare with ``next``. The frame numbering adds seven. An
assertion in every link checks, three cycles after the cut, that ``next``
does not exceed the new base, which holds only if no old frame reaches it.
On the single-step design it fired at the two remaps of run ``bursts`` with
frames opened around the reset, on block links 1 and 10. We also ran a
scratch stress of 300 remaps with up to three interleaved packets on each of
three links, words 1 sent from 30 cycles before to 10 cycles after the
remap and frames skipped up to the span limit. The assertion fired 591 times
there on the single-step design and never on this one, and no packet of a
new frame 0 counted ``frame_searched``. In that stress, which has no
reference links, the span limit of a link reached the new base at most 32
cycles after the remap.

Each new base lies above every live frame, so a bin belongs for good to the
newest mapping whose base lies at or below its frame. In the cycle after the
commit the frame numbering gives the new base to the event store, which keeps
the remap at the first bin of the base frame. The remap passes the merge ahead
of every reference of that bin and behind every earlier one, and the search
queue passes entries to the mask stage in bin order. The mask stage loads the
remap's frame as the base, and every later entry takes that base with the
bin's full internal frame. The word register subtracts the one register from
the other. Burst events carry internal bins through the merge and are
converted alike. Any number of remaps between a bin and its search leave its
timestamp right, within the bound of the event store.

``ts_reset_in_burst`` counts timestamp resets detected after a burst start and
before the next burst end, and saturates at 65,535.

Output FIFO
-----------

The trigger word register writes the FIFO SRAM unless the SRAM holds no word
and has none on its way out, in which case the word goes straight into the
output stage if that has room. The output stage is ``trig_data`` with
``trig_valid`` and one entry behind it. ``trig_ready`` drives only the enables
of these flops and the register that counts taken words.

Every SRAM read data bit goes into a capture flop with no logic in front of
it. There are two capture registers, taken in turn, and each has its own
clock gate in place of an enable, so a captured word can wait there until the
output stage has room. The SRAM is read only while the output stage, the
capture registers and the read on its way hold at most three words, so every
read finds a free capture register even if ``trig_ready`` stays low. These
four places keep one read a cycle going, and a read waits only for a cycle
without a write. The bypass keeps the latency without contention at one
cycle. The level given to the merge and the status sequence counts the words
in the SRAM, the read on its way, the capture registers and the output
stage, from registered state.

Output FIFO level
-----------------

The merge stops while the FIFO level is 352 or more. A search is in flight for
``RES_LATENCY`` + 4 cycles after its broadcast before the FIFO counts its word,
and the stop takes 2 more cycles through the FIFO's counters and the merge's
own register. With one search every four cycles, at most 3 searches are in
flight when the stop takes effect. The worst case then adds 3 physics words,
one burst word, the burst-end word and 125 status words to 351, which gives
481 of the 512 words. The status sequence also issues a select only while the
level is below 504, so its words never find the FIFO full.

Status sequence
---------------

The burst-end word, as it enters the trigger word register, starts the
status sequence. Every counter is read and cleared as its status word is
built. ``stat_sel`` goes to all four partitions, but a partition clears the
counter that it is sent ``stat_snap`` for. A link counter's select therefore
carries ``stat_snap`` only to the partition of that link, and selects 30
and 31 carry it to all four, whose values are added. The top counters 0, 2
and 4 use no select and send no ``stat_snap``, so the selects of 30 and 31
are the only ones that clear ``refs_dropped`` and ``cfg_dropped``.
``ts_reset_in_burst`` is cleared in the cycle of its word, where an event of
that cycle counts toward the new period.
From the burst-end emission until the last status word the merge emits
nothing, so no physics word is built in that time and the status words
follow the burst-end word directly. ``choked`` and ``triggers`` therefore
restart after the last status word, which an assertion checks. The sequence
waits four cycles, then issues one select a cycle while the FIFO SRAM is
empty, and one every two cycles while it holds words. A read of the SRAM
waits for a cycle without a write, so a status word a cycle would stop the
words already queued for the whole set. With a free cycle after each
select, a read follows a write by one cycle, as the Interface
specification's conflict table states.

.. list-table::
   :header-rows: 1

   * - Words
     - ``stat_sel``
     - Partition field
     - Link field
     - Index field
   * - Link ``l`` (0 to 11), counter ``c`` (0 to 9)
     - ``10 * (l % 3) + c`` to all partitions
     - ``l / 3``
     - ``l``
     - ``c``
   * - Top counters 0, 2 and 4
     - not used
     - 15
     - 0
     - counter index
   * - Top counter 1 (``refs_dropped``)
     - 30
     - 15
     - 0
     - 1
   * - Top counter 3 (``cfg_dropped``)
     - 31
     - 15
     - 0
     - 3

The partitions answer three cycles after the select reaches their ports, from
their own output flops. The top registers the selected partition's value and
two pairwise sums straight from the ports in that cycle, and the sum over
the four partitions is formed in the next cycle and saturates at 65,535.
The set is 125 words and takes about 135 cycles when the FIFO SRAM is
empty, and about 260 cycles while it holds words.

Configuration
-------------

Each partition's ``cfg_up`` writes enter a two-entry credit queue. A queued
write keeps a 2-bit address space and an offset of up to 10 bits in place of
the 16-bit address. The spaces are the first three addresses (``CTRL``,
``REF_LINKS``, ``MASK_ENABLE``), ``DOWNSCALE``, the mask registers, and every
other address, which is broadcast as 0xFFFF and decoded by no register. A
round-robin arbiter takes one write a cycle and registers it on ``cfg_dn``,
which goes to the four partitions and to the top's registers. The top decodes
``MASK_ENABLE``, ``DOWNSCALE[m]`` and the mask registers.

The configuration store is a latch array of 7,568 bits: for each mask and
link a 16-bit required-ID pattern, a 16-bit vetoed-ID pattern and a 6-bit
minimum hit count, then sixteen 16-bit downscale values and the 16-bit mask
enable. Each bit is one ``sg13g2_dlhrq_1`` latch (27.2 um2, against 49.0 um2
for the flop with reset that it replaces) in an ``l0tp_latch``, transparent
while its gate is high and cleared by the synchronized core reset. Every
word has its own ``l0tp_clock_gate``, enabled by its address decode and held
open by ``test_mode``, whose gated clock is the gate of the word's latches.
All latches take their data from one 16-bit register, ``latch_data``, which
loads the ``cfg_dn`` data at every rising edge, with no enable, and is
cleared by the core reset.

A write that the ``cfg_dn`` register takes at rising edge T goes as follows:

* The word's clock gate samples its enable while the clock is low, so its
  gated clock is high from T+1 to T+1.5 cycles.
* ``latch_data`` takes the write data at T+1 and holds it until T+2.
* The word's latches are transparent from T+1 and close with that data on
  the falling edge at T+1.5.

Seen from the rising edges, the store behaves as flops would. The mask stage
and the downscale counters read a word written at T from edge T+2 on, so
the search pipeline and its latency are unchanged, and a search in the cycle
of a write to its mask takes either the old or the new word in full. Writes
may follow each other in every cycle, because the next word reaches
``latch_data`` only at T+2, after the latches of the previous word have
closed.

The latch inputs change only at rising edges, half a cycle after the closing
edge, so hold at the closing edge has about half a period of margin in every
mode, and setup to the closing edge has half a cycle from ``latch_data``.
Static timing analysis times the store as latches, with time borrowing in the
transparent phase. The path from ``latch_data`` through a latch to the mask
stage registers has about one cycle, as the flop outputs had.

In ``shift`` every clock gate is open, so every latch is transparent in each
high phase of the clock and follows ``latch_data``, which follows the
broadcast write data. The configuration is lost in scan shift, and after
test the block needs a core reset and a new configuration. Neither the
latches nor ``latch_data`` are on the scan chains.

The latches, their clock gates and ``latch_data`` are all in the instance
``u_cfg_regs``, and no other instance name contains ``u_cfg``. The flow finds
them with the pattern ``*u_cfg*`` (the instance path ``u_cfg_regs/*``), for
example to keep ``latch_data`` out of the scan chains. The scan swap takes
flops only, so it leaves the latches as they are. Every latch wrapper has a
name that ends in ``_latch`` (``u_req_latch``, ``u_veto_latch``,
``u_min_latch``, ``u_downscale_latch``, ``u_enable_latch``), and the sign-off
configuration allows the latches of the final netlist by the pattern
``u_cfg_regs.*_latch.*``. The arbiter is ``u_config_broadcast``.

Resets
------

Top registers and the configuration latches take the synchronized core reset
asynchronously. Each partition and the output FIFO get a registered
synchronous reset of their own, held inactive by ``test_mode``. The experiment domain takes the synchronized
experiment reset.

``trig_valid`` takes the synchronized core reset asynchronously as well as
the FIFO's registered reset (``fifo_reset_q``). The registered reset acts
one edge after the assertion, and a receiver with ``trig_ready`` high would
take a word at that edge. The release stays synchronous, since
``fifo_reset_q`` holds the flop one cycle longer.

Trial synthesis
---------------

We synthesized the top at the slow corner (1.08 V, 125 C) against the
functional constraints, with the four partitions as black boxes and the
partition's slow timing view. The flat netlist has 33,194 cells, of which
10,045 are registers, together with the FIFO SRAM and 595 clock gates. Of
the registers, 7,568 are the configuration registers in ``u_cfg_regs``,
which stay out of the scan chains, and 2,477 are the top's other flops.
Synthesis estimates that the layout meets 8 ns with 0.06 ns to spare, on the
32-bit subtraction of the offset in the experiment crossing. The same script
on the top before the changes of the merge, the timestamp mapping, the offset
read and the status sequence gave 32,478 cells and 0.17 ns on the same path,
whose logic those changes left as it was, so we take the difference for the
variation between runs. The latest paths of the merge and the timestamp are
not among the four that the estimate lists. Its report before repair, which
counts wires by fan-out alone and leaves slow adders unsized, has a worst
slack of -3.73 ns on ``srch_bin``, through the carry of the bin rebuilt from
16 bits, which the changes also left as it was (-3.30 ns before, on the
mapping decision of the mask stage). These are estimates before placement.
The cell count moves by several thousand between runs with small changes, as
synthesis maps the mask logic in different ways. The flops of each unit,
counted by instance name in the netlist, are as follows. The first column is
the design before the top kept bins in 16 bits and tested the results at the
partition ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops now
   * - Configuration registers (``u_cfg_regs``)
     - 7,568
     - 7,568
   * - Reference queues and watermark registers
     - 476
     - 284
   * - Masks and downscale (16 counters of 16 bits)
     - 361
     - 389
   * - Configuration queues and arbiter
     - 303
     - 271
   * - Output FIFO
     - 429
     - 291
   * - Experiment crossing
     - 243
     - 195
   * - Frame numbering
     - 204
     - 234
   * - Merge and broadcast
     - 379
     - 172
   * - Status sequence
     - 206
     - 130
   * - Search queue
     - 499
     - 126
   * - Experiment domain
     - 166
     - 118
   * - Trigger words
     - 146
     - 114
   * - Burst queue
     - 170
     - 90
   * - Frontier
     - 156
     - 52
   * - Reset registers and synchronizers
     - 11
     - 11
   * - Total
     - 11,317
     - 10,045

The masks now hold 64 partial match flops in place of the 264 result flops
of the search queue. The mask registers and the match logic follow from the
register map at full size.

With the configuration store as a latch array, the same script and
partition view give 35,835 cells: the 7,568 latches, 2,500 flops (the 16 of
``latch_data`` among them), 595 clock gates and 2,856 buffers, of which 960
fan ``latch_data`` out to the latches. The standard cells take 577,100 um2,
against 730,800 um2 for the netlist with configuration flops (32,902 cells),
so the store saves 153,700 um2 at synthesis. Synthesis estimates that the
layout meets 8 ns with 0.35 ns to spare, and no latch path is among the 20
worst paths of its report before repair.

The event store adds 640 latches, 128 clock gates and their read and write
logic, and the mask stage and the frame numbering lose their two older bases
and the flags of far bases. With the partitions as black boxes without their
timing view, the top synthesizes to 37,399 cells and 603,163 um2 of standard
cells, against 35,457 cells and 576,540 um2 with the four-entry burst queue,
so the store costs 26,600 um2 (4.6%) at synthesis. The store alone
synthesizes to 41,300 um2, of which the latches and clock gates take
21,400 um2 and the word select and the write decode most of the rest.
Synthesis estimates that the layout meets 8 ns with 0.29 ns to spare.

Testbench runs
--------------

We ran the block testbench of the repository, with the seeds and plusargs
of its run list, on the RTL of commit 363fcaa with the testbench of commit
dc774ee, in the four-state simulator and through the sign-off command's bench
check in Verilator. All eleven runs pass in both, and in the four-state
simulator also with the testbench of commit de61410. The two simulators draw
different random numbers, so some figures differ:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``search_interval_cycles`` 4.000
   * - ``latency``
     - pass
     - ``eop_to_trigger_cycles`` 27 (29 in Verilator), ``trigger_latency_cycles``
       19 (21), ``frame_close_cycles`` 3
   * - ``errors``, ``timeouts``, ``bursts``, ``boundary``, ``config``
     - pass
     -
   * - ``fifo``
     - pass
     - ``fifo_words_released`` 416
   * - ``reset_core``, ``reset_exp``, ``overload``
     - pass
     -

The figures of both simulators are the same as on the RTL before the
two-step remap, where ``bursts`` failed in both.

These figures belong to that bench. Since the bench of b1155df the latency
run also measures links 9 to 11 at every scan phase, and the sign-off
command's bench check on the RTL of 022dd53 gives ``trigger_latency_cycles``
21 and ``eop_to_trigger_cycles`` 29 (the function run of CI on 1826539).

The top's changes mend these earlier failures:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause in the top
   * - ``errors``, ``bursts``, ``boundary``, ``config``, ``timeouts``, ``fifo``, ``workload``
     - Link counters of partitions 1 to 3 read 0
     - ``stat_snap`` went to all four partitions, so reading a link of partition 0
       cleared the counter of the same select in the others
   * - ``workload``
     - ``search_interval_cycles`` 4.029
     - A reference reached the merge one cycle after its phase-2 slot and waited
       for the next, which also lengthened the credit round trip. The figure
       came to 4.004 with this change alone and to 4.000 with the partition's
       later changes.
   * - ``latency``
     - ``eop_to_trigger_cycles`` 35 to 40
     - The same missed slot, four cycles on every reference. The run gave 31 to
       36 with this change alone and passed with the partition's later changes.
   * - ``fifo``
     - ``fifo_words_released`` 342
     - Status words written one a cycle kept every SRAM read out for 125 cycles
   * - ``reset_core``
     - No word after a core reset that follows a timestamp reset
     - The offset was read only on a detected toggle, never after a core reset
   * - ``reset_exp``
     - Timestamp 0xffffff21 for bin 0x1a1
     - Two remaps in a row, and only two mappings kept
   * - ``bursts``
     - ``frame_searched`` 1 on block link 1 (status word 0x3017000000000001), and
       the old-frame assertion fires on block links 1 and 10
     - The base was taken before the frames that these links opened around
       the timestamp reset reached the top, so their ``next`` stayed above it

In ``overload`` the top issues a search in every slot from the end of the
stall to the frame span count, so the search frame there follows from the
references that the partitions supply and drop. The testbench was not run on
synthesized netlists.

Decisions
---------

The specification leaves these points open, and the top settles them so:

* The base after a remap is 2 above the larger of the newest partition frame,
  taken eight cycles after the remap, and the current internal frame, so
  internal frames never step back and old burst events keep bins below the
  new mapping. The links cut over eight cycles after their pulse, the
  shortest wait that covers the five cycles from a link's word 1 to
  ``newest_frame`` and the three cycles of the pulse to the links.
* The burst number counts burst starts since the core reset, the first being
  1. The burst-end word repeats the number of its burst.
* Status words of the top counters carry partition 15 and link 0. Link counter
  words carry the block's link number.
* The sums for ``refs_dropped`` and ``cfg_dropped`` and every top counter
  saturate at 65,535.
* The experiment time of an event is that of its cycle, counted after the
  input register for both the timestamp reset and the burst events.
* A match advances the downscale counter while ``trig_choke`` is high.

Known limits
------------

* A word 1 in the ten cycles before a timestamp reset takes effect at the
  links opens at most one frame above the newest frame that the top has
  seen. A header that skips further is dropped and counted as
  ``frame_span``.
* When old frames reach ``S + 12`` or more, the new base lies beyond the
  span, and packets of the new frame 0 count ``frame_span`` until the search
  has passed enough old frames.
* A bin more than 2^14 bins from the current internal bin is rebuilt with
  wrong upper bits. Before the partitions start, their watermarks are
  arbitrary, and so is ``srch_watermark``.

* A burst end stops the searches for about 135 cycles while its status words
  are queued, and about 260 cycles when the FIFO SRAM holds words.
* ``srch_watermark`` can step back when a partition's watermark lags its last
  reference, which stays safe because it never passes an unbroadcast search.

Open faults
-----------

* Offset crossing. The offset's load enable also holds a core-domain settle
  term beside the synchronized toggle, so a load can happen with no
  synchroniser event, which the qualified scheme does not strictly allow. It
  has not been through the crossings check, since the top has no final
  netlist yet.
