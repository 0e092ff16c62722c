Walk 3: pool offers answered a cycle late
=========================================

Run record walk-2 found that the top's core_clk slack with the catch-up walk
(row S3) is set by the pool's offer loop. A lane's offer registers feed the
pipes' select, and the pipe's choice comes back as the lane's take and loads
the next offer, all in one cycle. This record covers a handshake in which
the pipes answer an offer a cycle late, the word buffer depth that it needs,
two fixes to fanout that the layouts showed, and nine trial layouts. The
loop is gone from the placed timing (-1.2 to -27.3 ps on the release
floorplan against -90.9 ps in walk-2d). On the release die every layout
still misses core_clk after routing, but on walk-2a's taller die walk-3h
meets it (+26.0 ps in the flow's timing, +18.4 ps in sign-off's), at 53.0%
utilization and with a die of 98,940 um2 that breaks the outline goal of
97,200 um2. The RTL is on the branch ``walk-take`` (from ``walk-land``,
commits 9bcc2f9, 85bdee6, 09250ae, c24a8a0 and 7d9e10d).

The handshake
-------------

Each pipe registers the lanes it takes, and a lane reads the answer for its
last offer in the next cycle. While its words are taken a lane offers its
next resolved word in every cycle, before it knows the answer for the one
before. Once a word is not taken the lane holds its oldest resolved word
until it is taken, and marks each repeat. A pipe ignores a marked repeat of
a word that it took in the cycle before, and such a repeat gets no answer.
The lane works out its next offer for both answers from registers, so the
pipe's answer only selects one of them. The interface specification
(section Deskew pool) states the rule.

A late answer costs a word that meets a busy pipe a cycle or two. The
bench shows what that does to the lane's word buffer:

.. list-table::
   :header-rows: 1

   * - buffer and pipe order
     - bench (21 items)
   * - six slots, a word alternating with the next while unanswered
     - 0 of 12 design runs, buffer overflow
   * - six slots, the oldest word held after a refusal
     - 15 of 21, overflow in six runs
   * - seven slots, the same
     - 20 of 21, overflow in ``loss``
   * - eight slots, the same (9bcc2f9)
     - 21 of 21
   * - seven slots, and the add of a lane with five or more words goes
       before a tail read (85bdee6)
     - 21 of 21

The seven-slot version is kept, because the tail can wait a few cycles and
the lanes cannot be held back. 85bdee6 also wrote into the head slot in the
cycle in which the pipes answered its word as taken. That put the answer on
the write enable of every slot, and in walk-3d the worst routed paths ran
through a tree of about 20 buffers behind it, so 09250ae removed it again;
the bench passes without it. c24a8a0 compares each lane's header read address
with the words in flight beside the pick rather than after it, since the
path from a lane's header read to a deskew SRAM's address pins missed by
96.2 ps in walk-3a. 7d9e10d keeps the tail pointer twice, one register for
the tail's own read offers and one for the lanes, the pipes and the pool,
because the fanout tree of the single register took about 350 ps of the
worst routed paths in walk-3f. An assertion holds the two equal; it fired
on a copy that missed one update (``one_prb``).

``signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants``
on 9bcc2f9: bench 21 of 21, lines 97.3% and branches 96.5%, mutants 26 of 30
(bar 26) and 15 of 20 control, with the same survivors as walk-land, and
lane 2 back from section 37 in ``loss``. On c24a8a0 the bench passes 21 of
21; coverage and mutants are in the table at the end.

Synthesis gives the top 78,564 cells and 52,850.7 um2 with eight slots,
76,188 and 52,583.4 um2 with seven, 76,348 and 52,712.9 um2 with c24a8a0,
and 77,455 and 52,772.3 um2 with 7d9e10d (walk-land: 73,790 and 52,271.2
um2).

Trial layouts
-------------

