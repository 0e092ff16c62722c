Pool 4: placement races, the walk step and the header lookahead
===============================================================

Two directed run families were added for the open items of the pool's
verification, each failing on the signed-off RTL of pool-3 (d923d4a):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - run
     - failure on d923d4a
     - cause
   * - ``lost_frame_backpressure`` (two seeds)
     - lane 2 missing from 78 sections after a lost frame, ``SECTION_DROPS``
       122 against at most 45; with ``+seed=5`` one word of a PRB without
       lane 2
     - a walk's match in the cycle of the lane's next descriptor set the
       position to a section already delivered and restarted the search
       from the old, tail-moved position; a word finished in the cycle after
       a placement was removed uncounted when the copy ended
   * - ``buffer_overflow_ppm`` (seeds 108, 388, 506)
     - one lane sits out part or all of a section, ``SECTION_DROPS`` 1
     - after a lost frame the lane's four compares read up to three headers
       from the SRAMs, six cycles each, while its words wait unplaced in its
       six-slot buffer (108, 388); in 506 the leading lane's oldest word is
       refused by the pipe order

Both families were drawn from the specification and searched for failing
seeds: 5 of seeds 1 to 48 of the back-pressure traffic failed from the walk's
bound on and 14 more on a single PRB, and 7 of 600 seeds of the overflow
traffic.

The fixes, each in ``ulc_pool_lane`` (interface specification and plan,
section Deskew pool):

- A compare that places the lane as its next descriptor arrives leaves the
  lane after that section, a cycle later as after a copy that ended, and
  counts the section in ``SECTION_DROPS`` (ad9f8d3, restructured in
  684cf40).
- A word finished in the cycle after a placement is resolved after the copy
  ends, while the lane still holds the section (ad9f8d3).
- A walking lane asks for the next header in the cycle of its compare, so a
  walk step takes five cycles with the pipes free instead of six (05ecf07).
  At six, seed 24 of the back-pressure traffic was placed at the 47th
  descriptor against a bound of 46.
- Between searches the lane keeps the headers of its position and the three
  sections after it at hand: those in the head, tail and reserved registers,
  the others in a header cache of three entries that a lookahead fills one
  read at a time (64099fb with four entries, 684cf40 with three). The entry
  to replace is the one furthest from the position, chosen a cycle ahead.

Walk figures of the runs, from a bind probe on lane 2 in a verilator build of
684cf40 (the probe is not in the repository):

.. list-table::
   :header-rows: 1

   * - run
     - ``W`` mean (max)
     - placed again at descriptor
     - bound (``W`` = 6)
   * - ``lost_frame``
     - 5.37 (7)
     - 33
     - 46
   * - ``loss``
     - 5.23 (7)
     - 29
     - 42
   * - ``lost_frames``
     - 5.51 (8)
     - 172
     - 207
   * - ``lost_frame_backpressure``
     - 5.35 (7)
     - 33
     - 46

On 684cf40 all 50 bench runs pass, and so do the 600 seeds of the overflow
traffic, seeds 1 to 48 of the back-pressure traffic and 13 variants of it
(``AGE_LIMIT`` 3100, ``mac_ready`` always high, or both), each in a verilator
build. A version with two cache entries failed ``loss``: lane 3's search for
its section 330 needed one read more and the lane sat the section out.

Trial layouts
-------------

Each ran the top from synthesis to the routed ECO with the lane's views of
lane run 20 (8 threads unless stated).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - result
   * - pool-4a
     - 64099fb (four cache entries)
     - placed -172.1 ps, -222.2 ps after the tree's repair; stopped
   * - pool-4b
     - three entries and the early walk read, before 684cf40
     - -45.2 ps after the tree; stopped
   * - pool-4c
     - 684cf40
     - routed -28.8 ps at SS (15 endpoints), hold +11.1 ps at FF
   * - pool-4d
     - 684cf40, the pool's head, insert and time registers in a region
       between the middle lanes and the deskew SRAMs
     - placed -385.0 ps, -254.1 ps after the tree; stopped
   * - pool-4e
     - 684cf40, placement repair margin 40 ps (6 threads)
     - routed -40.8 ps at SS (229 endpoints)
   * - pool-4f
     - 684cf40 with each cached key's compare kept as a bit
     - routed -20.8 ps before the ECO; stopped
   * - pool-4g
     - pool-4f with the head word taken a cycle after the claim
     - routed -98.4 ps before the ECO; stopped
   * - pool-4h
     - 684cf40, placement density 0.46 (7 threads)
     - routed +25.4 ps at SS, hold +26.9 ps at SS and +10.9 ps at FF
   * - pool-4i
     - pool-4f at density 0.46
     - -7.0 ps at the start of the ECO; stopped

