Protocol models
===============

The link protocol and the time-buffer pipeline are model-checked in Murphi
before their RTL is written. Both models sit in ``model/`` and run with
``make -C model``, which checks each model in its committed size and then
runs broken copies listed in ``model/mutants.txt``. Each broken copy must fail
with its own message, so the property that it breaks is seen to catch the
fault. The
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
frame clock with timeouts, the timestamp reset and the experiment reset, but
no core reset (see What the models leave out). Writes land in any order. A
word that no slot state expects stops the run.

The link's oldest incomplete frame is its oldest open packet, else ``next``.
Queued writes do not count. A packet's held bin is pushed to the queue when
the packet closes, so a bin is either held by an open packet or queued. The
frontier that reaches the link rises by any amount up to the link's oldest
incomplete frame, which covers the other links and the frontier registers.

The scan keeps a bin pointer from the first bin of ``S``. It reads the row of
its bin while the bin lies below the scan limit (``64 * front - W`` at full
size, with two bins a frame in the model) and no write of that row is queued
(the scan guard). The RTL sets the scan limit and retirement as for ``W`` = 1
whatever ``W`` is, which is the committed run's case. A row whose upper bin is
not yet below the limit is read again for that bin. Frame ``S`` retires once
the scan has passed bin ``W`` of ``S + 1``, since the search must pass those
bins first, and the model stops the scan there until ``S`` retires. A frame
has two bins in one row, so the guard on the row is a guard on the whole
frame.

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
     - 1 (0 in one run)
     - 0 or 1

Properties:

* Ownership: a frame belongs to at most one open packet, and every bin in an
  accumulator belongs to the open packet of that slot.
* Order: frames open in increasing order, and the frontier never passes an
  open packet or a held bin.
* Data: the scan never reads a frame, and no frame retires, while a bin of
  that frame is still held or queued. A bin of a frame is written once.
* Deadlock: from every state the search frame can still retire and every
  packet can still be closed (both checked as liveness).

The committed run, with ``W`` = 1, explores 1,747,052 states in 147 seconds
on two threads. The scan pointer takes the count up from 465,974 states
under the first plan. We also ran the model once by hand with ``W`` = 0,
which passed in 1,616,412 states and 152 seconds, and failed without the scan
guard. ``make -C model`` does not run that copy.

Pipeline
--------

``model/buffer_pipeline.m`` runs one link's time buffer cycle by cycle. A rule
firing is one ``core_clk`` cycle, whose inputs are a link word, a timeout or
timestamp reset, a search or watermark step in phase 0, whether the other
links hold the frontier back, and whether the merge stalls the scan. The model
holds the tracking slots with their one-bin accumulators, the write queue in
order, the four-phase port, the search register, the time-ordered
scan with its held-back upper bin and its guard, the frontier registers, the
search watermark, retirement and the scrub.

The port follows the Link unit document, section Port schedule. Phases 0 and
1 read the window rows, phase 2 writes and phase 3 scans. A free phase 0 or 2
goes to a write and then the scrub, a free phase 1 to a write, then a scan
read, then the scrub, and a free phase 3 to a write and then the scrub. The
scan's reference queue and its reads in flight are folded into the stall
input.

Every primitive pushes its bin as merged so far, so a packet closed by its
last word, a timeout or a timestamp reset owes no write. The link's oldest
frame counts open slots and ``next``, but not queued writes. Two rules keep
reads behind writes instead:

* The scan issues no read while a queued write is for the row it would read.
* A search may read a frame only ``READ_DELAY`` cycles or more after the
  frontier register passed that frame. This stands for the latency from the
  frontier through the scan, the merge and the top, which the model does not
  have.

A frame has two bins in one row, so every row is the last row of its frame and
every search window crosses a frame boundary. Searches come from any link,
so their bins are free within the limits that the merge gives them: in bin
order, at or above the watermark, below this link's scan position, with
``b + W`` below the first bin of the frontier frame, and with the read delay
met. ``make -C model`` runs the model with ``W`` = 1 and again with
``W`` = 0.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Full design
   * - Tracking slots
     - 2
     - ``TRACK_SLOTS``, 4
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
     - 2
     - 2
   * - Bound on a queued write's wait (``LAND_MAX``)
     - 8 cycles
     - 9 cycles
   * - Window read after a frontier step (``READ_DELAY``)
     - 10 cycles
     - 12 cycles
   * - ``W``
     - 1 and 0
     - 0 or 1

