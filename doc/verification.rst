Verification
============

The top-level testbench ``l0tp_tb`` drives ``l0tp_top`` only at its ports and checks
every trigger word against a reference model written from the Interface specification.
It runs in Verilator (``--binary --timing``) and in the four-state simulator with the
same sources. The bench files are listed in ``tb/l0tp_tb.f``. The design list adds the
SRAM kit model (``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its behavioral core, defined
``FUNCTIONAL``) where it lies in the PDK, and ``tb/models/sg13g2_slgcp_1.sv`` and
``tb/models/sg13g2_dlhrq_1.sv``, behavioral models of the clock gate and latch cells
used in simulation only.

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
* The probe (``tb/l0tp_part_probe.sv``) is bound to every partition and reports the
  steps of ``front_oldest`` and each ``ref_valid`` with its bin to the ``latency`` run.
  Like the store check below, it is built in the simulator regression only.
* The store check (``tb/l0tp_cfg_store_check.sv``) is bound to the configuration store
  ``u_cfg_regs`` and judges its ports only. At each falling edge of ``core_clk`` the
  word written by the broadcast register in the cycle before holds the written data and
  no other word has changed. No word changes while the clock is low, a reset clears
  every word, and while ``test_mode`` holds every clock gate open every word takes the
  write data of each cycle. It runs in the simulator regression only, because the
  sign-off bench may not reach inside the design and also runs on netlists.

Where the specification leaves a result open, the checker accepts each allowed result
and nothing else:

* A physics word of a burst start's bin may come before or after the start where
  the two are next to each other in the expected stream. The Interface specification
  puts it after the start, which the restart of a downscaled mask in ``bursts``
  shows. A physics word of a burst end's bin must come before the end, since the
  status words follow the end directly, and the checker never moves a physics word
  into or across them. The model follows the Top unit description, section Merge
  rule.
* A register write takes effect within 64 cycles of its link word. Each search is
  checked against every configuration version that can apply to it, and the versions
  must be used in order.
* Writes to one address from two links at once may leave either value. The bench runs
  two models, one for each order, and a segment passes when one of them matches. For
  two links of one partition the Partition interface fixes the order (round-robin
  after the link taken last), and the ``config`` run expects that order once.
* ``trig_choke`` and references dropped behind the span remove physics words that the
  bench cannot time exactly. In the runs that use them the checker lets physics words
  drop out, and the ``choked`` or ``refs_dropped`` status word must equal the count that
  dropped out. ``triggers`` must equal the physics words seen.
* A ``sop`` on a tag whose packet reaches its timeout while the core may or may not
  see the new frame counts ``sop_open`` before the close or ``late_close`` after it.
  The checker takes either, but exactly one for each such ``sop``, and the new packet
  opens in both cases.
* The first burst number is not specified. The checker takes it from the first burst
  word and then requires one more for each burst start, and the burst start's number on
  the burst end.
* A timestamp reset takes effect in a core cycle 16 to 18 cycles after the edge that
  samples it, and its remap window of ten cycles ends there (Interface specification,
  Frame numbering). The model takes each link word at the edge that samples it. A word
  1 in the window opens its frame only if the frame lies at most 1 above the current
  frame and the newest frame opened 8 cycles before it and before the window, and a
  word of an open packet after the reset cycle counts ``closed_tag``. A word 1 that can
  fall on either side of the window's first edge and would be dropped inside it, a
  ``sop`` or a word of an open packet that can fall on either side of the reset cycle,
  and a frame at the window's bound while the current frame is unsure are reported as
  undecided.
* A burst event or timestamp reset sampled 10 ns or less before ``core_rst_n`` rises
  may be taken or not. The model keeps such a burst word as one that may be missing,
  and such a timestamp reset in a burst may raise ``ts_reset_in_burst`` by one. An
  event sampled earlier in the reset gives no word, and one sampled after the rise
  gives its word in bin order ahead of the first searches.
* The relay's capacity is not specified. After configuration on all twelve links, the
  probe frame shows which writes took effect. The bench takes the others out of both
  models, which then expect each of them in ``cfg_dropped`` of that burst.

Some outcomes depend on timing that the ports do not show: the start after a core reset
(up to 600 cycles), the experiment time as the core samples it, the search progress that
sets the span, and the moment the merge takes a burst end and snapshots the counters.
The model carries each of these as an interval (a frame seen up to 240 ns late, a search
no slower than one every four cycles). While references are dropped, the model's slowest
search passes two bins every four cycles, the pace that the Interface specification
gives, so a frame of dropped references holds ``S`` in the model as long as the design
may hold it. If a link word's outcome differs within the
interval, the model reports the stimulus as undecided and the run fails, so the bench
never passes on a guess. The stimulus keeps clear of these cases. Links are quiet around
timestamp and experiment resets, except the one link that opens frames around a reset
on purpose. No error is made within the frames between a burst end and its snapshot, and
first packets after a start are sent a frame after the start window, so each counts
exactly one ``frame_skipped``.

A reference is dropped by the rule of the Interface specification, section Window
search, at the scan read of its row. The ports time that read only within a few searches
and do not show the search watermark, so the model judges each reference over a bracket
of scan times. The earliest read is the completion of the frame of ``b + 1``, or a later
bound that the bench gives, and the latest is three frames after the completion. The
newest frame and the frontier reach the scan up to 12 cycles after the port, and the
experiment frame up to 240 ns after its edge. The frontier that the partition takes when
its newest frame becomes ``F + 13`` counts as ``F + 3`` or above when the frontier had
reached it 12 cycles before that frame opened, and as below when the highest frontier
that the timeouts allow 12 cycles after the opening is still below it.

* The drop is certain when, at the earliest read, the newest frame lies 14 or more frames
  above ``F``, or 13 above with ``b`` not the last bin of ``F`` and either that frontier
  at ``F + 3`` or above, the experiment frame at ``F + 15``, or ``s + 2r`` at 160 or
  more with the least ``s`` that the crossing allows (``d`` taken as 0). Such a
  reference must be dropped and counted in ``refs_dropped``.
* The reference must be searched when the newest frame at the latest read lies less than
  13 frames above ``F`` (14 for the last bin of ``F``).
* Otherwise it may go either way, each drop counted, where the bench bounds the scan
  time or where the third case of the rule can decide it (13 above, not the last bin,
  that frontier not certainly at ``F + 3``), or where the run lets every such reference
  go. Any other such reference is reported as undecided.

The bench places the keeping side in ``bursts`` and ``limits`` (references 12 frames
below the newest frame). In ``dead_link``, ``dead_link_load`` and the comeback case of
``dead_link_stress`` a dead link completes each frame by its timeout (12 frames, and also
11 and 6 in ``dead_link_load``) while the other links load the search within the bound
for which the Interface specification promises no loss. The model expects every
reference searched there, and reports a reference that the rule drops for certain as
undecided. In ``limits`` the references of links 8, 1, 4 and 10, one in each partition,
lie 13 frames below the newest
frame, which opens 60 cycles after the frame and the two above it have completed, and
the bench bounds their scan reads (a search at most every four cycles from the frame's
completion, the scan at most 14 references ahead of the search). Those whose earliest
read follows the opening must be dropped, and the others may go either way. No run
requires a drop by the third case. In the skewed and throttled cases of
``dead_link_stress`` every reference 13 frames below the newest may go either way.
Every live link there sends each packet after its frame has ended, which the rule keeps
clear of ``frame_span``, so the model takes such a packet as accepted where its bounds on
``S`` leave the check open (87 packets with seed 24 in the four-state simulator, all in
the skewed case). Those bounds assume a search every four cycles, which the throttled
case does not give, so its span checks rest on the rule alone. Dropped
references are checked in ``overload`` by their count alone, and no run drops a
reference at a burst end's bin. In ``overload`` partition 3 and then partition 0 drop
13 references across the status words of ``refs_dropped`` and ``cfg_dropped``, and a
drop before the read of ``refs_dropped`` counts in the burst before its words, so the
bench carries that excess into the next burst and requires none left at the end.

Runs
----

The simulator regression (``make sim``, which CI runs) takes every run of
``tb/runs.txt``. The sign-off bench takes the first twelve, listed in
``designs/l0tp_top.json`` and ``designs/l0tp_part.json``, because the sign-off command
allows at most twelve runs and wants them under 40 s together, since its gate-level and
mutant checks repeat them. ``saturation`` alone simulates 2.2 ms, more than the other
twelve together, so it runs in the simulator regression only. ``cfg_store`` came after
the twelve and is not among them either.

