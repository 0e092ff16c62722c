Verification 1: bench, coverage, mutants and the simulation scripts
====================================================================

All twelve runs of ``ulc_top_tb`` pass at both levels from commit bbf0afa on,
and again at 61079ec, where the figures below were taken. The bench needs
about 20 s for all twelve runs in Verilator.

Before bbf0afa nine runs stopped on the deskew pool's word-buffer overflow.
The pool had too little SRAM bandwidth once the lanes were spread at line
rate, its search broke the look-ahead rule, lanes out of the expected set
kept issuing header reads, words already delivered were lost on an rx reset,
and a header read of a word not yet written forwarded a stale sum into the
next add. The pool now has four pipes by address modulo four, and forwards
only results that hold a word's current value. The last miss, in rst_rx, was
in the lane: the write side's copy of the lane enable restarted with each
receive reset, so the first frame after release was never written
(e7b6c6d).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - bar
     - source
   * - combined RE rate, workload run
     - 1,221.1 MRE/s
     - at least 734
     - CI at 61079ec
   * - line and branch coverage, lane
     - 99.8%, 99.4%
     - 90%
     - lane-signoff-5
   * - mutants, top, all modules / control
     - 25 of 30, 18 of 20
     - 26 of 30, 14 of 20
     - CI at 61079ec (missed, in signoff/pending)
   * - mutants, lane
     - 90%, 80%
     - 85%, 70%
     - lane-signoff-5
   * - combine latency (``sim_latency``)
     - 28 cycles, worst over 566 PRBs
     - 32
     - 61079ec
   * - tracker bound (``sim_tracker_bound``)
     - weight 7, update 6 cycles
     - 12
     - 61079ec
   * - pool high water (``sim_high_water``)
     - 1,201 words in spread, 157 in one_prb
     - 2,048
     - 61079ec
   * - elastic buffer high water, writer's count
     - 3 words in spread and one_prb, and at depths 8, 16 and 24
     - depth less one
     - 61079ec
   * - four-state run (``tools/sim_four_state.sh``)
     - 19,569 core cycles, no unknown control output
     - none
     - 61079ec
   * - scan shift (``sim_scan_shift``), routed lane
     - chains of 4,626, 1,254 and 465 flops, 0 wrong bits
     - every chain
     - lane route 2 netlist

Each script was seen to fail once on a bad input: a copy of the netlist with
the scan enable tied low on chain 1 (1,800 wrong bits), a copy of the top
without the ``mac_valid`` reset, and each limit set below its figure.

The mutant survivors at the top are the noise meter's guard register loaded
a cycle early (its input is stable for six cycles around the load), the
weighting's zero beats (reached only from a full sample FIFO, which no input
at up to twice the line rate filled), a numPrbu 0 section while
``CARRIER_PRB`` is 0, and three windows of the pool lane that only a
cycle-exact collision of two lanes' claims would show. The specification
leaves the ring order open in that collision, so the bench cannot tell the
mutant from the design there.

Not run: the scan shift simulation of the top's chains, which needs the
top's routed netlist, and mutants with another seed.
