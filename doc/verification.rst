Verification
============

The top-level testbench ``l0tp_tb`` drives ``l0tp_top`` only at its ports and checks
every trigger word against a reference model written from the Interface specification.
It runs in Verilator (``--binary --timing``) and in the four-state simulator with the
same sources. The bench files are listed in ``tb/l0tp_tb.f``. The design list adds the
SRAM kit model (``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its behavioral core, defined
``FUNCTIONAL``) where it lies in the PDK, and ``tb/models/sg13g2_slgcp_1.sv``, a
behavioral model of the clock gate cell used in simulation only.

Bench structure
---------------

* The link driver sends queued words on each link, at most one word in any four cycles,
  and puts random values on ``link_sop``, ``link_eop``, ``link_tag`` and ``link_data``
  in idle cycles, so that ``link_valid`` must mask them.
* ``exp_clk`` runs at 24.95 ns with a random phase to ``core_clk`` (8 ns from
  ``+period_ns``). Experiment pulses are one ``exp_clk`` cycle long and at least eight
  cycles apart. The experiment time of an event is the count of ``exp_clk`` edges from
  the edge that sampled the last ``exp_ts_reset`` to the edge that sampled the event.
* The output monitor takes a word in every cycle with ``trig_valid`` and ``trig_ready``,
  checks that an offered word stays unchanged until taken, that ``trig_valid`` is never
  unknown out of reset and that it is low during a core reset.
* The reference model (``tb/l0tp_ref_model.sv``) follows every link word: the parser and
  error rules, the tracking of open packets, ``next``, the timeout, the span, the frame
  mapping with ``base`` and the configuration registers. When a segment ends it builds
  the expected stream in bin order: one search for every non-empty bin of a reference
  link (equal bins merged, earliest fine time, lowest link), the window results, the
  masks with downscaling restarted at burst start, the burst words at their own
  timestamps and, after each burst end, the 125 status words.
* The scoreboard (``tb/l0tp_scoreboard.sv``) compares the observed words in order. A
  segment ends at a core reset, whose tail is allowed to be lost, or at the end of the
  run, where every expected word must have arrived.

Where the specification leaves a result open, the checker accepts each allowed result
and nothing else:

* A burst word and a physics word of the same bin may come in either order. The bench
  keeps reference bins away from burst events, so this freedom is not used.
* A register write takes effect within 64 cycles of its link word. Each search is
  checked against every configuration version that can apply to it, and the versions
  must be used in order.
* Writes to one address from two links at once may leave either value. The bench runs
  two models, one for each order, and a segment passes when one of them matches.
* ``trig_choke`` and references dropped behind the span remove physics words that the
  bench cannot time exactly. In the runs that use them the checker lets physics words
  drop out, and the ``choked`` or ``refs_dropped`` status word must equal the count that
  dropped out. ``triggers`` must equal the physics words seen.
* The first burst number is not specified. The checker takes it from the first burst
  word and then requires one more for each burst start, and the burst start's number on
  the burst end.

Some outcomes depend on timing that the ports do not show: the start after a core
reset (up to 600 cycles), the experiment time as the core samples it, the search
progress that sets the span, and the moment the merge takes a burst end and snapshots
the counters. The model carries each of these as an interval (a frame seen up to 240 ns
late, a search no slower than one every four cycles). If a link word's outcome differs
within the interval, the model reports the stimulus as undecided and the run fails, so
the bench never passes on a guess. The stimulus keeps clear of these cases: links are
quiet around timestamp and experiment resets, no error is made within the frames
between a burst end and its snapshot, and first packets after a start are sent a frame
after the start window, so each counts exactly one ``frame_skipped``.

Runs
----