Every run ends with a drain of three empty frames on every link, so every expected word
must arrive. The drain sends the three frames at once, except in ``overload``, where it
sends one a frame.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Design review
   * - ``workload``
     - All twelve links at one word per four cycles (46 primitives a frame) for 28
       frames. Links 0 and 1, both in partition 0, carry 50 reference bins a frame
       together, a little above the operating limit of one every four cycles (49.9 a
       frame). Link 11 holds one frame open for seven frames, which leaves a backlog
       that the references keep full. Random masks with downscaling.
     - Every word, no reference dropped, ``FIGURE search_interval_cycles`` at most 4.0.
     - R2, R4
   * - ``latency``
     - One reference a frame (link 3, bin 0). Links 9, 10 and 11 take turns to send
       the packet that completes each frame 100 cycles into the next frame. Eight
       frames first let the scan reach the present, 16 more are measured: four
       closing shapes (an empty packet, one primitive, a last primitive that merges
       into the held bin, a last primitive in a new bin behind it), each with its last
       word in every cycle of the four-cycle schedule. Four more frames are completed by
       link 3 itself, with its reference in bin 0 in the last word and, four cycles
       later, the last word of its next packet, sent ahead, with a primitive in bin 0 of
       the next frame. Then link 3 sends 40 references
       in one frame and ends four packets of one held bin each in four consecutive
       words, each last word in a new bin, while those references keep a search in
       every four cycles. Then ``W`` falls from 1 to 0 four times while the scan of link
       3 holds back bin 63 of a completed frame, with the configuration word in each
       cycle of the schedule. Last, ``W`` rises to 1 while the scan of link 3 waits at
       the frontier, and three frames of traffic follow.
     - ``FIGURE trigger_latency_cycles`` at most 22 and ``FIGURE frame_close_cycles``
       at most 4 (see Measured and derived figures), spread of the end-to-end latency
       of each shape at most 3 cycles. The frames that link 3 completes give the close
       of one primitive, since the scan waits only for a queued write of its own row.
       No trigger word after a fall of ``W`` until the next frame completes. Every bin
       of link 3 after the rise gives its search.
     - latency budget
   * - ``errors``
     - Every link error of the Interface specification's list on a link of its own,
       with a ``sop`` that carries ``eop``, and 17 primitives in one bin, and a tag of
       ``TRACK_SLOTS`` or more on every link. The same again in a second burst with
       the errors shifted by six links, then clean frames and a third burst.
     - Counters in the status words of all three bursts (the third all zero), bins
       kept or dropped as specified. Masks 14 and 15 need 15 and 16 hits, so only mask 14
       fires on the saturated bin.
     - R1
   * - ``timeouts``
     - A dead link for eight frames, a late link whose last words arrive two frames
       after its timeout, a dead link for 14 frames under each of the timeout fields 0
       and 15 with the reference links empty, an open packet on every tag of every
       link and no word on those tags for 15 frames, then link 8 with
       ``TRACK_SLOTS`` open packets from frame e, which holds ``S`` at e - 1, while link
       6 fills the span to ``S`` + 13 and links 10 and 11 open packets at ``S`` + 15
       and ``S`` + 14. Then every link sends one packet of 441 primitives on tag 1 at the link rate with ``T`` = 2, each
       partition one cycle after the one before, so that every phase of the
       four-cycle late check is met at each link position. Then every link sends 32
       packets at the link rate across a timeout of one frame, one a frame, eight on
       each tag, whose words start in each cycle of a four-cycle count twice on each
       tag. Last, every link leaves a packet open past its timeout, under ``T`` = 3
       and then 6, and sends the next packet's ``sop`` on that tag.
     - ``late_close``, ``closed_tag``, ``frame_skipped``, ``frame_span`` counts, and no
       bin of the dropped packet in any result. No ``sop_open`` for a ``sop`` after the late close, and the bins of both packets kept. Under both fields the other links'
       packets are accepted, as a timeout of 12 frames allows and 15 would not. The
       packets after the 15 quiet frames are accepted, which they are only if the
       late check has closed every slot. Each of the 32 packets counts ``late_close``
       once.
     - R1
   * - ``bursts``
     - Bursts that start and end mid-frame, a timestamp reset between bursts and one
       inside a burst followed by a packet of an old frame and packets of external
       frames 4,864 and 4,865 on links 4 and 7, further resets at random phases of the
       core clock. A reset inside a burst while link 5 holds back three frames of
       references. Four resets while a link opens frames n + 1 and n + 2 ahead of the
       current frame n, interleaved, with both words 1 before the remap window, the
       later one in it, both in it, and both after the reset. A fifth reset at which
       every link sends an empty packet of frame n + 2 with its word 1 four cycles or
       more inside the remap window, then a burst that reads the counters. Last, a
       burst that starts and one that ends exactly on a reference bin (link 4 at the
       event's bin and three bins either side, link 9 at the event's bin), with mask 15
       on every search at a downscale of 2, then three frames without references and a
       burst that ends on the bin of a link 4 reference while link 3 has opened frames
       up to 12 above it, ``S`` + 13.
     - Burst words after every earlier word, ``triggers`` counted per burst,
       ``ts_reset_in_burst``, ``frame_span`` for the old frame and both far frames, no
       hit of those packets in the new frames 0 and 1, whose reference bins cover every
       bin that they carry. The held-back searches with their external timestamps
       ahead of the burst end, and ``closed_tag`` for the held word. At the four resets,
       every count of the link that opens frames: ``frame_skipped`` for a frame opened,
       ``frame_span`` for the second frame whenever its word 1 lies in the window, and
       ``closed_tag`` for each word after the reset. At the fifth, ``frame_span`` on
       every link and its new frame 0 accepted. The search at a start's bin follows
       the start word and restarts mask 15's count, the search at an end's bin counts
       in that burst's ``triggers``, the reference 12 frames below the newest among
       them.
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
       after each reset. Then eight more resets at 16 cycles, one in each of the eight
       core cycles after the edge that samples a timestamp reset, each followed by a
       burst of two frames whose words all arrive before the next reset.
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
     - Links 0, 3, 6 and 9, one in each partition, give 64 references a frame in
       separate bins, after a ten-frame stall of link 11. The search then lags by whole
       frames, so references 13 frames below the newest frame are dropped with the two
       frames above theirs complete, and each frame's packets meet the span check one
       frame inside it. Two bursts end while references are dropped. Then, timed from
       a burst-end word, link 10 opens frames 13 ahead of the search while link 1 holds
       the next frame, which has 13 references on link 9, and every link has completed
       the two frames above it. A second such case has link 2 open frames ahead, link 4
       hold the next frame and link 0 give the references.
     - Words in bin order, every word that arrives is correct, ``refs_dropped`` of
       each burst equal to the words that dropped out, with drops counted one burst
       early carried, and at least one dropped. The model's slowest search passes the
       certain drops at their pace, and every packet's span check must be decided.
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
       writes to twelve addresses without a register, all during traffic. Then a write
       of link 0 alone, and four cycles later writes of links 0 and 1 to
       ``MASK_ENABLE`` in one cycle, where the value of link 1 would turn mask 0 off.
       In a second burst, 15 writes on each of the twelve links at once at the link
       rate, then a probe frame. In a third burst, ``MASK_REQ`` and then ``MASK_VETO`` of every mask
       and link hold one bit, then every bit but one, each followed by probe searches
       with chosen bits on one link.
     - Each search matches a configuration version that can apply, in order, the
       writes without a register change no search, the value of link 0 stays in
       ``MASK_ENABLE``, since the relay takes link 1 first after link 0, and
       ``cfg_dropped`` is 0 in the first burst. In the second, every write that the
       probe shows without effect is counted in ``cfg_dropped``, and no other. In the third, 576 probe searches fire
       exactly the masks that every bit of those registers allows, and ``cfg_dropped``
       is 0.
     - configuration conflicts

   * - ``limits``
     - Every even bin of 16 frames on every link, then 256 quiet frames, across which
       every link holds a ``sop`` of the frame that it opened last and sends word 1
       at the end. A timeout on tag 0 of links 0, 3, 6 and 9, whose packet holds one
       primitive, while tag 3 sends at the link rate. Burst words right after a run of
       references. References 12 and 11 frames below their partition's newest frame,
       which link 3 and link 7 have opened up to ``S`` + 13. Then 63 references of
       link 8 in one frame, which every link at that frame follows with the two
       frames above it, and 60 cycles after their close link 7 opens the frame 13
       above, whose internal number has bit 7 set. The same in partitions 0, 1 and 3
       in turn, with 63 references of links 1, 4 and 10 and links 0, 3 and 9 opening
       the frame 13 above them, whose internal number has bit 2 set, each frame sent
       no earlier than its own start. A packet at ``S`` + 14 on link 9, then searches
       while a burst end reads the counters.
     - Rows read empty when their generation repeats, ``closed_tag`` after the
       timeout and the held primitive's search, ``frame_searched`` for the packet
       whose word 1 came 260 frames after its ``sop``, every reference at 12 frames
       below the newest searched, the references of links 8, 1, 4 and 10 (one in each
       partition) at 13 frames below the newest dropped where their earliest scan read
       follows that frame's opening, by the first case of the drop rule alone (116 with
       seed 12), and searched or dropped where it may come before, each drop counted in
       ``refs_dropped``, and
       ``frame_span`` for the packet at ``S`` + 14.
     - R1, R2, R5
   * - ``saturation``
     - Links 0, 1 and 2 write an address without a register at the link rate, 280
       packets of 240 writes each (201,600 writes in 271,045 cycles), inside one
       burst with the other partitions quiet. Traffic on reference link 3 before and
       after, past internal frame 1,024, where the 16 bits of a bin wrap.
     - ``cfg_dropped`` reads 65,535. The relay sends at most one write in two
       cycles (Partition interface, Configuration relay and registers), so at least
       66,070 of the writes are dropped, and the bench fails if its bound falls
       below 65,535.
     - counter limits
   * - ``cfg_store``
     - Four bursts. Each starts with twelve writes from links 1, 4, 7 and 10, one in each
       partition, which the top takes in twelve consecutive cycles, and holds four
       sweeps. In a sweep link 2 has references in 20 bins of a frame, which the top
       searches one every four cycles once link 11 completes the frame, and link 1
       writes ``MASK_REQ``, ``MASK_VETO``, ``MASK_MIN``, ``MASK_ENABLE`` and
       ``DOWNSCALE`` four cycles apart into that train. The sweeps move the writes by
       one cycle each, so every word is written in each cycle of the search schedule.
       A second frame completes exactly 64 cycles after the last write. Then twice:
       configuration packets in test mode (with ``scan_en`` the second time), a core
       reset (with an experiment reset the second time), reset probes and a burst on a
       new configuration.
     - Each search matches the old or the new version of every word, in order, and the
       second frame only the new ones. The ``MASK_ENABLE`` bits of masks 12 to 15 change
       inside the train, whose words leave every four cycles. After the reset no mask
       fires with ``REF_LINKS`` alone, and every mask fires on every search once
       ``MASK_ENABLE`` is written. The store check on every edge.
     - configuration store
   * - ``start_frame``
     - Core resets released with the experiment time in frames 271 and 314, whose
       bit 8 is set, with two reference links, mask 15 without conditions and a
       packet a frame on every link.
     - Physics words of the frames after each release, against the model, as after
       a release at a frame with bit 8 clear.
     - Clocks and resets
   * - ``dead_link``
     - ``CTRL`` at its reset value (timeout 12 frames), one link silent, the other
       eleven sending each packet within four cycles after its frame ends, one
       reference link in another partition, mask 15 without conditions.
     - Every reference searched 12 frames late, ``refs_dropped`` 0, the physics
       words against the model.
     - Frames and the span
   * - ``dead_link_load``
     - Link 5 silent through 24 frames of load and the timeout after them, while
       reference link 0 alternates frames of 58 and 36 references in separate bins (94
       in two frames) and the other ten links send six primitives a frame. Every live
       link starts each packet within four cycles after its frame ends, and link 0 sends
       one word in four cycles, so its packets overlap. Mask 15 without conditions. One
       burst each at ``T`` = 12 with ``W`` = 0 and 1, at ``T`` = 12 with 64 and 34
       references (98 in two frames), at ``T`` = 11 and at ``T`` = 6.
     - Every reference searched, ``refs_dropped`` 0 in every burst, the physics words
       against the model.
     - Frames and the span
   * - ``dead_link_stress``
     - Link 5 silent at ``T`` = 12 while every other link sends each frame's packet
       after the frame has ended, ``REF_LINKS`` 0x003, mask 15 without conditions.
       One burst each: links 0 and 1 with merged references of 64, 64, 64 and 20 in
       separate bins over 16 frames, partition 0 starting each packet 40 cycles after
       its frame ends and the others within four cycles. Then link 0 alone with 48
       references a frame over 32 frames, in every bin but 0, 4, 8 and so on, and
       ``trig_ready`` high one cycle in eight. Then link 0 alone with 34 and 64
       references over 8 frames, the last frame ``F`` of 64, and link 5 sends a
       packet of ``F + 13`` ten cycles after partition 0 opened that frame, which
       completes its skipped frames at once. Light frames follow each load until
       link 5 rejoins.
     - ``frame_span`` 0 on every link in every burst. In the first two bursts drops
       may come, each counted in ``refs_dropped``. In the third, ``frame_skipped``
       once for link 5's packet, every reference searched and ``refs_dropped`` 0.
     - D1, D2, D5
   * - ``window_edge``
     - ``W`` = 0, a primitive in bin 63 of frame F on link b, frame F closed on every
       link, frame F + 1 held open on the reference link, a primitive in bin 1 of
       F + 1 on link b, then ``W`` written to 1 and the reference's packet ended 300
       cycles later with a primitive in bin 0.
     - Masks 0x8003 on the physics word of bin 0 of F + 1, and each search against
       the model with the ``W`` of its configuration version.
     - Window search
   * - ``burst_events``
     - One link holds its frame open while five burst events come 8 to 20
       ``exp_clk`` cycles apart (start, end, start, end, start).
     - Every burst word, in bin order with the physics words.
     - Experiment inputs
   * - ``ts_resets``
     - ``trig_ready`` low until the searches stop at the FIFO level with references
       waiting, three timestamp resets about one frame apart, then ``trig_ready``
       high.
     - Every physics word with its bin's timestamp.
     - Experiment inputs
   * - ``reset_ready``
     - A word offered with ``trig_ready`` low, then ``core_rst_n`` falling at a
       falling edge of ``core_clk`` with ``trig_ready`` rising with it.
     - ``trig_valid`` low at the next rising edge, so no word is taken in reset.
     - Clocks and resets
   * - ``release_events``
     - Core resets alone, released with the experiment time 1,700 bins or more after
       the last timestamp reset. A burst start is sampled 15 and 5 ns before the rise
       of ``core_rst_n``, then 0.5 to 29.7 ns after it in steps of about 3 ns, which
       is the first or second ``exp_clk`` edge after the rise. Then four timestamp
       resets at 1,100 bins or more, sampled 15 and 5 ns before the rise and 2 and 27
       ns after it. Each is followed by two frames of traffic and a burst.
     - The burst-start word of every start sampled after the rise, ahead of the
       physics words, and none for one sampled 15 ns before. Burst words and physics
       words after each timestamp reset carry the new time.
     - C7

