Protocol models
===============

The link protocol and the time-buffer pipeline are model-checked in Murphi
before their RTL is written. Both models sit in ``model/`` and run with
``make -C model``, which checks each model in its committed size and then
runs broken copies listed in ``model/mutants.txt``. Each broken copy must fail
with its own message, so every property is seen to catch its fault. The
verifier is built with ``-O2 -mcx16`` on two threads, and a run that passes
five minutes fails.

Both models keep frames as offsets from the search frame ``S``, so a frame
below 0 is retired and the state space stays finite. Fields that a slot or
queue entry does not use are undefined.

Link messages
-------------

``model/link_protocol.m`` follows one link's words through the tracking table
as the Interface specification gives them, in section Link errors. The link
may send any word on any tag at any time: ``sop`` with any frame from below
the search frame to beyond the span, a header of any type and count, and data
words with valid, out-of-range and backward bins. The model also has the
frame clock with timeouts, the timestamp reset, the experiment reset and the
core reset. Writes land in any order. The frontier that reaches the link rises
by any amount up to the link's own oldest incomplete frame, which covers the
other links and the frontier registers. Frame ``S`` retires whenever the
frontier is past ``S + W``. A word that no slot state expects stops the run.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Full design
   * - Tracking slots
     - 2
     - ``TRACK_SLOTS``, 4 to 14
   * - Span (frames a packet may open above ``S``)
     - 3
     - 14
   * - Timeout ``T``
     - 1 frame
     - 1 to 12 frames
   * - Bins a frame
     - 2, plus one out of range
     - 64
   * - Words after the header
     - 0 to 2
     - 0 to 65,535
   * - ``W``
     - 1
     - 0 or 1

Properties:

* Ownership: a frame belongs to at most one open packet, and every bin in an
  accumulator belongs to the open packet of that slot.
* Order: frames open in increasing order, and the frontier never passes an
  open packet or a queued write.
* Data: no bin of a frame below the frontier is still waiting for its write, a
  bin of a frame is written once, and a frame retires only after all its bins
  are written.
* Deadlock: from every state the search frame can still retire and every
  packet can still be closed (both checked as liveness).

The committed run explores 465,974 states in about 70 seconds.

Pipeline
--------

``model/buffer_pipeline.m`` runs one link's time buffer cycle by cycle. A rule
firing is one ``core_clk`` cycle, whose inputs are a link word, a timeout or
timestamp reset, a search or watermark step in phase 0, whether the other
links hold the frontier back, and whether the merge stalls the scan. The model
holds the tracking slots with their one-bin accumulators, the write queue in
order, the four-phase port, the search register, the time-ordered scan with
its held-back upper bin, the frontier registers, the search watermark,
retirement and the scrub. The port follows the Partition interface: phases 0
and 1 read the window rows, phase 2 writes, phase 3 scans, and a free phase
goes to the writes first, then to the scan, then to the scrub.

A frame has two bins in one row, so every row is the last row of its frame and
every search window crosses a frame boundary. Searches come from any link,
so their bins are free within the limits that the merge gives them: in bin
order, at or above the watermark, below this link's scan position, and with
``b + W`` below the first bin of the frontier frame.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Full design
   * - Tracking slots
     - 2
     - ``TRACK_SLOTS``
   * - Span
     - 3
     - 14
   * - Buffer frames
     - 5 (span + 2)
     - 16
   * - Bins a frame
     - 2 (one row)
     - 64 (32 rows)
   * - Write queue
     - 3 (slots + 1)
     - ``TRACK_SLOTS`` + 1, see below
   * - ``W``
     - 1
     - 0 or 1

Properties:

* No window or scan read sees a row before its frame's last write or after
  the frame's retirement.
* No write is lost: the queue never overflows, no write lands in a retired
  frame, and the scrub never clears a row that holds a write of a live frame.
* The frontier never passes an open packet or a queued write.
* Queued writes hold the frontier on one frame for at most ``HOLD_MAX``
  cycles after the tracking table has passed it.
* Deadlock: from every state the write queue can drain and the search frame
  can retire (liveness).

