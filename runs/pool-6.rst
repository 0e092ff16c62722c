Pool 6: stamp and lag lifetimes, entry inserts and insert retirement
====================================================================

Eight directed runs were added, each drawn from the requirement (every
section that the links delivered intact is sent once, as the sum of every
expected lane that delivered it) and each failing on the signed-off RTL of
pool-5 (4f050db):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - failure on 4f050db
   * - ``pause_after_burst``, ``pause_after_stall``
     - after 37,612 and 40,709 cycles without a claim (idle links, and a
       36 us MAC stall) every claim is taken as an insert: eAxC 2 to 5 go out
       with lanes 1 and 2 alone and 6 and 7 are never sent,
       ``SECTION_DROPS`` 6 2 2 6
   * - ``pause_after_burst_drift``
     - the same at up to 100 ppm with the links 122 to 218 words apart:
       eAxC 4 to 7 with lane 0 alone, ``SECTION_DROPS`` 0 4 4 4
   * - ``entering_behind_loss``
     - a lane that enters behind the leading link, whose first section that
       link lost, claims it with lag 0, goes to the head and sends five of its
       own sections a second time; ``SECTION_DROPS`` 5 6 5 12
   * - ``leader_lost_long_frame``
     - a frame of seven sections lost on the leading link: the last three are
       refused at every lane while four inserts are listed
   * - ``drift_pause_loss`` (three seeds)
     - after a pause of 104,230 to 151,084 cycles at 200 ppm apart, the
       section after the one lost on the leading link goes out with the
       leading lane alone, ``SECTION_DROPS`` 1 1 0 1

Cause and fix
-------------

Stamps and the cycle count are 16 bits, and a stamp difference is read as
signed. The pool kept the last stamp until 65,536 cycles without any header
claim, and inserts restarted that count without setting the last stamp, so a
last stamp 32,768 to 65,535 cycles old read as later than every expected
stamp. The last stamp now has a count of its own and is forgotten after
16,384 cycles. The pool watches its oldest section, and while that one's
stamp is 16,384 cycles old or more (only a MAC stall holds a section that
long) no lane uses a header's stamp, until the tail has passed every section
claimed before then. A lane forgets its lag 16,384 cycles after it was last
measured or confirmed by a head claim, so the drift of a long pause cannot
leave it outside the 8-cycle band.

A lane without a lag took lag 0 with its first claim at the head, which is
wrong where it lags a link that lost that section. Where another lane has a
lag, that claim is now an entry insert: the lane keeps its position and
stays without a lag, and its next search finds its next section by key and
measures its lag. It takes lag 0 only where that search finds nothing
either, as a lane that entered ahead does. The entry insert is marked, so
that lanes behind it insert their earlier sections rather than pass it, and
sets the mark of the last claim but not the last stamp. A lane that has just
entered and joins another lane's entry insert keeps its search from the
oldest section. An insert leaves the list once every expected lane has
inserted or joined it, or passed its anchor, and an anchor that the tail frees
moves to the insert's own header, so a lagging lane a few cycles behind still
finds the entry.

The interface specification (section Deskew pool) gives the rules and the
plan (section Deskew pool: walk and inserts) the reasoning.

Model and bench
---------------

The model follows the new rules (83 unit tests pass), and
``python3 -m model.gen_cases`` writes every case again byte for byte. Six of
the eight new runs are written with the model's outcome checked against the
requirement; ``entering_behind_loss`` and ``drift_pause_loss +seed=224`` are
refused on timing only (every one of the 13 timing readings meets the
requirement) and are written with the generator's debugging switch, as
``entering_lane_repeat`` and ``leader_loss_pair_stream`` are. On 4645069 all
66 bench runs pass in a Verilator build (the design's twelve and 54 extra
runs). A sweep of 62 other seeds of the new runs (12 of
``pause_after_burst_drift``, 16 of ``entering_behind_loss``, 20 of
``drift_pause_loss`` with drawn pauses, 8 of ``leader_lost_long_frame`` and
6 of ``pause_after_burst``), generated into a scratch folder, failed 61 times
on 4f050db and passed 62 times on 4645069; it is not in the repository.

Flat hold across both levels
----------------------------

The own checks of sign-off run pool-5 missed flat hold inside lane 1's ring
node in shift mode (-20.6 ps at FF), where the top's trees of layout
pool-5i brought lane 1's core_clk pin 83 ps after its ring_clk pin and the
lane's hold repair allowed for 55 ps. The top matches its ring_clk scan leg
on the mean of the four lanes, so one lane's pins can stand further apart
than the rx_clk legs, which are matched lane by lane. Lane run 21 takes the
ring_clk pin as up to 100 ps early in the lane's shift-mode hold repair
(``flow/ulc_lane/shift_skew.sdc``), and keeps 55 ps for rx_clk. Its hold
repair added 1,433 buffers in shift mode, and its cell area went from
4,885.6 to 4,915.0 um2 (utilization placed 57.6% either way).