The run list for sign-off is ``tb/runs.txt``. Every run ends with a drain of three empty
frames on every link, so every expected word must arrive.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Design review
   * - ``workload``
     - All twelve links at one word per four cycles (46 primitives a frame). Links 0
       and 1, both in partition 0, carry 50 reference bins a frame together, the
       operating limit. Link 11 holds one frame open for seven frames, which leaves a
       backlog that the references keep full. Random masks with downscaling.
     - Every word, no reference dropped, ``FIGURE search_interval_cycles`` at most 4.0.
     - R2, R4
   * - ``latency``
     - One reference a frame (link 3, bin 0), and link 9 sends the packet that
       completes each frame 100 cycles into the next frame. Eight frames first let the
       scan reach the present, eight more are measured.
     - ``FIGURE trigger_latency_cycles`` at most 22, ``FIGURE frame_close_cycles`` at
       most 4, spread of the end-to-end latency at most 6 cycles.
     - latency budget
   * - ``errors``
     - Every link error of the Interface specification's list on a link of its own,
       then clean frames, a burst end and a second burst.
     - Counters in the status words of both bursts (the second all zero), bins kept
       or dropped as specified.
     - R1
   * - ``timeouts``
     - A dead link for eight frames, a late link whose last words arrive two frames
       after its timeout, then link 8 with ``TRACK_SLOTS`` open packets while link 6
       fills the span to ``S`` + 13 and links 10 and 11 open packets 15 and 14 frames
       ahead.
     - ``late_close``, ``closed_tag``, ``frame_skipped``, ``frame_span`` counts, and no
       bin of the dropped packet in any result.
     - R1
   * - ``bursts``
     - Bursts that start and end mid-frame, a timestamp reset between bursts and one
       inside a burst followed by a packet of an old frame, further resets at random
       phases of the core clock.
     - Burst words after every earlier word, ``triggers`` counted per burst,
       ``ts_reset_in_burst``, ``frame_span`` for the old frame, no ``late_close``.
     - R5, R6, R8
   * - ``fifo``
     - ``trig_ready`` low for eleven frames with 46 references a frame, across a burst
       end, then random ``trig_ready``, then ``trig_choke`` for one frame.
     - No word lost, the words waiting when ``trig_ready`` rises (``FIGURE
       fifo_words_released``) at least 352 and at most 514, ``choked`` equal to the
       words that dropped out.
     - R9
   * - ``reset_core``
     - Four core resets mid-packet, each 0 to 7 cycles after a burst start, burst end
       or timestamp reset, at 16 cycles (one longer). A search whose frame completed
       more than four frames before a reset must have come out. Frames ahead are written with
       many hits on a reference link before each reset. A link word in the first cycle
       after each reset.
     - No burst word raised by the reset, the first-cycle word not counted, no hit
       written before a reset seen after it.
     - R7
   * - ``reset_exp``
     - Experiment resets alone at 4 cycles mid-packet and at a random length between
       bursts, ``exp_ts_reset`` in the first cycle after each, then both resets at their
       minimum lengths.
     - Open packets closed by the remap and their later words counted, no false burst
       or timestamp event, the burst state cleared.
     - R7, R8
   * - ``overload``
     - Links 0 and 3 give 64 references a frame in separate bins, after a ten-frame
       stall of link 11.
     - Words in bin order, every word that arrives is correct, ``refs_dropped`` equal
       to the words that dropped out, and at least one dropped.
     - R2
   * - ``boundary``
     - Hits at bins 0 and 63 of every frame on every link with ``W`` = 1, three
       reference links, and a late link whose bin 63 arrives after its timeout.
     - Every window across a frame boundary against the model.
     - R3
   * - ``config``
     - A disabled mask written between packets on a reference link and then enabled,
       one address written from two links at once, different addresses from two links
       at once, then 24 writes on each of two links of one partition at the link rate,
       all during traffic.
     - Each search matches a configuration version that can apply, in order, and
       ``cfg_dropped`` is 0.
     - configuration conflicts

Measured and derived figures
----------------------------

``search_interval_cycles`` is measured at the ports. Mask 0 has no condition, so every
search gives exactly one physics word. While the backlog lasts the figure is the time
from the first to the last physics word after the stall ends, divided by the number of
intervals and the clock period.

Neither the scan read nor the frame close is seen at the ports. The ``latency`` run
places the reference at bin 0, so the scan already waits at its row when the frame
completes. It measures L, the cycles from the edge that samples the ``eop`` word
completing the frame to the first edge that sees ``trig_valid``. Both are core clock
edges, so L is a whole number, and the bench rounds the time between them to the nearest
cycle. ``FIGURE eop_to_trigger_cycles`` is the longest L of eight frames whose last word
is a primitive. The path from that ``eop`` to ``trig_valid`` has these latencies:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Stated in
   * - Block port to the link unit (partition input register)
     - 1
     - Partition interface, Port registers and latency
   * - Last word, a primitive, to the link's ``oldest``
     - 3
     - Partition interface, Frontier
   * - ``oldest`` to ``front_oldest``
     - 1
     - Partition interface, Port registers and latency
   * - Minimum over the partitions
     - 1
     - Top unit, module table (``l0tp_frontier``)
   * - ``front_global`` into the link
     - 1
     - Partition interface, Port registers and latency
   * - Scan limit register
     - 1
     - Link unit, Scan
   * - Wait for a scan phase (phase 3, or phase 1 when free)
     - 0 to 3
     - Link unit, Scan
   * - Scan read to ``trig_valid``
     - 18 after a phase-3 read, 20 after a phase-1 read
     - Top unit, latency budget