A write that is pushed finds at most one entry ahead of it, and phase 2
writes the head in every four cycles. That gives two turns of the schedule,
8 cycles from the push to the cycle that writes, and 9 to the SRAM in the
RTL. The model keeps its read delay two cycles above its write bound, with
10 cycles, where the RTL's 12 cycles lie three above. In both, a push comes at
least one cycle before the frontier step that passes its frame.

The model keeps the read delay as the number of phase-0 cycles in which the
frame is still too young to search, set by the phase of the cycle of the step.
Searches start only in phase 0, so this is exact, and it keeps the state count
at a fifth of what a cycle counter gives.

Properties:

* No window or scan read sees a row before its frame's last write or after
  the frame's retirement.
* No write is lost: the queue never overflows, no write lands in a retired
  frame, and the scrub never clears a row that holds a write of a live frame.
* The frontier never passes an open packet.
* Deadlock: from every state the write queue can drain and the search frame
  can retire (liveness).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (two threads)
   * - ``W`` = 1
     - 69,378
     - 26 seconds
   * - ``W`` = 0
     - 98,208
     - 35 seconds

With the link model and the broken copies, ``make -C model`` takes about
four and a half minutes.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Result
   * - Frontier taken as the oldest open slot or ``next``, without the queued writes and without other rules
     - link
     - Failed under the first plan, with a bin below the frontier still
       waiting for its write. In the first plan's pipeline model the scan
       then read that row before the write, so that plan made the frontier
       count the queued writes. The RTL now keeps the scan guard and the
       read delay instead, and both models pass with the guard.
   * - Frame ``S`` retires once the frontier passes ``S + W``, without
       waiting for the scan
     - link
     - Fails, the first plan's case above in the current model. A packet of
       ``S`` with one primitive closes, the frontier passes ``S + 1`` and
       ``S`` retires with its write still queued. Retirement must follow the
       scan.
   * - Scan without its guard
     - link
     - Fails with ``W`` = 1 and with ``W`` = 0. A packet of ``S`` with one
       primitive closes, the frontier passes ``S`` and the scan reads the row
       with its write still queued. The bench tests Frame close under load
       and Queued write under the scan cover it in the timed design.
   * - Frontier that skips an open packet once it holds a bin
     - link
     - Fails. The frontier passes the packet's frame after its first
       primitive. Every open packet must count.
   * - ``sop`` that claims a frame below ``next``, and ``sop`` that leaves
       ``next`` on its own frame
     - link
     - Both fail, the first as two packets of one frame, the second as a
       frame that is not below ``next``.
   * - Writes that never land
     - link
     - Fails, since the scan then waits for ever and the search frame cannot
       retire. With a rule for the core reset, which only leads back to the
       start state, this copy passed, because every state could reach a
       retirement through the reset. The first plan's link model had that
       rule, so its liveness results showed nothing. The current model has
       no such rule.
   * - Port that writes only while two writes are queued
     - pipeline
     - Fails. A last write stays queued, and a read of its frame follows.
       The liveness property that the writes drain is therefore never the
       first to fail, and no broken copy fails it alone.
   * - Scan without its guard, and a read delay of 0 to 4 cycles
     - pipeline
     - Both pass, with ``W`` = 1 and with ``W`` = 0. A push finds at most one
       entry, and the next phase 2 or a free phase writes it before the scan
       or a window can read behind the frontier step that passes its frame.
       Under the plans that queued two writes of one frame at that step, the
       guard was needed with ``W`` = 0 and a delay of 4 cycles failed with
       ``W`` = 1. The RTL keeps both rules, since its frontier path is longer
       and unmodeled, and the link model still fails without the guard.
   * - Write queue of two entries
     - pipeline
     - Never full. A push finds at most one entry, since only words push,
       at most once in four cycles, and phase 2 writes in between. The
       first plan pushed both bins of a last word at once and needed
       ``TRACK_SLOTS`` + 1 entries.
   * - Window reads the upper row first and retirement does not wait for reads in flight
     - pipeline
     - Fails. The phase-1 read finds its frame retired. Under the first plan
       either rule alone passed (we ran both), and the design keeps both.
   * - ``sop`` on an open tag that reuses the slot without closing the packet
     - link
     - Fails. The accumulated bin of the old packet is lost.
   * - Frame close within four cycles of the last word
     - pipeline
     - Failed under the first plan, in which queued writes held the frontier
       up to 9 cycles after the tracking table had passed the frame. Queued
       writes no longer hold it, and a closed slot owes no write, so the
       frontier steps in the cycle after the last word.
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

