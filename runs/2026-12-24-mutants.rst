Mutant check, 2026-12-24
========================

We ran the sign-off mutant check at both levels (``signoff run CONFIG --only mutants``)
on the bench of efb1306, then added tests written from the Interface specification and
the Partition interface, and ran it again on the bench of 5624e2f. The RTL did not
change. The draw is the same in both runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules (26 needed)
     - Control logic (14 needed)
   * - ``l0tp_part``
     - efb1306
     - 20 of 30
     - met
   * - ``l0tp_part``
     - 5624e2f
     - 26 of 30
     - 16 of 20
   * - ``l0tp_top``
     - efb1306
     - 24 of 30
     - met
   * - ``l0tp_top``
     - 5624e2f
     - 26 of 30
     - 17 of 20

Both checks on 5624e2f report FAIL only because ``signoff/pending`` still lists their
mutant rows, which now pass ("nothing fails under the pending row").

New tests
---------

The new run ``limits`` (seed 12) and a change to ``errors`` kill these survivors. Each
was seen to fail on its mutant in our own build of the check's mutated design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test that now fails on it
   * - Late-close select of the tracking table stuck at 1 (part)
     - ``limits``: tag 0 times out while tag 3 of the same link sends at the link rate;
       its word after the timeout must count ``closed_tag``
   * - Scrub offset read from the wrong row index (part)
     - ``limits``: every row written in 16 frames must read empty 256 frames later
   * - Span flag of the scan with the newest frame's bit 0 inverted (part)
     - ``limits``: references 12 and 11 frames below the partition's newest frame
   * - Newest frame bit 2 stuck at 0 (part), newest compare bit 7 (top)
     - ``limits``: the same case with a newest frame whose bits 7 and 2 are set
   * - ``refs_dropped`` cleared at the wrong select (part, and partition 3 at the top)
     - ``limits``: references dropped while the counters are read; every drop must be
       counted once, in that burst or the next
   * - Bin-range primitive taken (part)
     - ``errors``: bin 85 above the held bin, with mask 13 on link 7's hits

Survivors that remain
---------------------

* Part: the flush taken beside a word (needs a full write queue), ``cfg_dropped``
  saturation (65,536 drops), the scrub count's reset value and ``write_last`` without
  its valid term (no port shows either).
* Top: a scrub slot in phase 3, the toggle synchronizer's first stage inverted and
  ``ts_event`` without reset (no port shows these), and the search queue's kind shift.
  The burst words after a run of references in ``limits`` did not put a search and a
  burst in the queue together, so that last one stays.

What was run and what was not
-----------------------------

All twelve runs pass in the four-state simulator (``make sim``) and in the clean runs of
both mutant checks. The ``limits`` run takes about 3.6 s in the check's build, and the
bench's largest generated C++ file is 10.9 MB (10.2 MB before). The sign-off bench
check was not run on 5624e2f.