The failing paths of pool-4c ran from a lane's search registers through its
header claim to the pool's arbiter and back to the head word, and from the
reserved-section and tail registers into a lane's candidate and position.
The same logical path from ``search_lost`` to ``head_word`` had +92.8 ps in
pool-3c and -28.8 ps in pool-4c: its data path was 125 ps longer, with 19
repeating inverters against 7, because the head and insert registers had
gone from the die's east end (x near 400 um) to its west end (x near 30 um),
while the lane's own registers were spread over the whole width. The region
of pool-4d kept those registers central but crowded the band above the
lanes, and a larger repair margin (pool-4e) did not help. At density 0.46
(pool-4h) the same netlist placed the loop closer and routed with margin,
so the top's flow now places at 0.46 (908334a). The synthesized top grew
from 80,797 cells (pool-3) to 87,684 with four cache entries and 87,972 on
684cf40, most of it in the lanes' caches, lookahead and early walk read. The
keys' one-bit compares and the later head word (pool-4f, pool-4g) made no
clear gain and were not kept.

Not run or not checked
----------------------

- The pipe order still has no proven bound on how long a placed lane's
  oldest word can be refused. A bounded model check of the pipes with
  results always written in their cycle and round-robin or oldest-first
  order among nearly full lanes lost a word as early as the unmodified
  order, at 11 cycles for six slots and 14 for eight, from the same harness
  as run record pool-2 (not in the repository).
- The walk's ``W`` is measured, not bounded: a header read can still wait
  behind header writes, flushes, nearly full lanes' adds and delayed writes.
- A section lost on the leading link with no later section of its eAxC
  among the lagging lanes' four compares is still dropped at every lane.

Sign-off run pool-4
-------------------

The steps of ``make signoff`` ran one at a time on the main checkout with
the specification's limits beside it: both levels' flows and views at
7c2517d (the lane's unchanged from lane run 20; the top rebuilt from
synthesis, layout pool-4j, whose routed timing equals pool-4h's), the lane's
sign-off at 7c2517d, then the top's sign-off with ``--record`` and
``make own-checks``, both at 035c1c2, which adds only documents.

.. list-table::
   :header-rows: 1

   * - figure
     - pool-3
     - pool-4
   * - ``ulc_lane`` sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - ``ulc_top`` sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - core_clk setup at SS (sign-off)
     - +23.1 ps
     - +15.5 ps
   * - hold, worst mode and corner
     - +11.3 ps
     - +10.8 ps
   * - IR drop
     - 1.25%
     - 1.14%
   * - power at TT
     - 148.2 mW
     - 146.2 mW
   * - cells of its own (size check)
     - 80,315
     - 86,520
   * - coverage, lines and branches
     - 98.6%, 97.9%
     - 98.1%, 97.6%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - SLVT share of the top (own checks)
     - 28.6%
     - 24.5%
   * - utilization of the top (own checks)
     - 51.8%
     - 52.3%

By the twelve design runs alone the top's coverage is 95.3% of lines and
94.8% of branches, and its mutants 27 of 30 and 14 of 20 in control logic.
The survivors are the top's 5 and 16, and 95, 104 and 109 in control logic;
104 keeps the lookahead reading while the lane's position is behind the
tail, which no run tells apart. Mutant 2 of pool-3 is caught.

``make own-checks`` on the same build ended OWN CHECKS PASS: flat func setup
+22.5 ps at SS, flat shift hold +6.3 ps at FF, core_clk insertion 522.8 ps
and skew 67.7 ps at SS with the SRAM pins, latency 28 cycles, 14 scan chains
at the top with 40,313 flops, the four-state run and the six no-slip runs.