The fixed steps add up to 8 cycles from the ``eop`` to the earliest scan read, 4 of
them from ``oldest``. The derived figures are bounds:

* ``trigger_latency_cycles`` is the longest L less 8. The wait for a scan phase stays in
  it, so it can exceed the latency from the scan read by up to 3 cycles.
* ``frame_close_cycles`` is the shortest L less the input register, the 4 cycles from
  ``oldest`` to the scan read and the 18 cycles of the quickest scan read to
  ``trig_valid``.

A larger measured L therefore raises both figures. ``srch_valid`` is high only in phase
3 and the path after it is fixed, so the phase wait and the choice between 18 and 20
cycles follow from the phase in which the frame completes. The run also fails when L
spreads by more than 6 cycles. Link 9 ends odd frames with a primitive and even frames
with an empty packet, whose header reaches ``oldest`` one cycle later. The figures come
from the primitive case.

Results
-------

The runs below are on the RTL of commit b775678 with the plusargs of ``tb/runs.txt``,
in Verilator (``--binary --timing``, 8.9 s for all eleven runs) and in the four-state
simulator with ``--seed 1`` (about 1.5 s a run). Both give the same verdict in every
run. They draw different random numbers, so some figures differ, and the four-state
figure is given in brackets. The same bench on the RTL of the working tree copied at
23:25 UTC, before the RTL's last commits, gave the results noted as the earlier RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures and first failure
   * - ``workload`` seed 1
     - fail
     - ``search_interval_cycles`` 4.051 (4.029), then the status words of partition 1
   * - ``latency`` seed 2
     - fail
     - ``eop_to_trigger_cycles`` 40 (40), so ``trigger_latency_cycles`` 30 (30) and
       ``frame_close_cycles`` 11 (12). An empty last packet gave 36 to 39 cycles (37 to
       39) and a primitive 34 to 40 (35 to 40).
   * - ``errors`` seed 3
     - fail
     - every counter of links 3 to 11 reads 0, the link 3 ``closed_tag`` first
   * - ``timeouts`` seed 4
     - fail
     - the status words of partition 1
   * - ``bursts`` seed 5
     - fail
     - the status words of partition 1
   * - ``fifo`` seed 6
     - fail
     - ``fifo_words_released`` 340 (342), below 352, then the status words of
       partition 1
   * - ``reset_core`` seed 7
     - fail
     - after the reset that follows a timestamp reset, every packet counts
       ``frame_searched`` and no word comes out
   * - ``reset_exp`` seed 8
     - fail
     - external timestamp 0xfffffef6 on a word of bin 0x176 (0xffffff21 on bin 0x1a1)
   * - ``overload`` seed 9
     - fail
     - one ``frame_span`` on link 0 that the stimulus does not make
   * - ``boundary`` seed 10
     - fail
     - the status words of partition 1 (passed on the earlier RTL)
   * - ``config`` seed 11
     - fail
     - the status words of partition 1. On the earlier RTL, ``cfg_dropped`` 6 when two
       links of one partition send configuration at full rate.

The first runs on the RTL showed four faults of the bench, now mended: the bench used 14
tags where the design has 4, the latency run put its reference at bin 63, so the scan
of the frame's 32 rows entered the figure, the model did not drop references more than
11 frames below their partition's newest frame, and a segment cut by a core reset could
pass with no word. Seeds did not reach the stimulus, because each process of the bench
draws its own random numbers, and every process is now seeded from ``+seed``.

Open faults
-----------

