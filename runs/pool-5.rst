Pool 5: header stamps and lane lags
===================================

Nine directed runs were added for the pool's open items, each drawn from the
requirement (every section that the links delivered intact is sent once, as
the sum of every expected lane that delivered it) and each failing on the
signed-off RTL of pool-4 (da398de):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - failure on da398de
   * - ``entering_lane_repeat``
     - a lane that has just entered claims at the head a section still in
       the pool, which leaves the MAC port twice
   * - ``leader_loss_two``, ``leader_loss_pair_stream``
     - two sections lost on the leading link (390 and 98 words ahead): the
       lagging lanes claim the second at the head and pass the later
       sections, which go out with the leading lane alone
   * - ``leader_loss_near``
     - one section lost on a leading link 27 words ahead: the lagging lanes
       pass the open head section, which goes out without them
   * - ``leader_loss_interleaved``
     - sections lost on the leading link with no later section of their
       eAxC among the compares are dropped at every lane
   * - ``leader_reset_gap``
     - the leading link's receive reset in an idle gap: frame 17 missing,
       frame 18 sent as zeros
   * - ``leader_reset_start``
     - the leading link's receive reset over the first three frames: frame 4
       with the leading lane alone
   * - ``leader_lost_frame_backpressure`` (two seeds)
     - a leading lane that lost a frame under MAC back-pressure stays out of
       85 and 67 later sections

Cause and fix
-------------

A lane whose search finds nothing either lost sections on its own link or
lags a section that the leading link lost, and no rule that looks at one
descriptor's key can tell the two apart. The pool now stamps every header
with the cycle in which the claiming lane's descriptor arrived, less that
lane's lag, and each lane measures its lag at every placement by key. A
section stamped more than 8 cycles after the descriptor's expected stamp
shows the lane's own section missing (the lane inserts it); a last claim
stamped before it shows the lane level or ahead (it claims at the head, and
goes there at once where even the last claim is more than 8 cycles
earlier). The rule that let a lane claim with its next descriptor and the
127-cycle rule are gone. An entering lane has no lag: it claims only a
section that cannot be in the pool, and restarts from the oldest section
after a refused head claim. The first claims of a lane that enters while
another has a lag carry an entry mark, which the lanes behind it take as
later than their expected stamp until they find one of its sections. A
search whose word buffer holds five words claims nothing, since it would sit
out the section it claimed and close it empty (``leader_reset_gap``). The
interface specification (section Deskew pool) gives the rules and the plan
(section Deskew pool: walk and inserts) the reasoning.

Insert list read as a one-bit net
---------------------------------

Sign-off's mutant check, whose harness reads the RTL as synthesis does, failed
``lagging_at_head`` and ``leader_loss_two`` with no mutant switched on. The
pool connected its insert list (``insert_valid``, ``insert_at``) to the lanes
above the lines that declare it, and the synthesis front end reads a name
used before its declaration as an implicit one-bit net in the generate
block, so in every synthesized top since the inserts were added the lanes'
view of the insert list was tied to zero: a search never passed an insert
as one, and a lane that matched an insert took it as an ordinary section.
The RTL simulator resolves the name to the later declaration, so no bench
run on the RTL showed it, and the equivalence check compares two netlists
read the same way. The netlist simulations of earlier sign-offs passed all
the same. The list is now declared ahead of the lanes (bde74fe). A scan of every RTL file for port
connections to names declared later found no other case.

Bench
-----

On 45220d3 all 59 bench runs pass in a verilator build (the design's twelve,
the 46 extra runs and three seeds of ``buffer_overflow_ppm``), with case
files written by the model of 2235526, which follows the stamps, lags,
entry marks, the jump and the two-cycle evidence. The model's unit tests
pass (67). The nine new runs check their outcome against the requirement,
not against the model; ``entering_lane_repeat`` and
``leader_loss_pair_stream`` are written with the generator's debugging
switch, because every timing reading of them meets the requirement but the
readings differ in order or in the entering lane's optional adds. Sign-off's
design, bench, coverage and mutant checks passed on bde74fe in a run of
their own (lines 98.3%, branches 97.8%, mutants 28 of 30 and 18 of 20).

Trial layouts
-------------