Measured and derived figures
----------------------------

``search_interval_cycles`` is measured at the ports. Mask 0 has no condition, so every
search gives exactly one physics word. While the backlog lasts the figure is the time
from the first to the last physics word after the stall ends, divided by the number of
intervals and the clock period.

Neither the frame close nor the scan read is seen at the block's ports. Each partition
shows both at its own ports: its oldest-frame result as ``front_oldest``, and a
reference as ``ref_valid`` 6 cycles after the scan read of its bin (Partition interface,
Port registers and latency). The sign-off bench may not look inside the block, so the
``latency`` run counts the two figures at the partition ports where the probe is built
in (simulator regression) and at the block's ports alone where it is not (sign-off
bench). Every count is in core clock edges, from the edge that samples a word at a link
port to the first edge that sees an output.

At the partition ports, where the run takes its figures when the probe is there:

* The frame close of a sample counts from the last word to the first edge that sees
  ``front_oldest`` of its partition past the frame, less the partition's input register
  and the ``front_oldest`` register. It is therefore counted at the link unit, where the
  Specification's Latency section places the four cycles of the tracking table.
  ``frame_close_cycles`` is the longest sample of all shapes, the four packets under
  search load among them.
* The trigger latency of a sample counts from its scan read (the edge of its
  ``ref_valid`` less 6) to its trigger word. ``trigger_latency_cycles`` is the longest
  sample of the closing shapes.

At the block's ports alone, where the run takes its figures without the probe:

* No input of the block moves the scan limit except a frontier step, which holds the
  close. A link that enters reference mode starts with its pointer on the limit, the
  start after a core reset has no stored bin to read, and a late close or a remap moves
  the frontier through the close too. The counts at the block's ports therefore rest on
  two path lengths without the close:

  - The first scan read after a frontier step comes in the first scan cycle at least 3
    cycles after ``front_oldest`` steps (top minimum, ``front_global`` register, scan
    limit register). Scan cycles are every other cycle, two in each cycle of four.
  - ``trig_valid`` rises in the first cycle of its own cycle of four at least 18 cycles
    after the scan read, so 18 or 20 cycles after it.

* A close of C cycles moves ``front_oldest`` 2 + C cycles after the last word. C fits a
  sample when the two path lengths lead from there to its trigger word. A trigger word
  leaves in one cycle of four only, so several values of C fit each sample, and the four
  samples of a shape, one in each cycle, leave exactly one where the close does not
  depend on the cycle. Where none fits all four, the largest that fits any sample bounds
  the shape. ``frame_close_cycles`` is the largest over the five shapes. The four
  packets under load are not counted here, because their references wait behind the 40
  searches.
* The trigger latency of a sample counts from the scan read that the first path length
  gives after its close to its trigger word. ``trigger_latency_cycles`` is the longest
  sample.

The figures of the sign-off bench rest on these two path lengths, which only the
simulator regression checks. Where the probe is built in, the run fails when a scan
read or a trigger word of any sample misses them (a scan read of link 3's own closing
frames may come one scan cycle later, where the write behind it takes phase 1), when
the two counts of a simple shape differ (or, where no one close fits, when the bound
lies below the partition count), and when the two trigger latencies differ. With the
first path length at 4 cycles or the second at 19, or with ``front_oldest`` one
register later, the run failed. A second path length of 17 gives the same cycles as 18,
because scan reads come only every other cycle.

The run also fails when the end-to-end latency of one shape spreads by more than 3
cycles over its four samples, the most that the wait for a search slot explains.

Results
-------

On the RTL and bench of the span-drop change, all 24 runs of ``tb/runs.txt`` pass in
the four-state simulator (run record Span drop for late frames). ``limits`` compares
1,304 words over 494.5 us there, and the figures of ``workload`` and ``latency`` are
those below.

The runs below are on the RTL of 022dd53 and the bench of the survivor cases of
Coverage and mutants below (``make sim``), with the plusargs of ``tb/runs.txt``, in the
four-state simulator. All thirteen pass, in 4,136 us of simulated time together and
68 s of wall time on two cores beside a sign-off run. The twelve sign-off runs take
1,930 us of this (1,862 us before the cases for the top's survivors 96 and 100 and the
partition's survivors 19 and 98, 1,846 us before the burst cases on reference bins, 1,768 us before the case for the top's survivor 2 and
1,725 us before those of the partition), and ``saturation`` 2,206 us. The bench of
53f810e, which the whole sign-off runs used, also passed all twelve (1,684 us).