The pool-5 RTL laid out again on lane run 21 (pool-5j) passed flat timing
in both modes: shift hold +8.9 ps at FF, functional ring_clk hold +9.0 ps
at FF. The functional ring_clk miss of pool-5i at the top's own ring node
(``cfg_send[67]``, -8.4 ps at FF) did not appear in pool-5j, pool-6a or the
signed-off layout, and its cause was not traced.

Trial layouts
-------------

Each ran the top from synthesis to the routed ECO with the views of lane run
21, in a worktree build (6 threads, about 20 minutes each).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - RTL and floorplan
     - result
   * - pool-5j
     - 4f050db (pool-5), die 434.16 x 234.9 um
     - routed +31.4 ps at SS, hold +10.4 ps at FF, DRC 0; flat timing of
       both modes passed
   * - pool-6a
     - 73a06af, the lifetimes, entry inserts and joined inserts
     - routed +25.6 ps, hold +11.8 ps, DRC 0; 86,115 cells synthesized;
       placed 53.0% of the die outside the lanes, above the window
   * - pool-6b
     - f9bda90, an insert re-anchored when the tail frees its anchor
     - routed -99.2 ps (TNS -197.6 ps); the RTL changed again for a bench
       reason before its paths were read, and the next build overwrote them
   * - pool-6c
     - 4645069, the entry insert's mark apart from the last stamp
     - routed +25.3 ps, hold +11.5 ps, DRC 0; 90,202 cells synthesized;
       placed 53.3%, outside the 52% target's window (own checks)
   * - pool-6d
     - 4645069, band 41.04 um, die 434.16 x 239.22 um
     - placed 51.6%; routed +43.8 ps at SS, hold +11.0 ps at FF, DRC 0
       (router), SLVT 23.9% of the top's cells

An interim sign-off of pool-6a, stopped before its last checks, passed every
check that it reached (bench, coverage, equivalence, crossings, electrical,
slack, power, routing, DRC, IR and mutants). The sign-off of pool-6c at
85b13f7 passed 28 checks and failed ``levels``, because the lane's passing
report predated the pool's RTL change that the lane's bench reads; the lane
was signed off again and the top's die changed before the final run.

Sign-off run pool-6
-------------------

The lane's build is lane run 21 (7b25626). The top's build of pool-6d was
taken over on the main checkout at 2f3a119, whose RTL, constraints and flow
are those of the worktree that built it, so its content stamps held and only
the hand-off ran. Then:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
   * - ``signoff run signoff/ulc_lane.toml --record``
     - 85b13f7 (lane files as at 2f3a119)
     - SIGNOFF PASS, 27 checks; setup +23.8 ps, hold +8.0 ps, IR 0.20%,
       7.50 mW, lines 99.8%, branches 99.4%, mutants 27 of 30 and 16 of 20
   * - ``signoff run signoff/ulc_top.toml --record``
     - 2f3a119
     - SIGNOFF PASS, 29 checks; setup +46.5 ps at SS (``tail_ptr`` to
       ``read_valid``), hold +10.3 ps (FF), IR 1.24% (VSS), 147.2 mW,
       DRC 0 on 258 rules, 88,909 cells of its own, lines 98.2%, branches
       97.6%, mutants 28 of 30 and 18 of 20
   * - ``make own-checks``
     - 2f3a119
     - OWN CHECKS PASS; utilization 51.6% (top) and 57.6% (lane), flat
       shift hold +8.9 ps at FF, flat functional hold +7.3 ps at FF

The first top sign-off, of pool-6c at 85b13f7, passed every other check
and failed ``levels``::

    fail ulc_lane: build/signoff/ulc_lane/report.json says PASS, but changed since:
    rtl/top/ulc_deskew_pool.sv, rtl/top/ulc_pool_lane.sv

Its own checks failed on utilization alone (53.3% against 52 within 1
point). The lane was signed off again, the band widened, and the run above
followed.

Not done
--------

No bound on a pool lane's word wait was derived from the pipes' order, so
the six-slot buffer's overflow in legal traffic stays open as before (plan,
section Pool lane word buffer). Two weaknesses of the new rules were found by
reasoning and are not run: a lane that enters behind the leading link while
that link loses two sections in a row is taken as ahead with its second one,
and an insert whose inserting lane stood at an earlier insert can leave the
list before a lane placed in that earlier insert has joined it.
