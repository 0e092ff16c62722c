Verification 2: directed runs for the catch-up walk's surviving mutants
========================================================================

Sign-off's function checks on the walk (e69f108, branch ``walk-land``) left
five mutants of the control draw alive in the pool's walk logic, and no run
flushed a claimed word, moved a walking lane's position or held a lane's
header read behind a pending header write. We wrote five directed runs from
the interface specification (section Deskew pool) to reach them. Three of
them pass on the RTL. Two fail on it and stay in as listed misses, so
coverage and mutants cannot be judged in sign-off until the RTL is mended.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - traffic
     - result on e69f108
   * - ``flush``
     - Lane 0 alone expected, six receive resets that cut a section of twelve
       PRBs after some of its PRBs are claimed, ``AGE_LIMIT`` 400
     - passes; five claim entries evicted unwritten and flushed, pipe 2
       flushing twice
   * - ``catch_up_age``
     - lane 2, 40 ns behind, loses 46 one-PRB sections with ``AGE_LIMIT`` 400
     - passes; lane 2's position moved 30 times while it walked, twice onto
       a kept section
   * - ``walk_head``
     - lane 2, 8 ns ahead, loses frames of 6, 8 and 10 sections
     - fails, 13 errors
   * - ``catch_up_buffer``
     - lane 2, 5 ns behind, loses 40 frames of two-PRB sections, each followed
       by ten sections of two or three PRBs
     - fails, 7 errors, and the lane's word buffer assertion stops the run

The counts of flushes, position moves and seventh-word placements come from
a probe bound to the pool in a scratch build, which the sign-off bench may
not do. It is not kept.

Two faults of the walk
----------------------

In ``walk_head`` lane 2 leads, so its walk reaches the head and waits for
lane 0's claim of its newest descriptor's section. At 2,427 ns the walk
places lane 2 in section 0x222 in the same cycle as its next descriptor. The
four buffered words of 0x222 are dropped, the section is not counted, and the
search for 0x223 starts at 0x222 itself rather than after it. That search
reaches the head after one compare, and an in-step lane whose look-ahead
meets the head before four compares drops its section without walking. So
0x223 to 0x225 are dropped too, and only 0x226 misses in full and walks. The
specification has a lane whose copy of the matched section has ended stand
after it, and a look-ahead with no match within four sections walk.

::

    2800.8 ns ERROR frame 179 symbol 4 eAxC 0 section 555 start 11: PRB 0 of frame 41 differs from the model
    8257.9 ns ERROR counter at node 4 address 88 reads 47, expected 9 to 33

In ``catch_up_buffer`` six walk matches find six words in lane 2's buffer,
and the section's next word arrives before the first buffered word has been
offered. The placed lane overflows its buffer and loses that word, so PRB 1
of six sections holds all of the lane's words but one, where the
specification allows a matched section's buffered words all or none.

::

    [6854000] %Error: ulc_pool_lane.sv:1010: Assertion failed in ulc_top_tb.dut.u_pool.g_lane[2].u_lane: pool lane word buffer overflow
    7085.0 ns ERROR frame 197 symbol 3 eAxC 2 section 707 start 3: PRB 1 of frame 216 differs from the model

Both are faults of the RTL, not of the runs, and no RTL was changed here.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - after these runs
   * - 103
     - pipe 2's flush never chosen
     - caught by ``flush`` (526 errors on sign-off's own mutant build, and
       caught in the trial run below)
   * - 96
     - a section dropped for a full buffer in the cycle of its seventh word
       goes uncounted
     - reached five times in ``catch_up_buffer``, whose exact drop count
       reads 74 with the mutant and 79 without, but that run fails on the
       RTL, so sign-off cannot count it
   * - 106
     - a kept section is not freed when the position moves onto it
     - reached in ``catch_up_age``; it only repeats a compare after a
       signature hit, a cycle of the walk, and survives at the ports
   * - 94
     - a kept section behind the tail is freed only between sections
     - no input reaches it: the tail passes a header only by starting its
       section, and has a cycle between sections in which both versions
       free it
   * - 91
     - a lane's prefetch of the headers at its position is lost
     - it only lengthens a search, whose time the specification does not
       fix

A lane's header read held behind a pending header write is still unreached.
The only such write that a lane can meet is the rewrite of a head section
closed with fewer PRBs than its count, and it must be met in the cycle in
which another lane's header read holds up its pipe.

Sign-off
--------

``signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants``
on d0aec47 passes design and bench (21 of 21) and leaves coverage and mutants
open on their pending rows, since ``walk_head`` fails. A trial configuration
outside the repository with the same checks and every extra bench except
``walk_head`` and ``catch_up_buffer`` gives the figures that those two runs
block:

.. list-table::
   :header-rows: 1

   * - figure
     - e69f108
     - d0aec47, trial configuration
   * - bench items
     - 21 of 21
     - 21 of 21
   * - lines, branches (design's bench)
     - 97.2%, 96.5%
     - 97.2%, 96.5%
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 15 of 20
     - 16 of 20 (91, 94, 96 and 106 survive)

After the merge of ``walk-take``
--------------------------------

The merge (af7948c) brings the pipes' answer a cycle late and a word buffer
of seven words, and 28cb83e makes the model hold seven words too, which
changes only ``catch_up_buffer``. On the merged RTL ``flush`` and
``catch_up_age`` pass with the same flushes and position moves, ``walk_head``
fails as before, and ``catch_up_buffer`` fails with eight partial sections
in place of six. The probe saw no placement in the cycle of an eighth
buffered word there, so the mutant that counts such a drop is not reached on
the merged RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - 28cb83e, committed configuration
     - 28cb83e, trial configuration
   * - bench items
     - 21 of 21
     - 21 of 21
   * - lines, branches (design's bench)
     - open (``walk_head`` fails)
     - 97.3%, 96.5%
   * - mutants, all modules
     - open (``walk_head`` fails)
     - 26 of 30
   * - mutants, control
     - open (``walk_head`` fails)
     - 16 of 20 (91, 94, 96 and 105 survive; pipe 2's flush is now 102,
       caught by ``flush``)

Not run: any layout of the merged RTL, and the project's own scripts.