Each set of survivor cases was first run on its own. With the cases for the top's
survivors 96 and 100 alone the twelve runs took 1,926 us and 61 s on two cores, and
passed in our own Verilator build (``-O0``, not the sign-off's) in 148 s, 26 s of them
in ``timeouts`` and 35 s in ``limits``. That build was made before the watchdog of
``timeouts`` went from 400 to 500 us, which the run's 376.5 us came close to. With the
cases for the partition's survivors 19 and 98 alone the thirteen runs took 4,071 us
and 80 s, and passed in our own Verilator build (Verilator 5.046 with ``--assert``,
C++ at -O0) with the same figures except ``fifo_words_released`` at 415. The twelve
sign-off runs took 215 s there on one core, 62 s of it in ``limits`` and 50 s in
``config``, and ``saturation`` 188 s. A build with its C++ at -O1, as the sign-off's,
had not compiled the bench's largest file after 20 minutes on two cores and was
stopped, so the twelve runs were not timed in a build like the sign-off's.

The ``latency`` run passes on the present RTL, where the frontier no longer waits for
any write. The closing shapes gave these counts in cycles with seed 2, the two ways of
counting alike:

.. list-table::
   :header-rows: 1

   * - Last word
     - Frame close at the link unit
     - Last word to ``trig_valid``
   * - An empty packet
     - 4
     - 27 to 30
   * - One primitive
     - 3
     - 26 to 29
   * - A last primitive that merges into the held bin
     - 3
     - 26 to 29
   * - A last primitive in a new bin behind the held one
     - 3
     - 26 to 29
   * - Four packets ending in consecutive words under search load
     - 3
     - not counted

The latency from the scan read is 18 or 20 cycles, at most 20 at the partition ports
and at the block's ports alone. The same run without the probe in the file list gives
``frame_close_cycles`` 4 and ``trigger_latency_cycles`` 20 too.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload`` seed 1
     - pass
     - ``search_interval_cycles`` 4.000
   * - ``latency`` seed 2
     - pass
     - ``frame_close_cycles`` 4 and ``trigger_latency_cycles`` 20 (see the table
       above)
   * - ``errors`` seed 3
     - pass
     -
   * - ``timeouts`` seed 4
     - pass
     -
   * - ``bursts`` seed 5
     - pass
     - the four resets with a link opening frames ahead also pass with seeds 1 to 3,
       21, 22 and 40 to 55, and at every experiment clock phase from 0 to 24 ns in
       steps of 0.25 ns (``+exp_phase_ns``)
   * - ``fifo`` seed 6
     - pass
     - ``fifo_words_released`` 416, 49 words removed by ``trig_choke``
   * - ``reset_core`` seed 7
     - pass
     - 13 segments
   * - ``reset_exp`` seed 8
     - pass
     -
   * - ``overload`` seed 9
     - pass
     - 357 physics words dropped over two bursts, each burst's ``refs_dropped``
       equal to its share
   * - ``boundary`` seed 10
     - pass
     -
   * - ``config`` seed 11
     - pass
     - 77 of the 180 writes on twelve links took effect, ``cfg_dropped`` counts the
       103 others, and the 576 register probes match
   * - ``limits`` seed 12
     - pass
     - 1,149 words compared over 494.6 us
   * - ``saturation`` seed 13
     - pass
     - 201,600 writes in 271,045 cycles, at least 66,070 dropped, ``cfg_dropped``
       65,535

Each new check was seen to fail on a bad input, with copies of the RTL changed outside
the repository or a signal forced in the four-state simulator: a span limit one frame
lower (``timeouts``), a hit count that wraps (``errors``, mask 14), no
``count_mismatch`` for a ``sop`` with ``eop`` (status word 0x33b3000000000000 where 1
is due), a timeout field of 15 taken as 15 (``timeouts``), an address decode that
ignores bit 10 (``config``, no word for the probe of link 2), the window bound one
frame higher (``bursts``, ``frame_span`` of link 1 missing), the RTL of d4838c5
(``bursts``, link 1's new frame 0 lost), the window bound forced on link 8, no
``tag_range`` on link 7, a request register of mask 9 and link 5 never written and
bit 2 of ``MASK_VETO[12][10]`` stuck at 0. A span limit one frame lower does not fail
``overload``, whose packets meet the span check one frame inside it. The checks for the
partition's survivors 19 and 98 failed on their copies (see Coverage and mutants).
The bound of the flood failed in a scratch copy of the bench with 276 packets a link
(``the flood drops only 65126 writes for certain``), where ``cfg_dropped`` read 0xff84.

Overload verdict
~~~~~~~~~~~~~~~~

``overload`` seed 9 failed on d4838c5 with one ``frame_span`` on link 0
(status word 0x3008000000000001). The packet was the third empty frame of the drain,
opened two frames ahead of the present at the link rate. Its word 1 at 46,333 ns met
a search frame of 16 and a span limit of 29 (frame 30 is above it), read inside the
link unit. The partition's newest frame had risen to 29 at 46,317 ns, so every
reference of frames 16 and 17 was due to be dropped, and the scan passed them at one
row in two to four cycles: ``S`` became 17 at 46,877 ns and 18 at 47,405 ns. The model
had passed every dropped reference in no time and took ``S`` as 17 or more. The
Interface specification gave no pace for dropped references, so neither side broke a
stated rule. The specification now states, in Window search, that a dropped reference
holds ``S`` until the search passes it, at two bins or more every four cycles, and the
model paces its slowest search so. That packet is then undecided, and the drain of
``overload`` sends its empty frames one a frame. The RTL is not at fault.

Verilator
~~~~~~~~~

In Verilator, the bench of de61410 failed ``bursts`` seed 5 where the four-state
simulator passes: link 4's last word of frame 2, sent in the remap window at
a timestamp reset, was lost (first failing search at external timestamp 0x99). A trace
of that build showed the design taking ``exp_ts_reset`` one experiment edge before
the edge that the bench recorded as the sampling edge, because the bench changed the
pulse at an edge and Verilator let the design take the new value there. The bench now
changes every experiment pulse 1 ns after an edge. With that, all eleven runs pass in a
Verilator build of our own (``--binary --timing``, the kit's SRAM model, ``-O0``), with
``search_interval_cycles`` 4.000 and ``fifo_words_released`` 416. That build took 114 s for the eleven runs, 39 s of them in
``config``. The sign-off build (``-O1``) ran ``bursts`` about 6.6 times faster than
this one, which puts the eleven runs near 17 s, inside the 40 s that the sign-off
command allows, but this was not measured. The sign-off command's bench, coverage and
mutant checks were not run on this bench.

Bench build size
~~~~~~~~~~~~~~~~

Verilator copies a timed task into every place that calls it and unrolls loops
with constant bounds, all into the routine of the process that runs them. Each
test therefore runs in a process of its own (``TEST PROCESSES`` in the bench),
and the bench keeps its loops over links, masks and probe bins on variable bounds
and queues a packet's words from one call. On 08ca943 the largest routine holds
47,000 lines of C++, and a build as the sign-off command makes it (Verilator
5.046, C++ at -O1, four jobs) took 2 min 26 s on an otherwise idle machine. With
every test called from the main process, as up to 660c9fb, that routine held
235,750 lines in one 18 MB file. A single process serving every traffic call
moved words by one cycle against the other processes and failed ``errors``, so
it is not used.

Coverage and mutants
--------------------

The sign-off coverage check needs every run to pass. On the bench of 5624e2f its run
on the top (``signoff run signoff/l0tp_top.toml --only coverage``, 23 minutes on three
cores beside two whole sign-off runs) passed lines and branches with 99.24% of lines
and 98.34% of branches, and CI now runs the check at both levels. The partition's
whole sign-off run of 363fcaa had given 99.42% and 97.52%. Its run on the bench of
de61410 stopped at the Verilator failure of ``bursts`` above, and its run on 193fc3a
was stopped unfinished. The Verilator build above with line coverage, on the bench before a66b2e8, which draws
the same stimulus, counted by our own reading of its data (each module's instances as
one), gives the figures below.
They are estimates and not the sign-off figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top (all RTL)
     - 1,577 of 1,586 (99.4%)
     - 744 of 755 (98.5%)
   * - partition (``rtl/part``, ``rtl/common``)
     - 871 of 871 (100%)
     - 365 of 371 (98.4%)

What stays unreached can be reached by some input, so no exclusion is proposed: the
16-bit wrap of the bin in ``l0tp_bin_expand`` (after 1,024 internal frames, 1.6 ms),
the deeper entries of ``l0tp_search_track``, the saturation of the error counters and
of ``refs_dropped`` and ``cfg_dropped`` at 65,535, one arbitration arm of the relay,
one arm of the partition merge and the scan leaving reference mode with reads
pending. The ``saturation`` run, which came later, saturates ``cfg_dropped`` and sends
traffic after internal frame 1,024, but no coverage was measured on it. It is not one
of the sign-off runs, so the sign-off coverage check will still list the saturation of
``cfg_dropped`` and the wrap as unreached.

The mutant check ran once at the top (``signoff run signoff/l0tp_top.toml --only
mutants -j 3``), on the RTL of 363fcaa and the bench of 01df3fa. It took 43 min 22 s of
wall time at 200% CPU on 3 jobs, 5.6 GB at most, of which about 22 minutes built the
bench. It caught 19 of 30 mutants over all modules (63%, the bar is 26), with 2 others
proved equivalent, and 15 of 20 in control logic (75%, the bar is 14), with 1 proved
equivalent. At that length the check cannot run in CI on every landing within the
30-minute aim. The partition's mutant check was not run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - window bound of the remap forced on link 8
     - every link opens a frame in the remap window at one reset; the forced copy fails
   * - no ``tag_range`` on link 7
     - a tag of ``TRACK_SLOTS`` or more on every link; the forced copy fails
   * - ``MASK_REQ[9][5]`` never written, ``MASK_REQ[11][4]`` written on every other
       write, bit 2 of ``MASK_VETO[12][10]`` stuck at 0
     - the register probes of the config run; the forced copies of the first and last
       fail
   * - ``refs_dropped`` of partition 3 also cleared at the ``cfg_dropped`` snapshot
     - drops in every partition across two bursts; the forced copy still passes
   * - timeout scan of the tags wrapping early on link 3
     - an open packet on every tag of every link, each closing as late; not rerun
   * - ``ts_event`` of the crossing without reset
     - a core reset in each of the eight cycles after a timestamp reset; not rerun
   * - a write taken in a scan phase, a synchronizer stage inverted, a constant of the
       search queue's shift, a scan limit and the two-bin read of the scan, a slot's
       recent-write flag, one scan slot bit
     - none; they change timing that no port shows or need more than a thousand frames
   * - bit 7 of a link's newest frame
     - the dropping side of the span drop in ``limits`` (survivor 31 of the draw on
       ef6613a below)

On 2026-12-24 the mutant check ran at both levels on the bench of efb1306 (part 20 of
30, top 24 of 30) and on the bench of 5624e2f, which adds the ``limits`` run and a
bin-range case in ``errors`` (part 26 of 30, top 26 of 30, control logic 16 and 17 of
20). The run record of that day lists each survivor and the test that now fails on it.

The partition's mutant check on the RTL of 022dd53 and the bench of d1d0626 caught 24
of 30 mutants in its draw over all modules, under the bar of 26, and 15 of 22 in control
logic with 2 proved equivalent. We rebuilt each survivor as a copy of the RTL outside
the repository, on the named link of every partition only, and ran all twelve runs in
the four-state simulator with the bench before the cases below, and at least the three
runs that they change (``latency``, ``timeouts``, ``limits``) with the bench after. Where a
survivor names no slot, every slot was tried, and for the row index of 21, index 0. A compare with zero takes
the constant as one signed bit after width reduction, so "bit 0 of a constant
inverted" there compares with -1.

With these cases (bench of b1155df) the partition's mutant check (``signoff run
signoff/l0tp_part.toml --only mutants -j 4``, 47 minutes) caught 28 of 30 in the draw
over all modules (93%) with 1 more proved equivalent, and 18 of 20 in control logic
(90%) with 2 proved equivalent. Survivors 19, 21, 90 and 98 remained. Since then
``config`` checks the relay's order in one partition, and the ``saturation`` run of the
simulator regression floods one partition's relay. We rebuilt 19 and 98 as copies of
the RTL outside the repository, and each fails the run named below with the new bench.
``saturation`` is not a sign-off run, so the sign-off's mutant check will still list
19, and 90 and 21 stay as well. That check has not been rerun on this bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 12, bit 2 of the difference in the ``newer_2_0`` compare of the partition
       frontier stuck at 0
     - equivalent: a signed compare with zero reads only bit 8 of the nine-bit
       difference; the copy passes all twelve runs
   * - 17, the flush of a closed slot fires while a word is in stage 2 (link 0)
     - ``limits``: the packet left open on tag 0 beside the tag 3 stream now holds one
       primitive, which stays in its slot until the late check closes it. On the copy
       link 3 loses it: ``expected physics bin 1353 word 000013b700000549``, no word
       of that bin
   * - 19, ``cfg_dropped`` of the partition saturates at 0xfdff
     - ``saturation``, in the simulator regression only: it needs 65,536 lost writes in
       one partition within one burst, and fewer than 512 in the other three, since the
       top sums the four and saturates. Links 0, 1 and 2 flood the relay for 271,045
       cycles, and at least 66,070 writes are dropped. On the copy ``word
       3f0300000000ff36, expected status bin 87426 word 3f0300000000ffff``. The run adds
       2.2 ms of simulated time, more than the twelve sign-off runs together, so the
       sign-off's mutant check does not run it and will still list 19
   * - 21, the scrub count of one row index on link 1 starts at 16 after reset
     - equivalent within the specification: the start changes only the order of an
       index's rows, which the Link unit description leaves free. Both orders clear
       all 32 rows in any 32 scrubs of an index in a row, so a row of one can stay
       until its generation returns (256 frames) only where the index gets fewer than
       32 scrubs in that time, and then the RTL leaves rows as well. A probe of link
       4's scrub in a scratch bench (not a check), with no reference link while link
       11 completes a frame only every 12 frames, so that the search frame jumps 12
       frames at a time, counted 91 to 283 scrubs for each index over the 312 frames
       of the run. The copy for index 0 passed all twelve runs of the old bench and
       was not rerun
   * - 22, no immediate write of a packet's last bin (link 1)
     - ``latency``: links 9, 10 and 11 now take turns to close the frames. The bin waits
       for the flush and holds the frontier two cycles longer: ``derived frame close 5
       cycles on link 10 is above 4``
   * - 25, the late check reads another slot's state for one slot (link 1), and the
       control survivor 107, a slot's recent-word flag never cleared (link 2)
     - ``timeouts``: no word follows the open packets on every tag for 15 frames. A
       slot that the check passes over then holds the search until the next word on
       its tag, and the packets sent after the quiet frames lie beyond the span. The
       copies for slots 1 and 2 of 25 and slots 0 to 2 of 107 passed the old bench,
       and all eight now fail at the first search of those packets (``expected
       physics bin 4993 word 0000165500001381``). The copies for slot 3, and for
       slot 0 of 25, failed ``errors`` or ``timeouts`` before
   * - 90, bit 29 of the scan pointer stuck at 1 (link 1)
     - none, not observable at the block's ports: the bit reaches only the upper half
       of the partition's reference bin and watermark, of which the top takes the 16
       low bits, and the partition has no bench of its own. Only the partition merge's
       assertion ``a_bin_rises`` reads all 32 bits. It fires in ``workload``, so the
       four-state run exits with status 1 after ``BENCH PASS`` and ``make sim`` fails
       the copy, but the mutant check leaves assertions out
   * - 98, the relay's round-robin pointer not moved by a write of link 0
     - ``config``: the copy takes every write within three cycles, so none is lost, and
       only the order between links changes. The Interface specification leaves that
       order free, but the Partition interface fixes it. After a write of link 0 alone,
       links 0 and 1 write ``MASK_ENABLE`` in one cycle, and the copy keeps the value of
       link 1, which turns mask 0 off: ``word 187 at 32397.0 ns is 000802e20000046a,
       expected physics bin 1088 word 0000182c00000440``. The copy passes ``config``
       without the case
   * - 101, a word past its timeout does not close its packet (link 2)
     - ``timeouts``: the packet that sends at the link rate past its timeout now runs on
       every link. On the copy link 5 counts no ``closed_tag``: ``word
       3152000000000000, expected status word 3152000000000124 or up to 10 more``
   * - 110, the ``sop`` compare with ``next`` against -1 instead of 0 (link 0)
     - ``limits``: only a ``sop`` of frame ``next`` - 1 loses its below flag, and word
       1 compares the frame with ``next`` again on nine bits, which agrees unless
       ``next`` has passed the frame by more than 256 frames. Every link now reopens
       the frame that it opened last and sends word 1 about 260 frames later. On the
       copy link 0 accepts the packet: ``word 3006000000000001, expected status word
       3006000000000000`` (``frame_skipped``). The copy passed all twelve runs of the
       old bench

The top's mutant check on the RTL of 022dd53 and the bench of b1155df caught 25 of 30,
one under the bar. We rebuilt survivor 2 the same way, on link 1 of partition 1 only
(link 4). It passed all twelve runs of the bench of cdaba48, and fails ``timeouts``
with the case below, which adds 78 us to that run. The other survivors were not
rebuilt.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 2, every word in stage 2 that is not a ``sop`` taken as a data word (link 4)
     - ``timeouts``: the extra data word reaches the ports only as a ``count_mismatch``
       beside ``late_close`` and ``closed_tag``, when the first word past a packet's
       timeout also ends it before its count. A packet that pauses is closed by the late
       check first, and which word of a packet sent at the link rate comes first past
       the timeout is open at the ports by about 20 words. Every link now sends 21 such
       packets, two frames apart, with the ``eop`` one word later each time, and the
       model lets its closing word count ``count_mismatch`` or ``late_close``, never
       both. On the copy link 4 counts both once: ``word 314900000000000d, expected
       status word 3149000000000007 9 shared with late_close``. The copy also fails
       with seeds 21, 22, 23 and 25
   * - 27, a constant of the search queue's shift (``entry_kind[i+1]``), 0, a scan read
       of the time buffer not served outside the write phases (link 3), 24, a synchronizer stage of the crossing
       inverted, and 25, ``ts_event`` of the crossing without reset
     - not rebuilt or run. 24 and 25 are answered in the table of the top above

The top's function run of CI on 1826539 (``signoff run signoff/l0tp_top.toml --only
lock,design,bench,coverage,mutants -j 5``, the bench of 24baae6) then caught 26 of 30,
the bar, with survivors 0, 24, 25 and 27 left, and 17 of 20 in control logic, with
survivors 96 (``slot_touched[k]`` stuck at 0 in the late close of link 1 of partition
0), 98 (bit 2 of ``scan_slot`` of a time buffer stuck at 0) and 100 (``!limit_diff[14]``
stuck at 1 in the scan's read enable). The check failed only on the pending row that
listed its miss, which is removed. Survivors 96, 98 and 100 were not rebuilt or run.

We then rebuilt all seven survivors of that run as copies of the RTL outside the
repository, each changed in the named instance only, and ran the twelve runs on each in
the four-state simulator. All seven passed the bench of 934ac6e. Two now fail with the
cases below, three are equivalent at the ports, and two stay open. In our Verilator
build of the new bench (``-O0``), with each change switched on by a plusarg of its own,
the copies of 100 and of 96 (each slot alone) fail ``latency`` seed 2 and ``timeouts``
seed 4 as below, and the other five pass all twelve runs. The top's sign-off mutant
check on the bench of 65320bf (``--only lock,design,bench,coverage,mutants -j 5``, run
record Third whole sign-off) then caught 26 of 30 over all modules, as before, and 19
of 20 in control logic, against 17: survivors 96 and 100 are caught, and 0, 24, 25, 27
and 98 remain. The partition's function checks on the same bench (``--only
lock,design,bench,coverage,mutants,gatesim -j 6``, run record Port rows and fourth whole
sign-off) caught 28 of 30 over all modules, with one more proved equivalent, and 19 of
20 in control logic: the partition's survivor 98 is now caught, and 19, 21 and 90
remain.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 100, ``!limit_diff[14]`` stuck at 1 in the scan's read enable (link 3)
     - ``latency``: the scan limit lies below the pointer only when ``W`` rises while
       the scan of a reference link waits at the frontier, and no run raised ``W`` after
       its setup. The run now writes ``W`` = 1 after its measured frames and sends
       three more frames. On the copy link 3 reads on past the limit into rows not yet
       written and loses its later references: ``expected physics bin 1805 word
       000013510000070d`` with seed 2, and seeds 1, 3, 5, 7 and 9 fail alike. The
       case adds 3.8 us to the run
   * - 96, ``slot_touched[k]`` stuck at 0 in the late close (link 1)
     - ``timeouts``: the flag matters only for a word that reaches the slot in the
       cycle after the late check has read it, when the core's current frame passed the
       packet's timeout in the word's own cycle or the two before. The check then
       closes the packet and the word, which also finds it late, closes it again, so
       ``late_close`` counts twice. The 32 packets meet that cycle on every tag twice,
       at different points of the close. Copies with the flag ignored for one slot at a
       time, for each of the four slots, fail with seeds 1 to 6, for example ``word
       3019000000000022, expected status word 3019000000000020`` (34 late closes on
       link 1 where 32 are due). The case adds 60.7 us to the run
   * - 27, bit 0 of the constant in ``entry_kind[i+1]`` of the search queue
     - equivalent at the ports. The copies for entries 0 and 1 fail ten and eleven of
       the twelve runs in the four-state simulator. For entry 2 the copy keeps entry
       2's kind at a pop instead of taking entry 3's, which matters only when all four
       entries are valid. Entries enter only in the
       search slot, once in four cycles, a search leaves nine cycles after it enters
       and a burst entry two cycles after, so the queue never holds more than three. A
       probe of the queue in ``bursts`` saw three entries at most and a search life of
       exactly nine cycles. The copy passes all twelve runs
   * - 24, first stage of the timestamp toggle's synchronizer inverted
     - equivalent at the ports: events and offset loads are taken from a change of the
       synchronized toggle, and from the second cycle after the core reset both the
       synchronizer and the last-seen register carry the inverse of their values, so
       every change is the same. The extra change in the first cycle falls in the three
       settle cycles without detection, and the offset that it loads is loaded again
       before the time is valid. The copy passes all twelve runs
   * - 25, ``ts_event`` of the crossing without reset
     - equivalent at the ports: detection is off during a core reset, so the flop loads
       0 at the first clock edge of the reset, and its only load, the count of
       timestamp resets in a burst, is held clear by the same reset together with the
       burst state that gates it. The copy passes all twelve runs, among them the core
       resets in each of the eight cycles after a timestamp reset
   * - 0, a free phase-3 slot never taken by the scrub (link 3), and 98, bit 2 of
       ``scan_slot`` stuck at 0, which takes away the reserved scrub slot (link 4)
     - open. Both only slow the scrub, which writes rows of retired frames that are not
       reopened, so they show at the ports only as a stale entry read in an empty bin
       256 frames after it was written. Without its free phase-3 slots the scrub still
       has the reserved slot, six rows in 200 cycles, and without the reserved slot it
       still has every slot that the window reads, the writes and the scan leave free.
       A copy can leave a row until its generation returns only if the link's port
       stays busy in the other slots through most of the 256 frames: a search every
       four cycles under ``W`` = 1 and a write in every phase 2, for 98 also a scan read
       in every phase 3, and for 0 a search that passes frames faster than the frame
       rate, since the reserved slot alone clears an index within six turns at that
       rate. Such a run would last more than 410 us at full load, about a fifth of all
       twelve runs, and was not written. Both copies pass the twelve runs of the new
       bench

The RTL of the port mends (ef6613a) moved the draw. CI's function run of the top on
ef6613a (``--only lock,design,bench,coverage,mutants -j 5``, the bench of ef6613a)
caught 22 of 30 over all modules, with 2 more proved equivalent, under the bar of 26,
and passed control logic with survivors 97 and 98. The partition's function run passed.
We rebuilt each survivor as a copy of the RTL outside the repository, changed in the
named instance only, and ran every run of ``tb/runs.txt`` on it in the four-state
simulator. Three of the eight change no output at the ports, one only slows the scrub,
and one shows only for events that the Interface specification lets be lost, so at
most 25 of this draw can be caught; ``signoff/pending`` lists the miss. The other three
now fail a sign-off run each with the cases below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 12, bit 0 of the entry offset inverted in the write queue's ``entry_used``
       (link 3)
     - ``latency``: a queued write of the frame's last row leaves before the first scan
       read of that frame can come, so the guard never has to hold a read, and the copy
       cannot read a stale row. It holds the scan two cycles for the entry already
       written instead. Link 3 now completes four frames with its reference in the last
       word and a write of its next packet behind it, once in each cycle of the
       schedule, and the close at the ports must equal that of one primitive. On the
       copy: ``frame close 4 cycles at the block's ports, against 3 after one
       primitive``; seeds 3, 5, 7, 11 and 23 fail alike
   * - 31, bit 7 of link 7's newest frame stuck at 0 in partition 2's compare
     - ``limits``: link 8 hits bins 0 to 62 of a frame and closes it last, and link 7
       opens the frame 13 above it 60 cycles later, with bit 7 of its internal number
       set. The later bins, which the scan reads after that, must be dropped and
       counted in ``refs_dropped``. On the copy partition 2's newest frame reads as
       link 6's and they are searched: ``word 810 at 218165.0 ns is
       0000188a000020a2, expected burst end bin 10288 word 2000000000002830``
   * - 10, ``refs_dropped`` of partition 3 also cleared at the ``cfg_dropped`` read
     - ``overload``: in steady overload partition 3 never drops between the reads of
       selects 30 and 31, since the status set comes about 135 cycles after the burst
       end and the scan of the reference link stalls while its queue is full of
       references that it keeps. The run now ends with a case timed from a burst-end
       word, in which partition 3 drops 13 references from about 5 cycles before the
       read of select 30 to after that of select 31. On the copy: ``word 2755 at
       133061.0 ns is 3f01000000000006, expected refs_dropped of 13 less 5 counted
       early, bin 5260``, also in our Verilator build; closing the held frame anywhere
       from 44 to 61 cycles after the end word fails the copy (54 is used)
   * - 21, the event store's scan bin taken from the time limit while the head waits
       with the store empty
     - none: the scan bin then lies higher, and only an event that comes 16 frames or
       more above the waiting head is kept where the RTL loses it. The Interface
       specification (Experiment inputs) lets an event further than 14 frames ahead of
       the search be lost, so no run may require the loss. The copy passes all runs
   * - 25, first stage of the toggle synchronizer inverted; 26, ``ts_event`` without
       reset; 28, bit 0 of the constant in ``entry_kind[i+1]`` for entry 2
     - equivalent at the ports, as survivors 24, 25 and 27 of the top above. For 28 a
       probe of the search queue saw three entries at most in ``latency``, ``bursts``,
       ``burst_events`` and ``saturation``; for 26 a copy that also holds ``ts_event``
       at 1 through the power-up reset passes all runs, since the burst state that gates
       its only load is clear after a reset
   * - 0, a free phase-3 slot never taken by the scrub (link 3), and the control
       survivors 97, bit 2 of ``scan_slot`` stuck at 0 (link 4), and 98, the scan's
       two-bin read off (link 7)
     - open, as 0 and 98 of the top above; the two-bin read only slows the scan


The partition's whole run on the same RTL and bench (run record Port defects and the
second layout) passed the mutant check with 26 of 30 over all modules, with 1 more
proved equivalent, and 17 of 20 in control logic, with 2 proved equivalent. We rebuilt
its survivors the same way, changed in ``u_part0`` only.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 18, ``top_low_q`` inverted in ``refs_clear``, so that ``refs_dropped`` clears at
       the ``cfg_dropped`` read instead of its own
     - ``overload``: the counter-read case runs a second time with partition 0's links
       (link 4 holds the frame, link 0 gives 13 references, link 2 opens frames ahead).
       On the copy: ``word 3009 at 171397.0 ns is 3f01000000000008, expected
       refs_dropped of 13 less 4 counted early, bin 6796``. A close of the held frame
       from 50 to 59 cycles after the end word fails the copy (54 is used)
   * - 26, bit 2 of link 0's newest frame lost in the register's hold
     - ``limits``: link 1 hits bins 0 to 62 of a frame and closes it last, and link 0
       opens the frame 13 above it, with bit 2 set, 60 cycles later; the later bins must
       be dropped. On the copy: ``word 831 at 226229.0 ns is 00001180000021e2, expected
       burst end bin 10608 word 2000000000002970``
   * - 19, ``cfg_dropped`` saturating at 0xfdff
     - ``saturation``, in the simulator regression only, as above
   * - 22, bit 4 of a constant in the write of a scrub count (link 1)
     - equivalent within the specification, as 21 above: it changes only the order of an
       index's rows in the scrub
   * - 90, bit 29 of the scan pointer stuck at 1 (control)
     - none, as above
   * - 93, ``!frame_below_next`` inverted in the at-base flag of link 2 (control)
     - ``bursts``: at a fifth timestamp reset every link sends an empty packet of the
       frame two above the current one, whose word 1 comes inside the remap window, and
       each must count ``frame_span``. The copy accepts link 2's: ``word 1299 at
       110693.0 ns is 3026000000000001, expected status bin 5604 word
       3026000000000000``; 13 ``exp_clk`` phases and 21 more seeds fail alike
   * - 100, ``!limit_diff[14]`` inverted in the scan's two-bin read (link 0, control)
     - none: with the scan limit above the pointer the scan reads one bin at a time,
       which changes only timing, and below it no read is issued. The copy passes all runs

