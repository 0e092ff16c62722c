Walk 2: the partial-add fix and the top's timing with it
=========================================================

Run record walk-1 left the catch-up walk (row S3) off main for two reasons.
The directed run ``catch_up_lane3`` showed a walking lane adding three of a
matched section's four words, and the top sat at 53.5% utilization on the
locked die. This record covers the fix of the first and seven trial layouts
made for the second. None of them met core_clk, so the walk is still not in
the release. The RTL, the interface specification as built and the bench are
on the branch ``walk-land`` (walk-int merged onto main, then e66a43f, 6abc1d5
and e69f108).

The partial add
---------------

A walking lane that matches one cycle before its last word of the section
writes that word into its buffer while the place of its PRB is still being
worked out (``base_ok`` is low for two cycles after a placement). The lane
leaves ``L_PLACED`` as the word arrives, and a waiting word was resolved only
in ``L_PLACED``, so it was dropped. e66a43f keeps a one-cycle flag after a
placed lane's last word, in which such a word is resolved against the section
just finished. The flag is set only from ``L_PLACED``, so a word kept by a
search that was dropped in the same cycle is still removed.

With the fix, ``signoff run signoff/ulc_top.toml --only
lock,design,bench,coverage,mutants`` on walk-land:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 21 of 21 items, ``catch_up_lane3`` included
   * - coverage
     - lines 97.2%, branches 96.5%
   * - mutants
     - 26 of 30 (bar 26), 15 of 20 control; survivors in the walk 91, 94,
       96, 103 and 106
   * - catch-up
     - lane 2 back from section 37 in ``loss``, as before the fix

Synthesis gives 73,790 cells and 52,271.2 um2 for the top (a9be3cc: 72,454
and 52,172.9), and estimates its clock missed by 24 ps at a MAC output port
(2 ps for a9be3cc).

Trial layouts
-------------

Whole top flows of walk-land in scratch checkouts, eight threads unless
named. Slacks are core_clk setup at the slow corner in the flow's timing.
Utilization is the figure script's, outside the four lanes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilization
     - placed
     - after the first repair at global route
     - final
   * - walk-2a
     - band 36.72 um (4.32 um more), die 421.2 x 234.9 um (98,940 um2)
     - 52.3%
     - +6.9
     - -283.2
     - -177.3 (3,447 ends), insertion 585.7 ps
   * - walk-2b
     - band 34.56 um, die 421.2 x 232.74 um (98,030 um2), six threads
     - 53.0% (fails)
     - -154.3
     - -238.8
     - -171.0
   * - walk-2c
     - die 421.2 x 234.9 um with the released band, so the new rows lie
       above the SRAMs, six threads
     - not read
     - -143.5
     - -233.0
     - stopped
   * - walk-2d
     - release floorplan (421.2 x 230.58 um)
     - 53.6% (fails)
     - -90.9
     - -225.9
     - stopped
   * - walk-2e
     - 2d's placement, its repair at the router's high effort
     - not read
     - -59.4
     - not run
     - not run
   * - walk-2f
     - 2d's placement, repaired first to -60 ps and then to the usual +20
     - not read
     - -82.4
     - not run
     - not run

A taller band lengthens every path between the lanes' pool front ends and
the pipes beside the SRAMs. In 2a the placed wire length grew 7% against
top-11a (1,592,747 against 1,483,906 um), the global routes overflowed on
twice as many tracks (10,953 against 5,402 left after the first incremental
route) and the clock tree's latest arrival grew by 118 ps. Rows added above
the SRAMs (2c) did no better. The outline therefore stays as released.

Why the release floorplan missed
--------------------------------

2d differs from top-11a only by the fix, yet placed 107 ps worse. Its worst
path runs from ``u_pool.g_pipe[3].u_pipe.h1_addr[2]``, the bank of a delayed
write, through pipe 3's operation select to
``u_pool.g_lane[3].u_lane.offer_addr[10]``, the load of lane 3's next offer:

.. code-block:: text

   start  u_pool.g_pipe[3].u_pipe.h1_addr[2]   (115.7, 124.5) um
          pipe select logic                    (47 to 372, 84 to 120) um
   end    u_pool.g_lane[3].u_lane.offer_addr   (73.1, 119.6) um
   arrival 943.27 ps, required 852.40 ps, slack -90.87 ps, 30 cells

Pipe 3's SRAMs stand at x = 256 to 305 um and lane 3 at x = 300 to 372 um,
yet both registers landed in the west half, and the path crosses the band
three times. Before the placement repair both runs start alike (-636.2 ps in
top-11a, -576.6 ps in 2d). In top-11a the repair ran 21 rounds and finished
at -6.6 ps. In 2d it stopped after nine with the repair's note that the target
was out of reach at the pace of its first steps, and finished at -113.1 ps.
High effort (2e) and a first repair to a nearer target (2f) recovered only
part of that.

The path is the pool's offer loop: a lane's offer registers feed the pipes'
compares and select, and the pipe's choice comes back as the lane's take,
which loads the next offer, all in one cycle. The release's critical paths
are the same loop (run records top-9 and top-10), and the walk adds about
one level to the select. Where the placement puts the loop's registers
decides the result, so a small change in the netlist moves the top's slack
by about 100 ps, and the release and top-11a met in draws that happened to
fall well.

A registered take
-----------------

To cut the loop, the pipe's take was registered and the lane masked for the
cycle after it, so a lane offers a new word at most every second cycle. The
bench failed on the pool lane's buffer overflow assertion in ``workload``,
``loss`` and ``spread``: a lane receives up to four words in six beats, and
half a word a cycle does not drain its six slots. The change was not kept.

What is open
------------

- No layout of the fixed walk meets core_clk, so the walk stays on
  ``walk-land`` and row S3 stays open.
- The offer loop needs a structure that does not close through the pipes'
  select in one cycle and still drains a word a cycle, for example two
  offers a lane with the take registered, or the pool kept as a hierarchy in
  synthesis so that each pipe's logic can be held beside its SRAMs with its
  registers.
- The outline question of walk-1 is not settled: every die tried for 52% met
  core_clk worse than the locked one.
- High effort set among the top's repair settings, which are read at the
  floorplan, did not reach the placement repair: its table was the same as
  2d's, round for round. The effort holds only within the step that sets it,
  and it was tried in the placement repair alone (2e). Passed as a make
  variable on the command line, it did not reach the router either.