The committed run explores 52,032 states in about 20 seconds.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Result
   * - Frontier taken as the oldest open slot or ``next``, without the queued writes
     - both
     - Fails. The frontier passes a frame whose last bin is still queued, and
       the scan reads that row before the write. The frontier must count the
       oldest queued write, as the Partition interface says.
   * - Write queue of one entry a slot
     - pipeline
     - Fails with an overflow. The queue needs ``TRACK_SLOTS`` + 1 entries.
       We also ran three slots with a span of four: three entries overflow
       after 550,000 states, and four entries showed no safety fault in
       1.1 million states (that run was stopped in its liveness phase).
   * - Window reads the upper row first and retirement does not wait for reads in flight
     - pipeline
     - Fails. The phase-1 read finds its frame retired. Either rule alone
       passes (we ran both), and the design keeps both.
   * - ``sop`` on an open tag that reuses the slot without closing the packet
     - link
     - Fails. The accumulated bin of the old packet is lost.
   * - Frame close within four cycles of the last word
     - pipeline
     - Fails. With a search every four cycles and the scan busy, the port
       writes once in four cycles, and queued writes hold the frontier up to
       9 cycles after the tracking table has passed the frame (8 fails at
       two slots). The four-cycle limit holds for the tracking table's
       result only. At full size the wait is bounded by the queue, about
       four cycles an entry.
   * - Scrub of the row of ``S - 2`` against the ``S`` of the previous cycle
     - pipeline
     - Passes. A frame that becomes openable needs a ``sop``, a header and a
       primitive before its first write, so a scrub that is one cycle late
       never meets live data.
   * - ``frame_searched`` and ``frame_span`` on one ``sop``
     - link
     - Reached. A timestamp reset sets ``next`` to the new base, which may lie
       above ``S + 13``, so a frame can be both below ``next`` and beyond the
       span. The order 0, 1, 8, 7, 6 decides the counter.

With the decisions below, neither model finds a fault in the plan.

Decisions
---------

We had to settle these points to write the models. Each is a rule for the RTL
and the testbench.

* The frame of word 0 is checked and claimed at ``sop``, so ``next`` moves at
  ``sop``. Words of several packets interleave, and the next packet's
  ``sop`` must be checked against this one. Counters 6, 7 and 8 are decided at
  ``sop`` and counted at the header, only for a primitive packet.
* A configuration packet counts no frame error. A frame that it claimed
  closes empty, so its word 0 should name a frame below ``next`` (all ones
  does), or it uses up a frame that a detector may still send.
* A word with both ``sop`` and ``eop`` counts as ``count_mismatch``. Its frame
  is claimed and closes empty.
* A dropped packet's tag counts as open, so a ``sop`` on it counts as
  ``sop_open``.
* A timestamp reset, and the end of an experiment reset, close every slot,
  dropped and configuration packets included. The rest of such a packet
  counts as ``closed_tag``.
* A timeout or remap in the cycle of a link word is applied first, and the
  word is then handled against the new state.
* The timeout runs from ``sop``, so a claimed frame that never gets its header
  closes as late.
* A header with count 0 and no ``eop`` closes the packet as
  ``count_mismatch``, and a later ``eop`` word on that tag counts as
  ``closed_tag``.
* A slot closes in the same cycle as its accumulator and final bin enter the
  write queue, so no cycle has a bin in neither. Pushes of a cycle enter
  behind the entry that the port writes in that cycle.
* The window reads its lower row in phase 0 and its upper row in phase 1, and
  a frame retires only at the end of a cycle with no search whose reads are
  unfinished.
* The scrub clears rows of frame index ``S - 1`` and ``S - 2`` only, and may
  compare with an ``S`` registered one cycle earlier.

Against the link unit
---------------------

The Link unit document settles some of these points another way. We list
the differences here for the RTL and the bench to close.

* The link unit checks and opens a frame at its header, so ``next`` moves at
  the header. Two packets whose ``sop`` words come in frame order but whose
  headers come in the other order then lose the older one as
  ``frame_searched``. The model opens at ``sop`` and keeps both. The
  Interface specification has to say which order a link must keep.
* The link unit keeps a packet's last bin in its slot after the close and
  flushes it into a four-entry queue later. The writes owed by a link are
  then the queue plus the holding slots, at most ``TRACK_SLOTS`` + 4, which
  covers the ``TRACK_SLOTS`` + 1 that the model needs. The model has no such
  flush.
* In the cycle of a timestamp reset the link unit lets a non-``sop`` word
  finish its old packet before the close. The model closes first and counts
  the word as ``closed_tag``. Both keep every bin of a packet that ended
  before the reset.
* The link unit's frontier also waits for the flush and the write of a held
  bin, so its ``oldest`` follows a packet's last word after more than four
  cycles whenever the packet had a primitive. That agrees with the frame
  close finding above.