The whole sign-off runs on 08ca943 (run record Bench build time and the recorded
sign-off runs) ran the mutant check on this bench in the sign-off command's own build.
At the top it caught 25 of 30 over all modules, with 2 more proved equivalent, and 18
of 20 in control logic. Survivors 10, 12 and 31 are caught, and 0, 21, 25, 26 and 28
remain for the reasons in the first table above, so the miss stands in
``signoff/pending``. The partition's run and its ECO run each caught 28 of 30 over all
modules, with 1 more proved equivalent, and 18 of 20 in control logic, with 2 proved
equivalent. Survivors 18, 26 and 93 are caught, and 19, 22, 90 and 100 remain.

Survivor 22 of the top's draw on the span-drop RTL, ``newest_lagging`` of the partition
frontier never set in ``u_part3``, is caught by ``limits``, which requires drops by the
first case of the rule in every partition. Copies of the RTL outside the repository with
the flag never set in every partition, in ``u_part3`` alone and in ``u_part1`` alone each
fail both ``limits`` lines of ``tb/runs.txt``, the last two with seeds 1 to 9 as well.
The copies for ``u_part3`` and ``u_part1`` search every bin of their frame: ``word 873 at
244981.0 ns is 00001ae0000025e2, expected burst end bin 11568 word 2000000000002d30``
and ``word 852 at 233205.0 ns is 00001467000023e2, expected physics bin 9344 word
0000112600002480``. The top's function runs on this bench then catch 25 of 30, and the
survivors are 0, 21, 26, 27 and 29, the five of the draw on ef6613a below under new
numbers (0, 21, 25, 26 and 28 there).