Each ran the top from synthesis to the routed ECO with the lane's views of
lane run 20, in a worktree build (5 or 6 threads). Every miss was read
from the routed paths before the next change.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - RTL
     - result and cause
   * - pool-5a
     - 6114c95, stamps and lags
     - routed -84.7 ps (888 endpoints); the pool's head header to the
       lanes' placement, launched 174 ps later than captured in that tree
   * - pool-5b
     - c4beb3c, head section's end kept at the claim
     - global route -231 ps; the end's adder sat on the claim grant, stopped
   * - pool-5c
     - 3a0b6c4, compare evidence registered
     - routed -39.6 ps (200 endpoints); a claim's lag and mark, the
       expected stamp and the placement's lag on the grant path
   * - pool-5d
     - c1a7c37, those registered
     - global route -156 ps on the head checks to the claim key multiplexer,
       stopped
   * - pool-5e
     - ebd53a1, the jump and two-cycle evidence
     - routed -46.9 ps (66 endpoints); 16-bit ripple subtractors of the
       stamp and time compares
   * - pool-5f
     - 8c743c1, byte-wise carry select
     - routed -22.2 ps (14 endpoints); the tail's forward path and the
       lanes' key compares
   * - pool-5g
     - d0e6c24, registered claim requests
     - after the tree -125 ps, stopped when the insert list was found read
       as a one-bit net
   * - pool-5h
     - bde74fe, insert list declared ahead of the lanes
     - routed -79.9 ps, three endpoints: the check of each lane's incoming
       key (``check_new``) and one key compare
   * - pool-5i
     - 45220d3, head checks from the key register only
     - routed +13.6 ps at SS (0 endpoints), hold +26.7 ps at SS and
       +12.4 ps at FF, DRC 0 (router); 84,235 cells synthesized

Removing the incoming-key check took 6,600 cells from the synthesized top
(90,824 on bde74fe, 84,235 on 45220d3), and with it the last path that
missed.

Sign-off run pool-5
-------------------

The top's build of pool-5i was taken over on the main checkout at 4c5b5b9,
whose RTL, constraints and flow equal 45220d3's, so its content stamps held
and only the hand-off ran. Then:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
   * - ``signoff run signoff/ulc_lane.toml``
     - 4c5b5b9
     - SIGNOFF PASS, 28 checks; setup +27.5 ps, hold +9.6 ps (lane run 20)
   * - ``make own-checks``
     - 4c5b5b9
     - OWN CHECKS FAIL on the flat timing figures alone; the scan, four-state,
       latency, tracker, high-water, claim-pair, no-slip, pin-order and M7
       checks and their self tests passed
   * - ``signoff run signoff/ulc_top.toml --record``
     - 1e3ad6e
     - SIGNOFF PASS, 29 checks; setup +18.8 ps at SS (``tail_ptr`` to
       ``rec_busy``), hold +11.4 ps (shift, FF), IR 0.96%, 147.1 mW,
       DRC 0 on 258 rules, 83,721 cells of its own, lines 98.3%, branches
       97.8%, mutants 28 of 30 and 18 of 20

The flat timing across both levels missed hold in two places::

    FAIL hold/func/fast/ring_clk -8.4 ps at u_ring_node.cfg_send[67]$_DFFE_PP_/SI
    FAIL hold/shift/typ/scan_clk -1.2 ps at u_lane1/u_ring_node.cfg_core[104]$_SDFFE_PP0P_/D
    FAIL hold/shift/fast/scan_clk -20.6 ps at u_lane1/u_ring_node.cfg_core[29]$_SDFFE_PP0P_/D

The shift-mode path runs inside lane 1 from its ring_clk pin (scan_clk at the
pin after 316 ps at FF) to its core_clk pin (399 ps), an 83 ps skew against
the 55 ps that the lane's hold repair allows for. The top's scan legs are
matched on the mean over the four lanes' pins, and lane 1's core_clk pin hangs
on a leaf buffer of 66 ps. Mending it needs a lane layout repaired for the
wider skew, or legs matched for each lane, and both sign-offs again, which did
not fit this run. The functional ring_clk miss at the top's own ring node
does not show in the top's sign-off, which reads the lanes' views; the
difference was not traced.