* The link unit's scrub clears only the index of ``S - 1`` and stops when
  ``next - S`` reaches 16 through timeouts. The pipeline model keeps
  ``next`` within the span, so it does not reach that case.

What the models leave out
-------------------------

* The link model is untimed. It has no buffer rows, no port order and no
  configuration relay, and counter values are not kept.
* The pipeline model takes only legal packets. A primitive either merges into
  the accumulator or starts a new bin, so bin values, row contents and
  generations are not kept, and reads are checked against each frame's
  pending writes instead.
* Timeouts may fire in any cycle, which covers more than the frame clock
  allows. A timeout closes the oldest open packet.
* The scan's references, the merge and the top are replaced by free searches
  within their limits. The frontier path is one register and any hold.
* Neither model has ``W`` = 0, the clear of all 512 rows after a core reset, or
  the generation alias that the scrub prevents over 128 frames. The bench
  resets run covers the clear.
* In the link model the experiment time stays within four frames of ``S``,
  and the search stays at most one frame ahead of the experiment time.
* The pipeline model has two slots. The three-slot run with a span of four
  took over five minutes before its liveness phase, too slow for
  ``make -C model``, and its liveness was not finished.

Bench tests from the counterexamples
------------------------------------

Each failing case above becomes a test. The stimulus is given at full size.
``F`` is a frame well inside a burst, bin ``b`` of ``F`` is internal bin
``64F + b``, and ``W`` = 1 unless stated.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Stimulus
     - Expected
   * - Packets ending together
     - workload
     - Keep a search every four cycles from a reference link with a hit in
       every bin. On link 0 open ``TRACK_SLOTS`` packets, frames ``F`` to
       ``F + TRACK_SLOTS - 1`` on tags 0 up, each with a header and one
       primitive in bin 10. Then send each packet, one word every four
       cycles, a primitive in bin 20 with ``eop``.
     - Every bin 10 and bin 20 hit shows in the hit sums of the searches at
       those bins. No counter changes.
   * - Last bin of a frame still queued
     - boundary
     - Link 1 is a reference link with hits in bins 62 and 63 of ``F``. Link
       0 sends frame ``F`` with primitives in bins 60 and 63, ``eop`` on the
       last, in the same cycle as another packet's write is queued. Link 0
       opens ``F + 1`` at once.
     - The searches at bins 62 and 63 of ``F`` and 0 of ``F + 1`` count link
       0's hit in bin 63.
   * - Window across a retiring frame
     - boundary
     - Hits in bin 63 of ``F`` and bin 0 of ``F + 1`` on every link, and a
       reference in bin 0 of ``F + 1`` followed at once by one in bin 1.
     - The search at bin 0 of ``F + 1`` counts the bin-63 hits. Frame ``F``
       retires only after it.
   * - ``sop`` on an open tag
     - errors
     - On tag 3 send a ``sop``, a header with count 4, primitives in bins 5 and
       9, then a ``sop`` for the next frame.
     - ``sop_open`` is 1, and the hits in bins 5 and 9 of the first frame are
       found.
   * - Frame close under load
     - latency
     - A search every four cycles and the scan busy. A packet ends with a
       primitive in a new bin and ``eop`` while one write of another packet
       is queued.
     - The tracking table's result passes the frame within four cycles of the
       ``eop``. The partition's ``front_oldest`` follows about nine cycles
       later.
   * - Frame error order after a remap
     - errors
     - Open frames up to ``S + 13`` on one link, send a timestamp reset, then
       a ``sop`` for old external frame 20.
     - Only ``frame_span`` counts.
   * - ``sop`` with ``eop``
     - errors
     - A single word with ``sop`` and ``eop`` for frame ``next``, then a
       normal packet for the same frame.
     - ``count_mismatch`` is 1 and the second packet counts as
       ``frame_searched``.
   * - Headers out of frame order
     - errors
     - On one link, ``sop`` of frame ``F`` on tag 0, ``sop`` of ``F + 1`` on
       tag 1, then the header of tag 1 before the header of tag 0, each packet
       with one primitive.
     - Settles the open point above. With opening at ``sop``, both packets
       are kept and no counter changes.
   * - Configuration word 0
     - config_burst
     - After a timestamp reset, a configuration packet whose word 0 is 0,
       then the detector packet of external frame 0.
     - The configuration writes take effect. The detector packet counts as
       ``frame_searched``. With word 0 all ones, nothing is counted.