Planned size
------------

The specification's limits plan 52,000 cells for ``l0tp_part`` and 56,000 for
``l0tp_top``, twice the requirements' estimates of 26,000 and 28,000. That is on purpose:
the planned size is a ceiling at twice each level's estimate, since synthesis settings
alone move the count by half, and the sign-off size check allows 1.5 times it. Our
counts lie near the estimates (24,320 logic cells a partition on the RTL of the word-1
fix), so the size check does not bind and is not a miss.

RTL freeze
----------

The RTL is frozen at 022dd53, the last commit that changed ``rtl/``. Both levels were
built from it to GDS, the sign-off command was started in full on each level (the
partition's run ended, the top's was still in its DRC when the freeze was declared),
and the own checks, the bench and the coverage check ran on it, as the run record
First whole sign-off gives. From here on an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its commit message names that reason. The bench,
the constraints and the flow are not frozen. The top's first whole run to end came later,
on the layout of the flow of 260dc8b (run record Third whole sign-off).

Two RTL changes came after the freeze, each with its reason in its commit message. The
tracking table's check at word 1 was fixed for the listed miss below (Open faults), and
the top's configuration store became a latch array for the die-area goal (Top level
microarchitecture, section Configuration, and the review rows of the Design review). Bench, coverage
and mutants are run again at both levels on the new RTL.

Open faults
-----------

One fault of 022dd53 was found while answering survivor 110 and is fixed after the
freeze. The tracking table checked a frame against ``next`` on all bits only at the
``sop``, and at word 1 on the nine low bits, so it took a frame more than 256 frames
below ``next`` for one above it. The Interface specification makes the check when word 1
arrives, and gives no limit on the time from the ``sop`` to word 1. The round-robin read
that times slots out now also marks a slot once ``next`` has passed its frame, so that
word 1 finds the frame below ``next`` however late it comes (Link unit, section Word
pipeline). The case of frame ``next`` itself, on every link with word 1 about 260 frames
later, was the listed miss (``+word1_gap_at_next``). On 022dd53 the ``limits`` run with
it failed because link 0 counted ``frame_skipped`` instead: ``word 3006000000000001,
expected status word 3006000000000000``. It now passes, and it is the ``limits`` run of
the sign-off bench at both levels. ``make sim`` keeps both cases, frame ``next`` - 1
(``+test=limits +seed=12``) and frame ``next``.

The ``timeouts`` run with seed 24 in place of 4 failed on 022dd53 with ``word 399 at
142797.0 ns is 000010e80000163e, expected burst end bin 5694 word 200000000000163e``.
The fault was in the reference model. In that run's packet-ahead case the packets
are queued before the burst end is pulsed, so the burst's bins are not kept free,
and link 0 had a primitive at bin 62 of frame 88 (bin 5694, fine time 0xe8), the
burst end's own bin. The merge sends a burst end after the references of its bin
(Top unit, section Merge rule). The design sent the physics word at 142797 ns and
the burst end at 142813 ns, and counted the word in that burst's ``triggers`` (78).
The model put every burst event ahead of the references of its bin, and the checker
swaps a burst word and a physics word only when they are adjacent in the expected
stream, so it could not move the physics word across the 125 status words. The
model now puts a burst end after the references of its own bin, and a burst start
and a timestamp reset ahead of them.

With that model, seed 24 and all twelve runs of ``tb/runs.txt`` pass in the
four-state simulator, with the same summary lines as before, and the ``limits`` miss
fails as before. Of seeds 1 to 40 of ``timeouts``, seeds 18 and 24 failed this way
with the old model, and all 40 pass with the new one. A scratch copy of the merge
that sends a burst end ahead of the references of its bin passes seeds 18 and 24
with the old model, and failed both with the new one at the next burst's
``triggers`` word (``3f0400000000004c`` at 180141 ns with seed 24).

With the cases at the end of ``bursts``, that copy failed ``bursts`` seed 5 at the next
burst's ``triggers`` word (``3f04000000000003`` at 115477 ns, two words counted). It
sends the physics word of the end's bin (``000019aa00000164``, bin 5348) after the 125
status words, and the checker let that word pass through them. The checker now keeps
a physics word of an end's bin ahead of the end, so the copy fails at the burst-end
word itself (word 1231, ``2000000400000164`` at 106501 ns), and so it does with
``bursts`` seeds 1, 2, 3 and 21 and with ``timeouts`` seeds 18 and 24 (word 406 at
142781 ns and word 399 at 142741 ns). A scratch copy of the block whose trigger
output moves that physics word behind the third status word passed ``bursts`` seed 5
with the old checker and fails with the new one at word 1231, and the same copy
without the move passes. A copy that sends a burst start after its bin's
references fails at the search three bins later, where mask 15 fires
(``080014a4000000e7`` at 103413 ns). The model also counted a reference dropped at a
burst end's bin in the next burst, while the RTL counts it in the burst that ends, as
the Merge rule gives, since the end waits until every watermark has passed its bin.
The model now counts it before the end. With the old count ``bursts`` fails at
``refs_dropped`` (``3f01000000000001`` at 115453 ns, 0 expected). The twelve runs also
pass in our own Verilator build of this bench with the new checker (``-O0``), and in
the four-state simulator ``timeouts`` passes with seeds 1 to 40 and ``bursts`` with
seeds 1 to 3, 21, 22 and 40 to 55 and at every experiment clock phase from 0 to 24 ns
in 1 ns steps. Seed 24 is no longer a listed miss. The mutants, the copies above and
the seed sweeps were not run in Verilator.

