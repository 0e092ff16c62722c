Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Rows R1 to R12 come from the review of the first plan, and S1 to S5 from a second review of the revised pool and tracker. Every fix except those of S2 and S3 is in the plan and the interface specification. A row's status stays planned until its run has passed. The bench runs passed from commit bbf0afa on (all twelve, at both levels), the ``sim_`` scripts passed in the runs of the verification record in runs/, and R12's strip was placed and its paths met at global route in top run 3. R11's SRAM pairs routed clean with the whole top in run top-6l.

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
     - See the interface specification, section Deskew pool.
     - ``loss``
     - open
   * - S3
     - One lost frame (about 46 one-PRB sections) puts a lane's next section beyond a look-ahead of a few sections, and the lane stays shut out while traffic continues.
     - high
     - See the interface specification, section Deskew pool.
     - ``loss``
     - open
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

The ``sim_`` entries are the project's own scripts, and the other names in code font are runs of the testbench. The two trial layouts are recorded in runs/.