Whole top flows in scratch checkouts, seven or eight threads. Slacks are
core_clk setup at the slow corner in the flow's timing. Utilization is the
figure script's, outside the four lanes, at the placed stage.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and floorplan
     - utilization
     - placed
     - after the first repair at global route
     - final
   * - walk-3a
     - 9bcc2f9, release floorplan
     - 55.5% (fails)
     - -1.2
     - -210.6
     - -96.3
   * - walk-3b
     - 85bdee6, release floorplan
     - 54.4% (fails)
     - -13.8
     - -245.2
     - -220.2
   * - walk-3c
     - 85bdee6, each pool lane's control registers held in the band over
       its lane
     - not read
     - -609.2
     - stopped
     - stopped
   * - walk-3d
     - 85bdee6, walk-2a's die (421.2 x 234.9 um, band 36.72 um, 98,940 um2)
     - 52.9%
     - -28.7
     - -144.4
     - -256.9
   * - walk-3e
     - c24a8a0, release floorplan
     - 54.7% (fails)
     - -3.8
     - -172.1
     - -114.7
   * - walk-3f
     - c24a8a0, walk-2a's die
     - 53.2% (fails)
     - -97.0
     - -111.4
     - -70.7 (105 ends, TNS -2,100.1 ps)
   * - walk-3g
     - 7d9e10d, release floorplan
     - 54.7% (fails)
     - -27.3
     - -125.7
     - -171.5 (801 ends)
   * - walk-3h
     - 7d9e10d, walk-2a's die
     - 53.0% (fails by a few hundredths)
     - +10.0
     - -40.6
     - +26.0 (hold +26.9 ps at SS and +12.4 ps at FF)
   * - walk-3i
     - 3236710 (walk-cand: walk-3h's RTL with the two walk fixes), walk-2a's
       die
     - 53.4% (fails)
     - -33.0
     - -160.9
     - -66.1 (559 ends, TNS -15,261.8 ps)

Hold at SS after routing is +24.5 to +28.9 ps in every run and the router
left no DRC violation in any of them.

Where the slack goes
--------------------

On the release floorplan the placement repair now ends within 14 ps, where
walk-2d ended at -90.9 ps. The slack is lost between the tree and the first
repair at global route. In walk-3e the top was at -29.9 ps after the tree,
timed with the placement's wire estimate, and at -259.1 ps (12,501 ends) on
the global router's wires. The repair there stopped at -172.1 ps with the
note that a miss over 4% of the period is not closed at higher prices, and
the routed repair's first pass took it only from -130.4 to -113.4 ps (47
cells resized). In walk-3f the same steps went from -76.1 ps after the tree
to -173.5 ps on the global routes, -111.4 ps after that repair, and -67.4 to
-65.1 ps in the routed repair.

The congestion picture of walk-3e's global route (the flow's
``congestion_picture.tcl`` on the router's report, 5,882 gcell edges) shows
the band between the lanes and the SRAMs over capacity across its whole
middle, from about x = 60 to 320 um, and the channels of the four deskew
pairs above it. Its worst paths are
the lanes' offers into a pipe's merge (``offer_repeat`` to ``op_sum``) and
lane-internal paths from the offer registers to the next offer.

The placement scatters each lane's pool registers over the die. In walk-3b
lane 1's slot bases sat at x = 21 to 39 um and y = 12 to 26 um, beside lane 0
and under the band, its ``offer_from`` under the lane row at (197, 0.8) um,
its ``pending_to`` at (256, 1.1) um and its offers at x = 149 to 290 um,
while the slot samples of all four lanes sat in the east margin at x = 372 to
420 um. A lane's own next-offer path therefore crosses the band, and the
samples cross it twice, from the lane's pins to the east margin and back to
the pipes. Holding the control registers in the band over their lanes
(walk-3c) pushed the pipes' and the tail's logic out of the band instead
(-609.2 ps placed, at a tail PRB register).

The taller band of walk-3d and walk-3f has about 1,800 um2 more room. In
walk-3f the worst paths after the tree and after routing are no longer the
offers but the pool's tail, from ``tail_ptr`` to ``read_valid``, where two
fanout trees take about 350 ps of the path. Its die of 98,940 um2 breaks the outline
goal of 97,200 um2, and at 53.2% it is still 0.2 points outside the
utilization window.

Walk-3h
-------

With the tail's pointer split and the taller band, the placement repair
ended at +10.0 ps, the tree at -11.2 ps and the global routes at -95.6 ps,
which the repair there took to -40.6 ps. Within 4% of the period the routed
repair works again, and it took the top from +3.0 to +21.3 ps. The global
routes left 1,214 tracks over after the last incremental route, against
8,246 in walk-3e on the release die. Final timing in the flow:

.. code-block:: text

   clock    setup_wns_ps setup_tns_ps hold_wns_ps latency_max_ps skew_ps
   core_clk 26.0         0.0          26.9        456.4          392.6
   rx_clk3  109.6        0.0          67.9        305.3          233.0
   ring_clk 109.6        0.0          41.7        423.1          359.3

``signoff run signoff/ulc_top.toml --only parasitics,slack,electrical,clocks``
on walk-3h's layout (sign-off's own extraction, 42 slack items): slack PASS,
worst setup +18.4 ps at SS, hold +27.1 ps at SS and +12.3 ps at FF in
function mode and +12.3 ps at FF in shift mode; electrical PASS (13 items);
parasitics PASS. The clocks check of that run was stopped before it
finished, and the rest of sign-off was not run on this layout, and its utilization of 53.0% is a few hundredths of a point
above the window's top, which the figure script fails.

The walk's directed runs
------------------------

Directed bench cases written from the specification for the walk's
surviving mutants and for the three behaviours that no run had reached
(branch ``walk-tests``) found two failures of the walk RTL:

- ``walk_head``: a walking lane ahead of the claiming lanes ends its walk at
  the head in the cycle in which its next descriptor arrives. It drops the
  matched section's buffered words without counting the section and starts
  its next search at the matched section, whose look-ahead then meets the
  head before four compares, so the lane drops every section until four lie
  between its position and the head.
- ``catch_up_buffer``: a walk that matches with six words in the lane's
  buffer, while the section's next word arrives, overflows the buffer and
  adds all but one of the section's words.

Both were listed misses on that branch (run record verification-2). On the
branch ``walk-fix`` (from 85bdee6 with ``walk-tests`` merged at d0aec47) both
pass: a lane placed after its copy of the section has ended now leaves the
section once its held words are in and stands after it (53e88e1), and held
words whose PRBs are stored are placed in the cycle of the match while a
search holds at most six words (18fa0d4). The interface specification
states both rules. ``signoff run ... --only
lock,design,bench,coverage,mutants`` on 10c47e0 passed: bench 21 of 21, the
23 runs with the extra benches all passing, lines 99.1% and branches 98.2%,
mutants 26 of 30 and 16 of 20 control. The fix for ``catch_up_buffer``
needs the write into the head slot answered as taken, which 09250ae had
removed for timing, so the branch ``walk-cand`` (walk-take, walk-2a's
outline and walk-fix) restores it. On walk-cand the bench and coverage
pass, with the extra benches, and its layout, walk-3i, missed core_clk by
66.1 ps routed (table above).

What is open
------------

- The fixed walk misses core_clk by 66.1 ps routed on walk-2a's die
  (walk-3i). Its worst paths run from the pool's head header register
  (``head_hdr``) to lane 0's ``cand`` and ``pos`` registers, with 11
  fanout buffers on the way, and these registers met in walk-3h. The path
  has not been read against the fix's logic yet. The fixes add 0.4 points of
  utilization (53.4%).
- On the locked die (97,120 um2) every layout with the walk missed core_clk
  after routing (walk-2a to walk-2d, walk-3a to walk-3g), and the top is at
  54.4 to 55.5% utilization there. The outline that met is walk-2a's,
  98,940 um2, above the outline goal of 97,200 um2, at 53.0%. The goal
  follows the frozen RTL's placed area, which the walk changes, so the
  outline has to be settled before the walk can land.
- The walk fix leaves new survivors in its own logic (93 and 106 of
  walk-fix's draw) and a lane in step whose look-ahead reaches the head
  before its fourth compare still drops its section without walking, which
  no run reaches.
- The reference model on ``walk-tests`` now holds seven words while a lane
  searches, while walk-fix holds six as the earlier model did; the two have
  to be brought to one rule.
- Survivors 91, 94 and 96 of walk-2 stay (no specified outcome depends on
  91, no input reaches 94, and 96 is reached only by a run that failed);
  ``flush`` now catches 103. The unbounded case of two walking lanes and
  row S2 stay as walk-2 left them.