One fault was found by reading the tracking table and is now fixed. The late check
visits each of the ``TRACK_SLOTS`` = 4 slots once every four cycles, and it skips a
slot that took a word since its last visit. A packet that kept sending on its tag at
the link rate was therefore not closed as late, although the section Frames and the
span of the Interface specification closes it once the current frame exceeds
``F + T``. The end of the ``timeouts`` run sends such a packet on links 0, 3, 6 and 9,
one cycle apart, and since the survivor cases above on every link. On the tracking
table of 110fda8 the run (with the four links) fails at the first physics word
that counts a word sent after the close (link 0, bin 32 of the packet's frame). In a
run with debug output, links 0, 6 and 9 counted no late close and no closed tag, and
only link 3, at one phase of the check, was closed. Since 022dd53 every word compares
its slot's frame with the current frame less ``T``, and a late word closes its packet,
as the Link unit description says. All twelve runs pass there.

The model leaves about 300 ns around the close undecided, so up to ten words of the
stream may fall on either side of it. The case makes those words unable to change a
bin, and the checker allows ``closed_tag`` up to that many words more. This stream is
run only with ``T`` = 2 on tag 1.

The run then ends with a ``sop`` on a tag whose packet is past its timeout. Every link
leaves a packet of frame n open and idle, first under ``T`` = 3 on tags 2, 3 and 0,
then under ``T`` = 6 with the tags rotated, each in a burst of its own. The next word
on that tag is the ``sop`` of frame n + 1, which is then ``next``. Links 0, 3, 6 and 9
send it once the close is certain, so their status words must show ``late_close`` 1
and ``sop_open`` 0. The other eight links send it 36 ns apart across the interval in
which the core may see the frame pass n + T (18 ns later in the second burst), and
there the checker requires exactly one of ``sop_open`` and ``late_close`` for each
link. The bins of both packets must stay on every link, which masks 14 and 15 show in
the searches of links 0 and 6. With seed 4, a probe of the tracking tables outside the
bench saw the ``sop`` of link 5 find its packet late in both bursts, links 1, 2 and 4
count ``sop_open``, and the late check close the other packets. A copy of the tracking
table that counts ``sop_open`` for a ``sop`` that finds its packet late fails the run
at the ``late_close`` word of link 5 (0x3159000000000001 where 0 is due) with seeds 1
to 9, and passes the bench without this case at seed 4. A model that counts
``sop_open`` for a ``sop`` after a late close fails at the ``sop_open`` word of link 0.

Which side of the close a ``sop`` in that interval falls on is not seen at the ports,
so a tracking table that counted ``sop_open`` instead of ``late_close`` for a late
``sop`` would still pass. A late ``sop`` on a packet that kept sending is not run.

Random starts
~~~~~~~~~~~~~

The sign-off gate-level runs start every register and bench variable at random. On
the partition's netlist of 5624e2f the top's merge and trigger FIFO assertions fired
at the first clock edge, before the reset had acted. With the assertions off, the
same runs then failed the ``latency`` run with no trigger words. A random start can
hold a reset synchronizer's output low already, and an asynchronous reset acts in
simulation only on a falling edge, so the registers behind it kept random values,
the configuration registers among them. Since d635d14 the bench holds both resets
inactive for four cycles of each clock, so that the synchronizers release, and then
lets them fall. The assertions and the output monitor judge nothing until then. In
our Verilator build of 022dd53 with that bench, all twelve runs pass, and
``workload``, ``latency``, ``errors``, ``timeouts``, ``bursts`` and ``fifo`` also pass
from random, all-zero and all-one starts.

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
* The Interface specification states neither the sustained configuration rate nor the
  relay's capacity. The bench writes at the link rate on two links of one partition and
  expects no loss, since the conflict table applies both, and on all twelve links, where
  it checks only that each write takes effect or is counted. The Partition interface
  gives the relay's rate of one write in two cycles, which ``saturation`` takes as the
  bound on its drops.
* The Interface specification gives no port behaviour in test mode, and does not say
  that test mode loses the configuration. The bench judges no port while ``test_mode``
  is high and resets the core after it. ``scan_en`` reaches no flop in the RTL, so
  ``cfg_store`` only drives it.
* Which match takes a new ``DOWNSCALE`` written within a burst is not stated.
  ``cfg_store`` halves it in each sweep, so that the count under way ends on a multiple
  of the new value under either reading.
* The start of a search is not seen at the ports. The bench takes the completion of its
  frame as the earliest start, so a write must be in force for the searches of frames
  that complete 64 cycles or more after its link word.

Known gaps
----------

* The model takes ``REF_LINKS`` and ``W`` from the configuration at the end of a
  segment, so no run changes either while primitives are in the buffers. Runs change
  only the timeout field of ``CTRL`` mid-run.
* The scrub's order is checked only through rows that must read empty 256 frames
  later (``limits``). A scrub that started each index at another row, as the
  partition's survivor 21 does, is not seen.
* A reference lies on a burst event's own bin only in the cases at the end of
  ``bursts`` (one start and one end with a search at their bin, one end with a
  dropped reference at its bin) and, by chance, in seeds 18 and 24 of ``timeouts``.
  A drop at a start's bin, and a dropped and a searched reference of one bin at an
  event, are not run.
* The checker accepts a physics word of a start's bin ahead of the start, which the
  Interface specification does not allow. Only the downscaled mask of ``bursts``
  catches that order.
* A failing ``triggers`` word prints the model's 0 as the expected value, not the
  count it compared.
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
* The four resets of the ``bursts`` run at which a link opens frames ahead place its
  words by core edges after the edge that samples ``exp_ts_reset``, away from the edges
  where the window or the reset can start. The edges where either can start are not
  driven, so the two-cycle spread of the reset cycle is not tested.
* A run stops comparing at its first failure, so a failing run says nothing of the
  words after its first difference.
* A link that opens frames ahead at the link rate while references are dropped meets a
  span check that the Interface specification leaves open, so ``overload`` drains one
  frame a frame and that case is not checked.
* The model paces dropped references against the newest frame of the whole block, not
  of each partition. In ``overload`` every link opens the same frames, so both agree.
* The model offers a search only the configuration versions written within 20 us of
  its frame's completion. No run holds a search back that long while the
  configuration changes.
* The sign-off runs reach neither the saturation of a counter at 65,535 nor the 16-bit
  wrap of internal bins, as the coverage notes list. ``saturation`` reaches the wrap and
  the saturation of ``cfg_dropped``, but only in the simulator regression, so the
  partition's survivor 19 is caught by ``make sim`` and not by the sign-off's mutant
  check.
* The model takes the search frame as settled 300 ns after the frontier moves. After a
  backlog of several frames the search passes empty frames at about 70 cycles each, and
  the scans read empty rows at one row in four cycles, so a stimulus that opens a frame
  13 above the search frame soon after empty frames can get an expectation of
  acceptance where the RTL counts ``frame_span``, not one of either. The cases of
  ``overload`` and ``limits`` that open such frames first wait until the search has
  reached the present.
* After dropped references the model lets the first kept reference wait two cycles for
  every bin since the last dropped one, counted from its frame's completion, which is
  slower than the RTL. The partition-0 case of ``limits`` adds a kept reference on link 4
  to stay clear of it.
* The write queue's scan guard never holds a read in any run: a frame's last write
  leaves the queue before the first scan read of that frame can come. A change that
  only weakened the guard would not be seen; survivor 12 of the top is caught because it
  also holds the scan for a written entry.
* In ``overload`` a burst's ``refs_dropped`` may exceed the words dropped in it, if a
  later burst's count is short by as much, and none may be left over at the end.
  Before the counter-read case each burst had to match exactly. That case's catches rest
  on one or two drops between the reads of selects 30 and 31, and on the status set
  starting 126 cycles after the burst-end word, which holds while the output FIFO is
  empty at the burst end.
* The upper 16 bits of a partition's reference bin and watermark are checked by no run,
  because the top reads only the low 16 and the partition has no bench of its own. Only
  the partition merge's assertion ``a_bin_rises`` sees them, and the mutant check leaves
  assertions out, so the partition's survivor 90 stays.
* The scrub's rate is not checked. Only ``limits`` reads rows whose generation
  returns, and its 256 frames are quiet, so a scrub that loses its reserved slot or its
  free phase-3 slots still passes (survivors 0 and 98 of the top).
* The 32 packets of ``timeouts`` meet the late check's critical cycle at two points of
  the close on each tag only because a frame is not a whole number of core cycles at
  8 ns (199.6). Another ``+period_ns`` moves those points.

Own checks on the latch-store layouts
-------------------------------------

The RTL with the latch store and the word-1 fix was built to both final
layouts in the build of the commit that the README names. On them the scan
shift check passes on both levels (the latches are not on the chains, and the
store's data register is left out of them by ``SCAN_EXCLUDE``), the reset
check passes on the RTL, the synthesized netlists and the layout netlists, the
outline check and the floorplan checks of both levels pass, and the strict
antenna deck finds no marker on the merged top (2,431 s). The bench of
``make sim`` passes all fifteen runs, the store check among them. The flat
timing check and the IR split check read the sign-off runs' outputs; their
results are in the run record Closure sign-off.

Own checks on the port rows
---------------------------

The port rows of f45e147, the port buffers of 793c203, the resized driver of
f984553 and the grid change of 2986a9b changed the top's layout; the partition
is unchanged. On the final top of 2986a9b (RTL of 022dd53) the scan shift check
(``make check-scan-top``), the reset check on the layout netlists
(``make check-reset-layout``), the outline check, the strict antenna check and
the IR split check pass, and so does the flat timing check, on the parasitics of
the top's sign-off run on 9f0dde3 and of the partition's whole run (func slow
+0.391 ns, fast hold +0.091 ns). The run record Port rows and fourth whole
sign-off gives their figures; the sections below give the runs on the earlier
layouts. The floorplan check's new line (the partitions six rows above the
core's edge) fails on the placed top of 260dc8b.

Scan shift check
----------------

``make check-scan-part`` and ``make check-scan-top`` shift a pattern through every
scan chain of a gate-level netlist after scan stitching. Each level takes its final
netlist once the layout has written one, and until then a netlist written from its
latest layout database (final, detailed route, global route, clock tree, placement). At
the top the partitions are hard macros, so the partition's own netlist stands in for
``u_part0`` to ``u_part3``. The runs use the kit's cell models, the SRAM model and the
bench's clock gate model, in four states and without timing.

The chain tracer (``checks/scan_chains.py``) follows each chain from ``scan_in[n]``
through buffers, inverters and partition chains to ``scan_out[n]`` and counts its scan
flops. It fails on a chain that breaks, forks, loops or ends at another port, on a chain
with flops of two clocks, on a scan flop that no chain holds, and at the top on a chain
``n`` that does not pass chain ``n`` of ``u_part0`` to ``u_part3`` in that order. It
writes the chain list and the bench's include, both marked as generated, into the build
folder.

The bench (``checks/scan_shift_tb.sv``) holds ``test_mode`` and ``scan_en`` high and
every reset port asserted, which ``test_mode`` must override, and clocks both clock
ports at 25 MHz. It shifts a 256-bit pseudo-random pattern into every chain at once and
checks each bit at ``scan_out[n]`` after exactly the traced length, known and equal,
inverted where the chain has an odd number of inverters. A chain that is one flop
longer or shorter than traced fails on about half of its bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains and lengths in flops
     - Result
     - Time
   * - ``l0tp_part``
     - final netlist of the RTL of 363fcaa
     - 0 to 6 666, 7 662
     - pass
     - 1 s
   * - ``l0tp_top``
     - final netlists of both levels (top of 39da3f5)
     - 0 to 6 2,960 (296 in the top, 666 in each partition), 7 2,940 (292 and
       662), 8 120 (experiment clock)
     - pass
     - 5 s

``make check-scan-bad`` must fail. It ties the scan input of the 100th flop of the
partition's chain 3 to 0 in a copy of the netlist. The tracer reports ``net
\g_link[2].u_link.u_table.level_frame[1][3] has no scan load``, and the shift through
the copy with the intact netlist's chain list reports ``SCAN SHIFT FAIL: 1 of 8
chains`` with 121 of 256 bits wrong on chain 3.

The check does not cover capture, timing or hold on the shift paths (sign-off times the
``shift`` mode), clocks in different phases, or fault coverage. The partition netlist in
the top's run is the partition's latest one, not the one whose abstract the top was
built with. The clock gate is the bench's model, not the kit's.

Reset check
-----------

``make check-reset`` runs ``checks/reset_known_tb.sv`` on the RTL
(``check-reset-rtl``) and on the synthesized netlists of both levels together
(``check-reset-synth``). ``make check-reset-layout`` runs it on the stitched layout
netlists that the scan shift check of the top uses.

The bench asserts both resets together at their minimum lengths, with ``exp_clk`` at a
random phase, and releases them. For 2,000 core cycles after the release it sends a
configuration packet, one packet a frame on every link, a timestamp reset, a burst start
and a burst end, with random ``trig_ready``, rare ``trig_choke``, random ``scan_in`` and
``test_mode`` and ``scan_en`` low. From the release on, ``trig_valid`` and
``scan_out[8:0]``, the block's one-bit and handshake outputs in the Interface
specification, must be 0 or 1 at every change and at every falling core clock edge, and
``trig_data`` must be known while ``trig_valid`` is high. Every flop without a reset
starts unknown. Each netlist runs twice, once with the SRAM contents unknown and once
with them random, which the simulator's two-state trial gives to the SRAM model alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - RTL, SRAMs unknown and random
     - pass, 133 words taken (6 physics, both burst words, 125 status)
     - 1 s each
   * - synthesized, both levels, SRAMs unknown
     - pass, the same 133 words
     - 2 s
   * - synthesized, both levels, SRAMs random
     - pass, the same 133 words
     - 53 s
   * - layout, partition final netlist and top at global route, SRAMs unknown
     - fail, ``scan_out[0]``, ``[1]``, ``[2]`` and ``[6]`` unknown for the whole run
     - 5 s
   * - layout, final netlists of both levels of 5445dde, SRAMs unknown
     - pass
     - 3 s

In the RTL and the synthesized netlists ``scan_out`` is tied to 0, so only the layout
run checks it. There each ``scan_out[n]`` comes from the last flop of its chain, and
chains 0, 1, 2 and 6 of the partition end on flops without a reset:

* ``g_link[0].u_link.u_table.g_slot[0].held_id[9]``
* ``u_relay.up_addr[3]``
* ``g_link[1].u_link.u_table.g_slot[3].held_id[14]``
* ``g_link[1].u_link.u_scan.issue_bin[5]``

Since 7d4f66e the scan stitch ends every chain on a flop that reset sets, either
through its asynchronous reset or through a synchronous reset that takes priority over
its enable (a ``$_SDFF_`` or ``$_SDFFE_`` register of synthesis), and never on a
synchronizer's first stage. The partition's chains now end on such flops, for example
``g_link[2].u_link.u_table.cfg_addr[7]`` on chain 0, and the layout run passes.

``make check-reset-bad`` must fail. It removes the reset of ``fifo_reset_q`` in a copy
of the synthesized top, so that the output stage is never cleared, and the run reports
``trig_valid`` unknown from the first cycle after the release and ``RESET KNOWN FAIL``.

The check does not cover each reset alone, a reset in mid-traffic or the outputs during
reset, which the testbench's ``reset_core`` and ``reset_exp`` runs cover. The partition's
own outputs are seen only through the top, and flops without a reset never start from
random known values.

Flat timing check
-----------------

``make check-flat-timing`` times the whole block flat, with every partition path
through the partition's own cells instead of its timing view. It runs one session for
each mode (``func``, ``shift``) and corner (slow, fast), two at a time. Each session
reads the corner's cell and SRAM Liberty views, the top's final netlist and the
partition's final netlist, which defines ``u_part0`` to ``u_part3``, and links the top.
It reads the top's parasitics and then the partition's once for each copy under that
copy's instance path, and the top's constraints of the mode with propagated clocks. The
netlists and parasitics are those that the sign-off command writes for each level
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``), so the slow
corner has maximum and the fast corner minimum RC, and the check runs after the
command in ``make signoff``.

A session fails on negative setup or hold slack anywhere in the block, on a missing or
empty input, on a parasitics line that names an object the netlists lack, on a driver
with loads but no parasitics, on an annotation line that it cannot read and when no
path crosses a partition pin. It reports WNS, TNS and worst hold, the worst paths
through a partition pin by where they start and end (top, partition, top-level port),
and the late clock arrival at every flop and SRAM clock pin by level.
``checks/flat_summary.py`` collects the four sessions and fails if one is missing,
lacks a figure or failed.

We checked the instance-path read once against a single file that joined both levels'
parasitics at every partition pin. On the slow corner both gave the same load on a
partition output buffer (0.281 against 0.282 pF) and a worst setup slack of 0.140
against 0.136 ns.

The run below took the partition's final layout of 03:42 and the top's of 04:02,
with the parasitics of the sign-off command's ``parasitics`` check run alone on each
level. It took 3 to 4 minutes on two threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Worst setup across a partition pin (ns)
     - Worst hold across a partition pin (ns)
     - Result
   * - ``func``, slow
     - -0.241
     - -0.645
     - 0.273
     - -0.241
     - 0.888
     - fail
   * - ``func``, fast
     - 1.693
     - 0
     - 0.102
     - 3.438
     - 0.300
     - pass
   * - ``shift``, slow
     - 6.821
     - 0
     - 0.273
     - 26.877
     - 0.888
     - pass
   * - ``shift``, fast
     - 7.535
     - 0
     - 0.102
     - 28.661
     - 0.300
     - pass

The seven failing endpoints are all ``u_frontier.newest_max`` in the top, from
``front_newest[3]`` and ``front_newest[5]`` of ``u_part0``. On the worst path the
partition's register drives 0.11 pF inside the partition with a slew of 0.68 ns, its
port buffer (``sg13g2_buf_1``) drives the top's ``sg13g2_buf_2``, which drives
0.34 pF, and the endpoint has 0.84 ns of hold cells before it. Timed alone with the
partition's slow view and the same parasitics, the top misses this path by 0.191 ns,
so flat timing adds 0.050 ns to a miss that the top's own sign-off will show. The
flow's final report of the top gives 0.273 ns, because it reads the router's
parasitics at nominal RC and the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Clock pins of ``core_clk``
     - Slow: mean insertion (ns)
     - Slow: against the top's flops (ns)
     - Fast: mean insertion (ns)
     - Fast: against the top's flops (ns)
   * - Top flops (9,932)
     - 2.310
     - 0
     - 0.969
     - 0
   * - ``u_part0`` to ``u_part3`` flops (5,324 each)
     - 2.126 to 2.238
     - -0.184 to -0.072
     - 0.959 to 1.015
     - -0.010 to +0.045
   * - ``u_part0`` to ``u_part3`` SRAMs (3 each)
     - 1.069 to 1.181
     - -1.241 to -1.129
     - 0.507 to 0.563
     - -0.462 to -0.407
   * - Top FIFO SRAM
     - 1.437
     - -0.873
     - 0.610
     - -0.360

Over all 31,228 flops the late arrivals spread by 0.340 ns at the slow corner and
0.111 ns at the fast corner.

On the final layouts of 5445dde, with the netlists and parasitics of the whole
sign-off runs of both levels on 5624e2f (taken while those runs went on), all four
sessions pass in 3 minutes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ns)
     - Worst hold (ns)
     - Worst setup across a partition pin (ns)
     - Worst hold across a partition pin (ns)
     - Result
   * - ``func``, slow
     - 0.272
     - 0.261
     - 0.272
     - 0.749
     - pass
   * - ``func``, fast
     - 1.961
     - 0.103
     - 3.501
     - 0.243
     - pass
   * - ``shift``, slow
     - 6.489
     - 0.261
     - 26.705
     - 0.749
     - pass
   * - ``shift``, fast
     - 7.441
     - 0.103
     - 28.548
     - 0.243
     - pass

