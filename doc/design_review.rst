Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Rows R1 to R12 come from the review of the first plan, S1 to S5 from a second review of the revised pool and tracker, and P1 to P8 from a third review, of a revision of the pool that inserts a section that the leading link lost and walks a lane that lost sections back into step. The pool as built follows a simpler form of that revision (plan, section "Deskew pool: walk and inserts"): an insert is made only where the lane's compares or the header stamps prove the section missing, so it is never tentative or withdrawn. Every fix of the R and S rows is in the plan and the interface specification. The P rows whose runs were not made stay open. A row's status stays planned until its run has passed. The bench runs passed from commit bbf0afa on (all twelve, at both levels), the ``sim_`` scripts passed in the runs of the verification record in runs/, and R12's strip was placed and its paths met at global route in top run 3. R11's SRAM pairs routed clean with the whole top in run top-6l. P3's directed runs ``header_claim`` and ``leader_lost_section`` and P2's ``late_lane``, ``late_lane_short_age``, ``lane_enters_ahead`` and ``lane_returns_ahead`` pass with the head-claim rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one link 2.7 us late at line rate (1.34 G RE/s) the early lane must hold 3,616 REs, but two SRAMs hold at most 2,048 (1.53 us). 2.7 us of a 25G link is 67,500 bits, more than two SRAMs hold in any format.
     - high
     - The eight deskew SRAMs form one pool of partial sums, one per RE in flight, 6,144 REs in all.
     - ``spread``
     - passed
   * - R2
     - Back-to-back one-PRB sections at line rate (12.0 core cycles each) waited about 10 cycles each for their first weight. The lane took about 17 cycles a section, and the elastic buffer overflowed within 4 to 15 sections depending on its depth.
     - high
     - Weight requests from the section header on with up to four outstanding, a sample FIFO of at least 32 REs ahead of the weighting, a weight path of 8 cycles plus bank wait, and a full check that cuts and counts a frame.
     - ``one_prb`` at the planned depth, ``sim_eb_depth`` at 8 and 24
     - passed
   * - R3
     - The section descriptor had no sectionId, rb or symInc, so the output header could not answer the DU's C-plane section and rb 1 sections stepped through the wrong PRBs. A full-band section carries numPrbu 0.
     - high
     - sectionId, rb and symInc added to the descriptor and sectionId to the pool key. The PRB count is 9 bits, with 0 decoded to ``CARRIER_PRB``.
     - ``fields``
     - passed
   * - R4
     - Every other 28-byte PRB ends in the middle of a beat that also carries the next PRB's exponent. With the first budget of 24 cycles that beat left 32 to 33 cycles after the PRB's last RE.
     - high
     - The budget counts the wait for the next PRB (at most 13 cycles) and holds the PRB's own pipeline to 16, with the final sum forwarded from the pool.
     - ``sim_latency``
     - passed
   * - R5
     - The aligner deadlocked or dropped everything when the lanes' next sections disagreed (a section lost on one link, a reordered pair, MAC back-pressure that filled the lanes at different times, a corrupted frameId). It waited forever on a lane held in rx reset.
     - high
     - The pool is a ring of sections in arrival order. A lane looks up to three sections ahead, passed sections complete without it, words complete on age, and a lane that is disabled or in rx reset is not expected.
     - ``loss``, ``backpressure``, ``bad_frames``, ``rst_rx``
     - passed
   * - R6
     - A reset of one domain alone broke two-domain structures. ``rx_rst_n`` alone moved the write pointer from Gray 01011 to 00000 in one step, ``core_rst_n`` alone left the writer running, and ``ring_rst_n`` alone cleared a toggle, which then looked like a write of the reset value.
     - high
     - Each two-domain structure is reset as a whole through a ``ulc_reset_sync`` on each side and shows empty or not ready until both sides are out of reset.
     - ``rst_rx``, ``rst_core``, ``rst_ring``
     - passed
   * - R7
     - The DMRS Gold sequence stepped with the PRBs and could not return to PRB 0 for the next eAxC's section (1,600 steps, about 134 cycles). Every eAxC after the first got the wrong cover.
     - high
     - The state at PRB 0 of each DMRS symbol is computed ahead, reloaded at every section header and jumped to the start PRB by fixed step matrices.
     - ``fields``
     - passed
   * - R8
     - The descriptor queue of each lane held about five sections, which is 0.82 us of 10-PRB sections. One-PRB sections would have needed 171 entries a lane in flops.
     - high
     - A section's descriptor is its header word in the pool, so sections in flight are bounded by pool words.
     - ``spread``, ``one_prb``
     - passed
   * - R9
     - Weight reads run ahead of the samples and updates follow them, so they meet an estimate bank at every offset. With no slack in 12 cycles, a collision pushed one operation to 13.
     - medium
     - A one-word write buffer with an address compare per bank, update reads before weight reads, and a weight path without the recursion stages.
     - ``sim_tracker_bound``
     - passed
   * - R10
     - The recompressor took its exponent from the maximum before rounding, so a maximum of 511 with exponent 1 rounded to 256 and wrapped to -256, in about one PRB in 500.
     - medium
     - Rounded mantissas saturate at +255, and the specification states the rule for the model.
     - ``fields``, ``random`` (seed 5)
     - passed
   * - R11
     - SRAMs turned by 90 degrees put their 267 M4 pins on an east-west edge, entered against M4's direction, and ran their supply stripes parallel to the M7 straps.
     - medium
     - SRAMs upright (R0 and MY) in facing pairs around vertical channels of about 9 um.
     - detailed route of the whole top with its 16 SRAMs (run top-6l: no router violation; sign-off's drc, lvs and routing checks pass)
     - passed
   * - R12
     - Lanes flush with the south edge left no top rows for the buffers that sign-off needs at every switching port (74 a lane) or for the rx_clk scan muxes.
     - medium
     - A strip of about seven rows along the south edge under the lanes.
     - trial top placement with sign-off's timing group
     - passed
   * - S1
     - Full-carrier sections (273 PRBs, 2.45 us at line rate) with one link 2.7 us late outlive an age limit kept per section. Storage claimed per section (1,093 words) overflows the pool with three such sections in flight.
     - high
     - Words are claimed per PRB and aged per word from their own first arrival.
     - ``spread``
     - passed
   * - S2
     - A section lost on the leading link never enters the pool. The other three lanes find no match for it under a pure look-ahead rule and drop it, so it is lost from all four radio units.
     - high
     - Every header carries a stamp of the claiming lane's timing, and each lane measures its lag behind it at every placement. A lagging lane in step that compares a section stamped after its descriptor's expected stamp, or one of its eAxC with a later time, or that reaches the head where the last claim was stamped after it, inserts the section at the head, and the other lanes join it by key. An insert leaves the list of four once every lane has joined or passed it, and stamps and lags are kept within 16,384 cycles, so pauses and MAC stalls leave them valid (interface specification, section Deskew pool; plan, section "Deskew pool: walk and inserts").
     - ``leader_loss`` (three inserts, six joins); ``leader_loss_interleaved`` (four lost sections of eight eAxCs); ``leader_loss_two``, ``leader_loss_pair_stream`` and ``leader_loss_near`` (two lost sections in a row, and a leader 27 words ahead); ``lagging_at_head`` and ``lagging_walk_at_head`` (the only section of its eAxC); ``loss``; ``corrupt_frame_id``; ``leader_lost_long_frame`` (seven lost sections of one frame); ``drift_pause_loss`` (a section lost after a pause of 115 us at 200 ppm apart); ``entering_behind_loss`` (a lane entering behind a lost section)
     - passed in the runs of pool-6; a fifth insert while four are still to be joined is refused
   * - S3
     - One lost frame (about 46 one-PRB sections) puts a lane's next section beyond a look-ahead of a few sections, and the lane stays shut out while traffic continues.
     - high
     - A lane whose four compares fail walks the ring one header per read without passing anything, until its newest descriptor matches, and is placed again by its ``k``-th section after the loss, ``k = ceil((d + 4) W / (T - W)) + 1``. A lane whose descriptor is expected later than the last claim at the head goes there at once and claims, so a lane that lost sections while it led walks not at all, and a walk that reaches the head inserts or claims there by the stamps. A walk step takes 5 cycles with the pipes free, and the bound is stated for a read every 6 cycles, above the means of 5.2 to 5.5 measured in the runs. In congested pipes a bounded model check found reads 16 cycles apart, above a one-PRB section's 12.4, so no bound holds there (plan, section "Deskew pool: walk and inserts").
     - ``lost_frame``, ``lost_frames``, ``loss``, ``lost_frame_backpressure`` (bound asserted); ``rst_rx``; for a lane ahead, ``lane_enters_ahead`` and ``lane_returns_ahead``; for a leading lane that lost a frame under MAC back-pressure, ``leader_lost_frame_backpressure`` (two seeds, placed again by its first section); for the lanes behind a leading link's receive reset, ``leader_rx_reset``, ``leader_reset_gap`` and ``leader_reset_start``
     - passed, with the bound at ``W`` = 6
   * - S4
     - A count of lanes completes words without a healthy lane when another lane is reset. Lanes 0, 1 and 2 have added to a word, lane 2 enters rx reset, the expected count falls to three and the word is sent without lane 3.
     - medium
     - A four-bit lane mask per word. A word completes when every expected lane is in its mask or has passed its section.
     - ``rst_rx``
     - passed
   * - S5
     - Noise estimates have no defined value after power-up or a core reset, so the first weights of every lane are arbitrary.
     - high
     - After every core reset the top writes the initial estimate 4096 into all used words, all banks in parallel, in 137 cycles. Weight requests meanwhile get 2048 and measurements are discarded.
     - ``rst_core``
     - passed
   * - P1
     - An insert that other lanes had joined through their head claims was withdrawn by the inserting lane's next descriptor. With the links aligned and lane 0 three cycles ahead losing X, lane 0 inserted B, lanes 1 to 3 added to it, and C withdrew it, so B was lost although three links carried it.
     - high
     - Next revision: inserts sit at the head in ring order. An insert is confirmed by the inserting lane's later match in front of it, by a lane that finds it at its own position, or by the walk reaching it. It is withdrawn only when the walk finds an earlier copy, when the tail sends a section with its key, or when its lane leaves before another lane has added to it (otherwise the lowest lane that added takes it over), and every lane that added to a withdrawn insert counts it.
     - ``loss`` (lane 0 three cycles ahead losing a 6-PRB section, lane 2 two cycles ahead of its 46-section loss). As built there is no withdrawal: an insert is made only on proof that the section is missing, and lanes join it by key (``leader_loss``).
     - closed by the simpler design; the listed ``loss`` variant not run
   * - P2
     - A lane that returned from an rx reset or was enabled 2.7 us behind walked from the tail's section to the head, found nothing and claimed its stale sections at the head, so every section went out twice. A lane later than ``AGE_LIMIT`` did the same.
     - high
     - In the RTL: a search that reaches the head claims there only with a section whose time is not earlier than the latest time claimed for its eAxC, that is not the last section claimed for its eAxC and not one of the last four sent. A lane that is not leading, or a rejoining lane that passed the open head section, claims only with a later time. A walking lane keeps its position until it matches, and a walk that reaches the head claims only under the same rule.
     - ``late_lane``, ``late_lane_short_age``, ``claimed_time_forgotten``, ``sent_twice``; the rx reset and ``LANE_ENABLE`` cases with the lane 2.7 us late are not run
     - passed for the runs named
   * - P3
     - A header claim behind an open head section waited for it. A leader that lost a full-carrier section sat out every later section of the burst behind the lagging lane that claimed it, and a lane lagging by one section length was locked out or reordered its sections. In the frozen RTL such a claim closed the open section early instead, and its later PRBs were sent as zeros.
     - high
     - A header claim that meets the open head section while a lane placed in it still delivers it reserves that section's unclaimed run and places its header after it in the same grant. A leader whose position stands at the section that another lane claimed claims its next section at the head, since that section's time is later than every time claimed for its eAxC. Both are in the RTL.
     - ``header_claim``, ``leader_lost_section``
     - passed
   * - P4
     - The inserted run was reserved below the oldest word in use, behind the space that the tail frees next, so the head stopped after about 0.6 us and lost about 120 PRBs to save one section. The largest-insert table counted only the moment of reservation.
     - high
     - Inserts are claimed at the head one PRB at a time like any section, and only the open head section's unclaimed rest is reserved. This is in the RTL.
     - ``leader_loss`` (one-PRB to eight-PRB sections, leader 1 us ahead); the listed full-carrier case at 2.7 us is not run
     - passed for ``leader_loss``; the full-carrier case open
   * - P5
     - The catch-up bound assumed a header read every six cycles, which the pipes' order did not give, and used 13 cycles a section where the loss run's frame gives 12.4.
     - medium
     - As built, header reads keep their place behind header writes, flushes, the adds of nearly full lanes and delayed writes. A read comes every 6 cycles with the pipe free, and a bounded model check found 17 with one lane walking in congested pipes. The bound ``ceil((d + 4) W / (T - W)) + 1`` is stated for ``W`` = 6 (plan, section "Deskew pool: walk and inserts").
     - ``lost_frame``, ``lost_frames``, ``loss``; two lanes losing frames at once and ``rst_rx`` releasing two lanes in one cycle are not run
     - open: no worst-case bound
   * - P6
     - The text said that a corrupted copy of the section after an insert withdraws it, which is wrong, and it left out a corrupted copy of the inserted section itself.
     - medium
     - A corrupted copy is a section of its own. One whose time was corrupted to an earlier one is refused as an insert by the latest time sent in full, and one that meets the insert's conditions is sent on its own with that lane's samples, a known limitation (interface specification, section Deskew pool).
     - ``loss`` (link 3's copies with frameId corrupted from 0x90 to 0x80, refused); a flipped key that meets the insert's conditions is not run
     - passed for ``loss``; open otherwise
   * - P7
     - The window in which a second loss on the leading link is lost at every lane was stated as 2.7 us. It is the lag of the latest lane less that of the inserting lane plus the inserted section's length, up to 5.15 us.
     - low
     - As built the pool holds four inserts, each until every expected lane has inserted or joined it or passed the section at which its lane stood, so an insert leaves the list a few cycles after its claim once the lagging lanes have joined it (interface specification, section Deskew pool). Four inserts that lanes are still to join at once are the limit.
     - ``leader_loss`` (at most two inserts at once), ``leader_lost_long_frame`` (a frame of seven sections lost on the leading link, all seven inserted); four inserts still to be joined at once are not run
     - passed for a long lost frame; the list's size open
   * - P8
     - The walk's header reads might add request terms to the pipe grant on the tail's read path, which has +35.0 ps routed on the 432.432 um die.
     - low
     - The walk uses the lane's registered header read request and the existing grant of header reads, which already goes ahead of the tail's reads. The lane decides between join, insert and walk from registers, a cycle after each compare.
     - trial top placement and routed top timing after synthesis of the changed RTL (run record walk-1: the read hold in the pipes' select made the lanes' read requests to their offer registers miss by 149 ps routed until it was registered; then +1.7 ps in sign-off)
     - open

The ``sim_`` entries are the project's own scripts, and the other names in code font are runs of the testbench. The two trial layouts are recorded in runs/.