With the decisions below, neither model finds a fault in the rules as built.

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
* Every primitive pushes its bin as merged so far, so a word pushes at most
  one write and a closed slot owes none. Pushes of a cycle enter behind the
  entry that the port writes in that cycle.
* The read delay counts from the frontier register that sets the scan limit,
  and it is met by the frame of the upper window row, the later of the two
  to be passed.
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
* In the cycle of a timestamp reset the link unit lets a non-``sop`` word
  finish its old packet before the close. The model closes first and counts
  the word as ``closed_tag``. Both keep every bin of a packet that ended
  before the reset.
* The link unit's scrub clears only the index of ``S - 1`` and stops when
  ``next - S`` reaches 16 through timeouts. The pipeline model keeps
  ``next`` within the span, so it does not reach that case.

What the models leave out
-------------------------

* The link model is untimed. It keeps the state of each bin but no row
  contents, and it has no port order, no configuration relay and no counter
  values. It checks the scan guard but not the read delay, and it has no
  window reads. The pipeline model checks both.
* In the link model a packet pushes its held bin when it moves to a later
  bin or closes, where the RTL pushes the bin at every primitive. The RTL's
  earlier pushes are of a frame that no read may reach yet, and its last
  push of a bin comes where the model's does.
* The link model's scan stops at bin ``W`` of ``S + 1`` until ``S``
  retires, and its guard covers the whole frame, which is one row at this
  size. Rows of one frame that the scan reads in turn are not modeled.
* In the link model the experiment time stays within four frames of ``S``,
  and the search stays at most one frame ahead of the experiment time.
* The link model has no core reset. A core reset clears the table and the
  buffer, which is the model's start state, so it would add no state, but a
  way back to the start from every state would meet every liveness property.
  The bench run ``reset_core`` covers the core reset.
* In the link model every packet can be closed by its own ``eop`` or by a
  timestamp reset, so the liveness property that every packet can be closed
  is weak. No broken copy fails it.
* The pipeline model takes only legal packets. A primitive either merges into
  the accumulator or starts a new bin, so bin values, row contents and
  generations are not kept, and reads are checked against each frame's
  pending writes instead.
* Timeouts may fire in any cycle, which covers more than the frame clock
  allows. A timeout closes the oldest open packet.
* The scan's references, the merge and the top are replaced by free searches
  within their limits. The frontier path is one register and any hold. The
  read delay is an assumption about those searches. In the RTL it rests on
  the latency of the top, which the simulation assertions check.
* The model's reads and writes are checked per frame. The guard's compare
  of row and generation, the scan's reads in flight, its six-entry
  reference queue and the scrub's reserved phase-3 slot are not modeled.
* At this size too few bins are open to search to keep phases 0 and 1 busy.
  In a run with ``W`` = 1, a read delay of 7 cycles and an age kept for each
  queued write, no write waited more than 5 cycles, below the bound of 8, so
  the bound itself is not reached.
* ``make -C model`` runs the link model with ``W`` = 1 only. Neither model
  has the clear of all 512 rows after a core reset, or the generation alias
  that the scrub prevents over 128 frames. The bench run ``reset_core``
  covers the clear.
* The pipeline model has two slots and two queue entries. We did not run
  three slots.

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
     - The link's ``oldest`` passes the frame three cycles after the ``eop``
       without waiting for the queued write, and no read assertion fires.
   * - Queued write under the scan
     - boundary
     - ``W`` = 0, a search every four cycles, link 0 a reference link whose
       scan waits at bin 0 of ``F + 1``. A packet of ``F + 2`` ends with
       ``eop`` in a new bin behind a held bin, so its last bin is queued.
       The one open packet, of ``F + 1``, ends with a single primitive in bin
       0 and ``eop`` four cycles later, with the search's reads in phases 0
       and 1.
     - The scan reads row 0 of ``F + 1`` only after its write, and the
       reference at bin 0 of ``F + 1`` is sent. No read assertion fires.
   * - Window read soon after a frontier step
     - boundary
     - ``W`` = 1, a search every four cycles with hits in every bin on the
       reference link. On link 0 the packet of ``F + 1`` has primitives in
       bins 0 and 1, then an ``eop`` primitive in bin 1, whose write of
       row 0 of ``F + 1`` is still queued when the frontier passes it. Searches follow at bin 63 of ``F`` and bins 0 and
       1 of ``F + 1``.
     - The three searches count link 0's hits in bins 0 and 1 of ``F + 1``,
       the merged ``eop`` primitive included. No read assertion fires.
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