The partitions' flops are clocked 0.006 to 0.064 ns before the top's at the slow
corner and 0.035 to 0.077 ns after them at the fast corner, and the late arrivals
spread by 0.295 ns and 0.144 ns over all flops.

``make check-flat-timing-negative`` must fail. It times ``func`` at the slow corner
with ``tests/cases/flat_timing_tight.sdc`` read after the mode's constraints, which
sets 3 ns of setup and 1 ns of hold uncertainty on ``core_clk``. On the same inputs it
reported ``MISS setup slack -3.001 ns``, ``MISS hold slack -0.677 ns`` and ``flat
timing: FAIL (2 misses)``. During development a session with no top parasitics failed
on ``40801 loaded drivers carry no parasitics``.

The check does not time the typical corner, crosstalk or the ``flow`` constraints. The
top's constraints apply, so the partition's port budgets play no part. The scan data
inputs are timed in ``func`` as well, as the Liberty checks them.

IR-drop split check
-------------------

The specification shares the 3% of static drop a rail out as 2.0% inside a partition,
from its TopMetal1 pins, and 1.0% at the top, from the die pins to the partition pins.
The sign-off configuration already holds each level's worst drop to its share (its
``ir`` check with ``ir_drop_pct`` of 2.0 and 1.0), fed at that level's own pins at the
workload's power. ``make check-ir-split`` therefore measures how the two drops add. For
each rail and partition copy it takes the top's drop at the copy's supply terminal and
adds the partition's own worst drop. It fails where the top's part exceeds 1.0% or the
sum exceeds 3.0%, and prints the partition's part against its 2.0% without judging it.

``checks/ir_split.tcl`` runs the static analysis on each level's final layout, the
partition first. The partition is fed over its TopMetal1 pins and the top over its
TopMetal2 straps, which are the block's supply pins (Integration notes, Supply). The
power is a vector-free estimate at the typical corner (1.20 V) with parasitics
extracted in the session. The inputs toggle at the workload's link rate, 0.12
transitions a cycle (a word in four cycles with half of its bits changing) and 0.48 on
``link_valid``, with ``scan_en`` and ``test_mode`` at 0, and the timer carries the
activity through the logic. At the top each copy draws the partition's own estimate.
The estimate gives every copy the same power, although the workload puts both
reference links in ``u_part0``. ``checks/ir_split.py`` reads the two sessions and the
top's terminal voltages.

On the layouts of the flat timing run above, in 3 to 4 minutes on one thread:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition, worst (own 49.84 mW)
     - Top, worst (own 43.59 mW and 4 x 49.84 mW)
     - Top at each copy's terminal
     - Sum
     - Result
   * - VDD
     - 0.55 mV, 0.05%
     - 0.70 mV, 0.06%
     - 0.046%
     - 0.091%
     - pass
   * - VSS
     - 0.63 mV, 0.05%
     - 0.73 mV, 0.06%
     - 0.044%
     - 0.097%
     - pass

``make check-ir-split-negative`` must fail. It gives the top session
``tests/cases/ir_split_heavy_partition.power``, 2.5 W a copy, and reported the top at
2.296% (VDD) and 2.228% (VSS) at every copy's terminal, ``MISS VDD u_part0: the top
drops 2.296% at the partition pins, over its 1.0%`` for each rail and copy, and ``ir
split: FAIL (8 misses)``.

The analysis takes each copy's supply as one terminal, so the sum adds the partition's
worst drop to that terminal's voltage, not to its worst pin. A grid fed over every
strap shows little drop. The drop in the chip's grid up to the block's pins belongs to
the chip. Dynamic drop, current density and the workload's own activity are not
covered here.

Outline check
-------------

``make check-outline`` runs the floorplan check of each level (``flow/check_floorplan.tcl``:
utilization, keep-outs, pin sides, macros, routing layers and scan chains) on its final
layout, and ``checks/outline.tcl`` on the top's final layout for what that check leaves
out. The die must be wider than tall with an aspect within 5% of 1.5:1 (1.425 to
1.575), and the four partitions must stand in one row with channels wider than 0 and
at most 25 um. The die area is printed, marked FAIL over 7.0 mm2, and judged by the
sign-off goal ``die_area_um2``, so this check does not count it.
``checks/outline_summary.py`` fails if a report lacks its verdict or failed.

On the final layouts of 5445dde:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Result
   * - Partition utilization, at most 62%
     - 62.0% (574,893 um2 of cells over 927,443 um2 of core less SRAMs)
     - pass
   * - Top utilization, 20 to 70%
     - 63.7%
     - pass
   * - Aspect, about 1.5:1
     - 3,240.00 x 2,207.52 um, 1.468:1
     - pass
   * - Channels, at most 25 um
     - 20.16 um, all three
     - pass
   * - Die area, at most 7.0 mm2
     - 7.152 mm2
     - fail, judged by the sign-off goal

On the first full pass (partition of 363fcaa) the partition stood at 62.3% and the
check failed. The outline now takes the growth measured from the scan netlist to the
final layout (10.1%), one row more, and the SRAM inputs keep 0.15 ns of extra hold
margin on the tree in place of 0.3 ns, which cut the delay cells from 240 to 138.

``make check-outline-negative`` must fail. It moves ``u_part1`` 10 um east in a copy
of the top's final layout (``tests/cases/outline_wide_channel.tcl``), and the check
reported ``channel u_part0 to u_part1 is 30.16 um, over 25 um`` and ``outline check
failed``, beside the partition's utilization miss.

Strict antenna check
--------------------

The kit's antenna deck takes a whole net as protected once any diode joins it, even
where only a metal above the judged layer reaches the diode. A net that enters a
partition is judged in the partition's run without its driver and in the top's sign-off
run without the partition's inside, so neither sees it whole. ``make
check-antenna-strict`` runs ``checks/antenna_strict.py`` on the final top's GDS with the
partitions and SRAMs merged in. The script writes a copy of the kit's deck to the build
folder in which a diode protects a gate only on the layers that already reach it, and
in which the whole-net diode flag is cleared. It fails if a rewritten text is not found
exactly once in the kit's deck, if the deck exits with an error, runs past three hours
or writes no report that parses, and on any marker.

On the final top of 5445dde ``make check-antenna-strict`` passed with 31 rules in the
report and no marker, in 1,601 s on one core. ``make check-antenna-strict-negative`` must fail. It draws one gate of
0.13 x 1.0 um under a 100 x 100 um Metal1 plate with no diode
(``checks/antenna_bad_layout.py``), and the check reported markers on Ant.b for every
metal layer and ``antenna strict: FAIL (7 misses)`` in 2 s. The check does not judge
the partition alone, whose inputs end on their own diodes and are judged by the
sign-off antenna check.

Metal1 pin grid
---------------

The top's sign-off DRC with the kit's main rules on 584a048 (run record Second whole
sign-off) reported 12,288 ``metal1_pin_Offgrid`` markers, all inside the kit's SRAMs
within the partitions. That run had started before the partition's own run ended, so
it found no passing partition report and read the partitions flat. We took this for a
fault of the sign-off command, listed a ``tool:`` row and wrote ``make check-pin-grid``
to stand in for the rule. The top's whole run on 934ac6e (run record Third
whole sign-off), started after the partition's ``SIGNOFF PASS``, took the partition as
a black box and found no marker of that rule, so the row and the stand-in check were
removed.

Clock-pin slew
--------------

No constraint file sets ``set_max_transition`` on clock paths (``grep -rn
set_max_transition constraints`` finds nothing), so the project needs no clock-slew
script of its own. Clock pins are held to 150 ps at the typical corner by the sign-off
command's ``clocks`` check and to the Liberty limits by its ``electrical`` check.
