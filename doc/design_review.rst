Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each finding below gives the case that
fails, its severity, what the design does about it, and the bench run or
layout run that covers it. The bench runs are workload, latency, errors,
timeouts, config_burst, fifo, resets, overload and boundary. Rows R1 to R12
come from the first review of the plan and rows S1 to S5 from the second.
Rows S6 to S8 come from the first synthesis and placement, which changed the
plan, and were worked through the same way. Rows L1 to L4 come from a review
of the change that made the top's configuration store a latch array, given
only the requirements and the changed plan. Rows C1 to C11 come from a review
of the RTL changes to the scan limit and held bin, the bin writes, the event
store with its single timestamp base, and the reset of ``trig_valid``, read
against the requirements and the documents. Rows D1 to D6 come from a review
of the span-drop rule for frames that complete late, given only the
requirements, the plan and the changed documents, and worked in a cycle
model of the documented latencies outside the repository. Where a row names a scratch
simulation, that was a run of the block testbench with a probe or a task
added in a copy outside the repository, and it is not part of the run list.
A run that "fails before the change" failed in a scratch simulation of the
present testbench on the RTL before these changes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 16 slots a link holds frames ``F`` to ``F + 15``. Frame
       ``F + 15`` shares its rows with ``F - 1``, which the first windows of
       ``F`` still read, and once ``F + 1`` closes the link may open
       ``F + 16`` on the rows of ``F``.
     - high
     - A packet opens only up to ``S + 13``, ``TRACK_SLOTS`` is at most 14,
       and the timeout at most 12 frames.
     - errors: every slot open on one link (four at ``TRACK_SLOTS`` = 4)
       and another link filling the span to ``S + 13``, whose packets at
       ``S + 14`` and ``S + 15`` are dropped and counted as ``frame_span``.
   * - R2
     - One reference link at full rate gives up to 48 references a frame
       against 49.9 search slots, and two links give about 68, so the search
       falls behind until writes are lost.
     - high
     - References of equal bin merge into one search, the merged reference
       rate of one reference every four cycles (49 a frame) is a stated limit, and beyond the span references
       are dropped and counted instead of stalling the scan.
     - workload at the limit (no drops, a search every 4.0 cycles or
       better), and overload above it (``refs_dropped`` counts, no buffer
       overwrite, words in time order).
   * - R3
     - With ``W`` = 1 a reference at bin ``64F - 1`` reads bin ``64F`` of a
       frame still being received. In the other direction frame ``F - 1`` is
       scrubbed or reused while the search at ``64F`` still reads bin
       ``64F - 1``.
     - high
     - A reference needs ``b + 1`` below the first bin of the frontier
       frame, the upper bin of a straddling row is held back, and a frame
       retires only after the search has passed the first bin of the next.
       Both rules take ``W`` as 1 whatever ``W`` is, so that a rise of ``W``
       after a reference was taken or a frame retired never widens a window
       onto an incomplete or retired row.
     - boundary: hits at bins ``64F - 1`` and ``64F`` on every link with one
       late link. The pipeline model checks that no read sees a row before
       its last write or after its retirement.
   * - R4
     - With one register each way the top takes reference A in cycle ``c``
       and sees B only in ``c + 4``, so the slot in ``c + 4`` either searches
       A again or waits to ``c + 8``.
     - medium
     - The reference stream is credit-based with a two-entry queue for each
       partition in the top, which also carries the watermark.
     - workload with every reference from one partition: a search every four
       cycles and no duplicate.
   * - R5
     - The burst-end toggle reaches the core in about six cycles, while the
       triggers of earlier bins are searched 200 or more cycles later, so the
       burst-end word leaves first.
     - medium
     - Burst start and end enter the merge as pseudo-references at their own
       timestamps.
     - config_burst: a burst ending mid-frame, with every earlier trigger
       ahead of the burst-end word and counted in its status words.
   * - R6
     - After a timestamp reset at frame 4,900 the new frame 0 is dropped as
       already searched. If the frame state restarts instead, old frame 4,890
       and new frame 26 share row and generation and old bins read as hits.
     - high
     - Frames carry an internal 26-bit number that never steps back. The
       next external frame 0 maps above the newest frame, and frames compare
       modulo 2^26 within the live span.
     - resets: a timestamp reset between bursts and one inside a burst,
       checked against the reference model.
   * - R7
     - A core reset after one burst start clears the last-seen toggle while
       the experiment side still holds 1, so the core sees a burst start
       that never happened. An experiment reset alone does the reverse.
     - high
     - For three cycles after a core reset the last-seen registers load the
       synchronized toggles, and the experiment reset reaches the core one
       stage ahead of the toggles and blocks detection.
     - resets: each reset alone, in mid-traffic, after every kind of event,
       with no false burst or timestamp event.
   * - R8
     - Clearing the Gray counter at 3,072 changes two bits at once. A torn
       sample reads 4,095, 16 frames ahead, and every open slot times out.
     - medium
     - The counter never clears. The timestamp reset captures an offset that
       crosses with the event, and the time is ignored during an experiment
       reset.
     - timeouts: ``exp_ts_reset`` in every phase of ``core_clk`` from a
       random start state, and ``exp_rst_n`` in mid-traffic, with no late
       close.
   * - R9
     - With ``trig_ready`` low for 20 us the FIFO fills after 2,048 cycles,
       three issued searches still deliver words, and a burst end has no
       room.
     - medium
     - Searches stop at an almost-full level that reserves the searches in
       flight, both burst words and the status set, and the counters are
       copied at burst end so that their words can wait.
     - fifo: ``trig_ready`` low past FIFO full across a burst end, no word
       lost, the stop level reached.
   * - R10
     - The scan swap adds 14.5 um2 to each of 3,000 to 7,000 flops, 5 to 11
       points of utilization, so a partition sized from synthesis lands at
       67 to 73% and the die grows past 2,160 um.
     - medium
     - The outline is sized from the area after the scan swap, the clock
       tree and repair, and ``TRACK_SLOTS`` comes down if the die would
       grow.
     - Layout run: the floorplan check on the placed partition with its scan
       flops, utilization measured at 62%.
   * - R11
     - About 0.75 ns of hold buffering on 137 inputs of each SRAM would use
       ``sg13g2_dlygate4sd3_1``, and replacing it after the kit update takes
       about 1,200 of the 1,300 changes that 5% of a partition allows.
     - medium
     - Each SRAM clock comes from an early branch about 0.8 ns ahead, which
       meets input hold and adds read margin, and every synthesis and layout
       reports the changes the ECO would need. Banning the delay cell from
       the first run is not adopted, since the first sign-off uses the kit as
       installed. The two AOI gates are a different case (S6).
     - Layout run: routed partition with hold met at the SRAM pins, the count
       of delay cells there, and the projected change count in the run
       records.
   * - R12
     - About 1.7 ns of clock insertion counted into the 2.56 ns left at the
       ``trig_*`` ports.
     - rejected
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so insertion is not part of the 2.56 ns, and the port
       registers must lie within 300 ps of that mean.
     - Layout run: the sign-off port-budget and clock checks at the top, at
       the slow and fast corners.
   * - S1
     - After a core reset the time buffers still hold old bins. A frame
       mapped from the current time can meet an old row with a matching
       generation, which reads as a hit.
     - high
     - After every core reset the partition clears all 512 rows of each time
       buffer before any primitive is accepted.
     - resets: a core reset in mid-traffic, then packets of the same
       generation with no stale hits.
   * - S2
     - A timestamp reset applied by each link from its own state gives the
       links different frame numbers for the same external frame, so windows
       of one search read different times.
     - high
     - The top computes one base above every frame opened or passed by
       timeout on any link, and above the current internal frame, and
       broadcasts it to all partitions. Because the newest frames reach the
       top some cycles late, the remap takes two steps: for eight cycles the
       links keep the old mapping and open only frames below a bound two
       above the newest frame seen, then the top's final base takes effect
       at every link together.
     - resets: a timestamp reset while the links stand at different frames,
       then hits at equal external bins on all links found by one search.
       bursts: links that open frames just before, inside and after the
       remap window, checked word by word, and the assertion that no frame
       of the old mapping reaches the new base on any link.
   * - S3
     - After a core reset in mid-burst the mapping restarts at 0, so every
       packet is dropped until the next timestamp reset.
     - medium
     - After a core reset the mapping and the search frame start from the
       current experiment time.
     - resets: a core reset mid-burst, with packets accepted again within
       600 cycles of the release.
   * - S4
     - Packets that end together need two writes each, the held bin and the
       last one, while the port gives one write slot in four cycles under
       full search load.
     - high
     - Every primitive writes its bin as merged so far, so a word owes at
       most one write and a closed packet none. The write queue covers one
       word's write plus the phase alignment, and the frontier waits for no
       write.
     - workload: ``TRACK_SLOTS`` packets ending in consecutive words with
       searches every four cycles. The pipeline model checks the queue size.
   * - S5
     - The balanced clock tree seems to use up the 2.56 ns left at the
       trigger output.
     - rejected
     - No change, as for R12. The port budget counts from the mean clock
       arrival at the port registers, which must lie within 300 ps of it.
     - Layout run: the sign-off port-budget and clock checks at the top.
   * - S6
     - At the first synthesis ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``
       made up 4,471 of 28,348 partition instances. Each takes four or five
       instances to replace, so the kit update would change 67% of the
       instances against its 5%.
     - high
     - Synthesis and layout repair map without these two gates. They stay in
       the installed kit, which the first sign-off uses unchanged. The delay
       cell stays allowed (R11).
     - Every synthesis and placement: the projected change count in the cell
       report (0.06% of the placed partition).
   * - S7
     - In this kit a flop takes 49 um2 (63.5 um2 with scan) against about
       8 um2 for a gate. The first netlist had 10,000 flops a partition and
       11,300 in the top, and at ``TRACK_SLOTS`` = 4 the die came to
       3,240 x 2,835 um, 9.19 mm2, against 7.0 mm2.
     - high
     - ``TRACK_SLOTS`` = 4, and the registers were narrowed to the live frame
       range, counters are read and cleared instead of copied, and duplicate
       copies of times and bins were removed (5,231 flops a partition and
       10,045 in the top). The die was still 7.15 mm2 on the final layout of 5445dde.
       The configuration store then became a latch array (rows L1 to L4),
       and the die is 6.993 mm2 on its final layout.
     - Layout run: the die area goal and the floorplan check at both levels.
   * - S8
     - The top's 7,568 mask configuration and downscale registers alone take
       110,000 um2 more after the scan swap, which makes the top strip about
       50 um taller than the die plan leaves.
     - medium
     - These registers stay out of the scan chains. They are written by
       configuration packets in test as in operation, and their outputs are
       observed through the scanned mask pipeline. Note that ``test_mode``
       opens their clock gates too, so in scan test they load the scanned
       broadcast bus every cycle and a pattern set must model them as one
       stage behind it. The store is now a latch array (rows L1 to L4),
       still off the chains, with its data register left out by the same
       pattern.
     - Layout run: the floorplan check, which fails if a configuration
       register is swapped; the scan shift simulation through every chain.
   * - L1
     - A word written at ``T`` is read by the mask stage at ``T + 2``. With
       flops the store's output left 0.41 ns after ``T + 1``. Now the same
       cycle also holds the data register's clock-to-output, its spread to
       473 latch inputs a bit (estimated 1.0 to 1.5 ns) and the latch's
       data-to-output delay (0.26 to 0.47 ns), so the mask stage loses about
       1.5 to 2.0 ns at the slow corner.
     - medium
     - The path is timed as it stands, through the transparent latches, and
       repair buffers the data register's fan-out. No exception is set.
     - Layout run: sign-off slack at the slow corner in ``func``, with the
       paths through the latch inputs, and the ECO's timing on the updated
       RC.
   * - L2
     - The saving is about 164,000 um2, or 75.5 um of strip height at 67%,
       against the 74.1 um by which the die exceeds 7.0 mm2. Growth from
       repair or the tree can eat that margin.
     - medium
     - The change is not counted as closing the die plan until the final
       layout shows it.
     - Layout run: the die-area goal on the final top and the run record
       Die area.
   * - L3
     - The latch's reset recovery is checked against the closing edge of its
       gate, so the synchronized core reset has half a cycle, not a whole
       one, to reach 7,568 reset pins across the strip.
     - low
     - The reset tree is built and timed to that edge. No exception is set.
     - Layout run: recovery and removal in sign-off's slack check at both
       corners; bench ``cfg_store``, which writes after each core reset.
   * - L4
     - The store adds the block's only half-cycle checks. A ``core_clk`` with
       45% high time takes 0.4 ns from each, and no duty-cycle limit is
       stated.
     - low
     - The integration notes state a duty cycle of 50 +/- 5% for
       ``core_clk``. The checks have about 3 ns of slack at the slow corner,
       so no extra uncertainty is set.
     - Layout run: sign-off slack at the latches' closing edges and minimum
       pulse width at their gate pins.
   * - C1
     - After a start at a frame with bit 8 set, a link that is not a
       reference link moved its pointer to the scan limit while
       ``front_global`` still held its value from before the start. We
       checked that the pointer now waits for the 16-cycle start settle, as
       the scan reads and the frame retirement already do, and that no other
       use of ``front_global`` or ``srch_watermark`` acts before it.
     - none
     - No finding. The partition watermark follows the lowest key for eight
       cycles after ``start`` and sees only the start bin until then.
     - start_frame (fails before the change, passes now).
   * - C2
     - A reference taken under ``W`` = 0 is searched after ``W`` has risen,
       and a frame retired under ``W`` = 0 is read by the first search of the
       next frame. We checked the scan limit ``64 * front_global - 1`` and
       the retirement at ``64(S + 1) + 1`` for both values of ``W``.
     - none
     - No finding. With ``W`` = 0 a reference at bin 63 now waits for the
       next frame, up to the timeout after the last packet of a burst, as the
       Interface specification (Window search) states.
     - window_edge (fails before the change, passes now), boundary.
   * - C3
     - The held bin releases one cycle after the limit flags pass it, so its
       search needs no scan read after ``front_global`` moves. Link unit,
       Frontier argues write-before-read from a scan read after that move
       (at least 15 cycles from ``oldest``). In a scratch simulation (a
       reference at bin 63 of ``F``, released by the last word of ``F + 1``
       on another link, a primitive in bin 0) the window read of that row was
       issued 14 cycles after the word's push, against 18 for the scan-read
       path in window_edge.
     - low
     - The rule still holds, since a queued write reaches the SRAM within 9
       cycles of its push, but with about four cycles less spare than the
       argument gives. The held bin's queue room, its release never beside a
       read's bins, the watermark order and the drop flag of the last row
       were checked and hold. The argument in Link unit, Frontier does not yet
       count the held bin.
     - Not covered at its shortest: no listed run gives less than 18 cycles
       there. The write queue assertion checks every read in every run.
   * - C4
     - With a dead link and the timeout of 12 frames the references were
       dropped. We checked the drop rule on the frame of ``b + 1`` (more than
       12 frames below the partition's newest frame) against the timeout and
       the held bin.
     - none
     - No finding. A held bin is not checked again at its release, but the
       watermark holds ``S`` at its frame, so the newest frame cannot pass
       the threshold meanwhile.
     - dead_link (fails before the change, passes now), overload.
   * - C5
     - Every primitive writes its bin as merged so far, the frontier no
       longer waits for a write, and the write queue has two entries. We
       checked that a link pushes at most one write in four cycles, that
       phase 2 takes the queue head first, that a packet closed by its last
       word, a timeout or a timestamp reset owes no write, and the scan
       guard on queued rows.
     - none
     - No finding. The frontier follows a last word within three cycles
       (four for an empty packet).
     - latency (frame close 4 cycles, 17 before the change), workload, and
       the queue's overflow and read assertions in every run.
   * - C6
     - Writing on every primitive adds SRAM writes. In a scratch count on
       the workload run, each link that is not a reference link pushed 1,288
       writes for 900 to 942 distinct bins (38% more bin writes, 7% more SRAM
       accesses with reads and scrub). Reference links, with one primitive a
       bin, are unchanged.
     - low
     - The power and IR figures are vector-free estimates, so they do not
       show the added writes. The worst case stays one write a word, as
       before the change.
     - Not covered by any power figure.
   * - C7
     - A burst event sampled at the first ``exp_clk`` edge after
       ``core_rst_n`` rises, with the experiment time at 1,024 bins or more
       (modulo 2^16) since the last timestamp reset, can reach the event
       register in the cycle before the store's scan bin leaves its reset
       value 0. It then lies more than 1,024 bins above the scan bin and is
       dropped. In a scratch simulation (core reset alone, experiment time
       1,707 to 1,712) the burst start sampled 27.0 to 29.3 ns after the rise
       gave no burst-start word in 3 of 17 seeds (push bin 1,712, scan bin 0,
       time limit 1,708), and sampled one edge later it was taken. Interface
       specification, Clocks and resets requires such an event to be taken.
     - medium
     - Mended: 09e49a4. The empty store's scan bin loads the first valid
       time limit even while an event is held, and the event waits in the
       event register until then. In a scratch simulation of the crossing,
       frame map and store (experiment time 1,707), 56 events sampled 0.1 to
       12 ns after the rise, all dropped before, are all taken.
     - Not covered. Every run waits 610 cycles after a core reset before any
       event, and the reference model expects no word for an event in that
       time.
   * - C8
     - The store spans 1,024 bins, one word for each group of 8 bins and one
       flag a frame. We checked that events in distinct groups never share a
       word within the span, and the 14-frame bound. In a scratch simulation
       with a dead link at the timeout of 12 frames and a burst event every
       frame, no event was lost and the largest distance above the scan bin
       was 826 bins. That run's word check failed on one status count, which
       the testbench reports as not decided by the specification for that
       stimulus.
     - low
     - The bound holds. An event or remap beyond it is dropped without a
       count, so a lost burst end and its status words leave no trace. The
       Interface specification (Experiment inputs) states the loss.
     - burst_events (fails before the change, passes now) and ts_resets,
       both within the bound. No run goes beyond it.
   * - C9
     - The store's latches take one shared ``latch_data`` register, and a
       word read in the cycle after its write passes through the transparent
       latch. We checked the write and clear order (a clear waits while an
       event is written), hold at the closing edge, the reset and test mode.
     - low
     - No fault found. The read after a write is a timed path through the
       latch, and recovery to the closing edge has half a cycle, as in rows
       L1 and L3. In ``shift`` every latch follows ``latch_data``, so the
       store needs a core reset after test, as Top level microarchitecture,
       Event store states. The store's 26,600 um2 at synthesis was not
       rebuilt here.
     - Layout run: sign-off slack through the latches. cfg_store: test mode,
       a core reset and bursts after it.
   * - C10
     - The mask stage keeps one timestamp base, loaded from the frame of
       each remap as it passes. We checked that a remap enters the merge at
       the first bin of its base ahead of every reference of that bin, that
       the base is loaded before the next entry, and the base after a core
       reset.
     - none
     - No finding. An event that an experiment reset or a remap holds back
       takes the new base.
     - ts_resets (fails before the change, passes now), bursts, reset_exp.
   * - C11
     - ``trig_valid`` now clears with the synchronized core reset
       asynchronously, and its release stays synchronous. The assertion path
       from ``core_rst_n`` through the synchronizer's clear and the flop's
       clear to the port has no timing bound (clear arcs are not timed, and
       the 8.0 ns bound ends at the synchronizer). With 5.2 ns of output
       delay, a fall 4 ns before a rising edge, the case of reset_ready,
       cannot reach the receiver before that edge.
     - medium
     - The RTL change is sound. The Interface specification (Clocks and
       resets) now states the lead: no word is taken at an edge that comes
       at least 10 ns after ``core_rst_n`` falls, and at a shorter lead the
       word may be taken or not. The Integration notes (Clocks and resets)
       derive it from the delay through both clears on the final top layout
       and the 5.2 ns output budget. No constraint holds the delay, because
       sign-off times no clear arcs: a ``set_max_delay`` from ``core_rst_n``
       to ``trig_valid`` matches no path there and fails its exceptions
       check.
     - ``make reset-path-top`` (the timer with clear arcs enabled, final top
       layout, both corners); reset_ready in zero-delay simulation. No timed
       simulation covers the assertion path.
   * - D1
     - The first form of the rule counted the time from the opening of the
       partition's newest frame ``N`` and assumed ``N + 1`` 196 cycles later.
       Another partition's links, or a long packet that delays this
       partition's ``sop``, open ``N + 1`` sooner: with partition 0's links
       40 cycles late, a frame kept whole retired 6 cycles after the other
       partitions' packets of ``F + 14``, and 8 packets met ``frame_span``.
     - high
     - The time is counted from the experiment frame, which every partition
       sees alike: ``F`` must retire before experiment frame ``F + 15``,
       when the first link that sends after its frame may open ``F + 14``.
     - dead_link_stress, skewed partitions.
   * - D2
     - The sum assumed a search every four cycles. With ``trig_ready`` high
       one cycle in eight and every search firing, searches come every eight
       cycles, a frame kept at 13 below ``N`` retired after the next
       ``sop``, and packets kept meeting ``frame_span`` while ``N`` stayed.
     - high
     - The sum takes eight cycles a bin up to ``b``, and the experiment frame
       reaching ``F + 15`` drops the rest of ``F``, so the rule cannot hold
       the span. A slower output still lets the search fall behind, as it
       did under the old rule.
     - dead_link_stress, throttled output.
   * - D3
     - The sum left out the search of ``b`` itself, the kept last bin, the
       wait for the slot phase and burst pseudo-references, about 9 cycles
       of the 20 left.
     - low
     - Eight cycles a bin cover ``b``'s own search at the full rate, and the
       threshold of 160 leaves 39 cycles of the frame for the crossing of the
       experiment time, the last bin, the retire latency and burst events.
     - No directed run at the bound.
   * - D4
     - ``F`` 14 or more frames below ``N`` was taken to be impossible, since
       ``N`` is at most ``S + 13``.
     - low
     - Not adopted. ``N`` also moves when a timeout passes a frame, so it can
       run past ``S + 13`` while the links are silent, and that condition
       stays. No run reaches it.
     - None.
   * - D5
     - With the frontier read at the scan, a dead link that returns with a
       skipped frame completes ``F + 1`` and ``F + 2`` at once, and the rest
       of a frame of 64 references was dropped.
     - low
     - The frontier condition is taken when ``N`` changes.
     - dead_link_stress, returning link.
   * - D6
     - The operating limit is an average without a window. Frames of 64, 64,
       64 and 4 references (49 a frame) behind a dead link lost 85 of 848.
     - low
     - The guarantee is stated for no two consecutive frames above 98
       references, and the Interface specification says that longer runs of
       full frames may lose references.
     - None.