Each fault is given with the RTL it was seen on.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing run
     - Evidence at the ports
   * - The status words of partitions 1 to 3 read 0 for every link counter (b775678).
     - ``errors`` seed 3, and every run that reaches a burst end
     - Status word 0x3132000000000000 where link 3 made one ``closed_tag``
       (0x3132000000000001). Partition 0's counters are right.
   * - Block link 0 counts a ``frame_skipped`` (in ``overload`` a ``frame_span``) that the
       stimulus does not make. Its frames are consecutive, as on every other link, and
       moving the configuration packets to another link does not move the count (both
       RTL versions).
     - ``overload`` seed 9; on the earlier RTL also ``timeouts`` seed 4, ``bursts``
       seed 5 and ``fifo`` seed 6
     - Status word 0x3008000000000001 where the model has 0x3008000000000000.
   * - The search does not sustain one search every four cycles with all references
       from one partition (R4), both RTL versions.
     - ``workload`` seed 1
     - 1,088 intervals of 4 cycles and 9 of 8 cycles between physics words, mean
       4.029, with a backlog of about eight frames.
   * - The end-to-end latency without contention is 34 to 40 cycles. The unit documents
       add up to 27 to 33, so the derived trigger latency (30) and frame close (11)
       exceed 22 and 4 (both RTL versions).
     - ``latency`` seed 2
     - ``eop`` at 25205 ns, ``trig_valid`` at 25525 ns in frame 14.
   * - Searches stop with 340 to 343 words in the FIFO and output stage, while the
       Interface specification stops them at 352 held words. The top may count the
       searches in flight against the level, which the specification does not say.
     - ``fifo`` seed 6
     - 342 words leave one or two cycles apart when ``trig_ready`` rises, then more
       than 100 cycles pass before the next word.
   * - Two links of one partition writing configuration at full rate lose writes. The
       Interface specification says both are applied (earlier RTL; not reached on
       b775678).
     - ``config`` seed 11
     - Status word 0x3f03000000000006 (``cfg_dropped`` 6) for 48 writes in 96 cycles.
   * - A core reset 0 to 7 cycles after ``exp_ts_reset`` leaves the core with the frame
       mapping of before the timestamp reset. Every later packet counts
       ``frame_searched`` until the next timestamp reset (R7, R8), both RTL versions.
     - ``reset_core`` seed 7
     - No word in the segment after that reset, and ``frame_searched`` 3 on every link
       in the next one.
   * - After an experiment reset and the timestamp reset that follows it, a physics
       word of a bin mapped before both remaps carries a wrong external timestamp. The
       top unit keeps two mappings, which the Interface specification does not state
       as a limit (both RTL versions).
     - ``reset_exp`` seed 8
     - Word 0x00001001ffffff21 where the model expects 0x00001001000001a1.

Mended in b775678: link 0 of every partition took tags of ``TRACK_SLOTS`` or more
without counting ``tag_range`` (``errors`` seed 3, status word 0x3000000000000000
where 0x3000000000000002 was expected).

Specification gaps
------------------

* The link field of a link counter's status word can be read as the link within the
  partition or the block's link number. The bench expects the block's link number,
  as the top unit states.
* The first burst number is not given. The bench learns it from the first burst word.
* Whether an experiment event in the first ``exp_clk`` cycle after ``exp_rst_n``
  rises is taken is not stated. The bench drives ``exp_ts_reset`` there, which the
  timestamp reset that follows makes unobservable at the ports, so only the absence of
  false events is checked.
* The sustained configuration rate is not stated. The bench writes at the link rate on
  two links of one partition.

Known gaps
----------

* A burst word and a physics word of one bin are never made, so that freedom is
  untested.
* The model's slowest search does not stop for a full FIFO, so the span of the
  ``fifo`` run rests on the margin of its stimulus.
* ``trig_choke`` removes words that the checker cannot time, so only their count is
  checked.
* The ``fifo`` run's count of waiting words assumes that the FIFO empties faster than
  one word in four cycles.
* With ``TRACK_SLOTS`` at 4 a link can hold only four open packets, so the R1 case of
  14 open packets is run as four open packets on link 8 while link 6 opens every frame
  up to ``S`` + 13. The drop at ``S`` + 14 and ``S`` + 15 is checked as R1 asks.
* References in the two frames that the R1 case pushes past the span are left out,
  because their drop depends on a moment that the ports do not show.
* The bench always follows an experiment reset with a timestamp reset, so the
  experiment time after a reset alone is not checked against a stated value.
* Most runs now stop at the first open fault. The checks after it (for example the
  ``cfg_dropped`` count in ``config``) have run only on the earlier RTL.
