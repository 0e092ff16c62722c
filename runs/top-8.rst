Top 8: raw resets in shift mode, scan legs, and the pool's setup margin
=======================================================================

Runs top-8a to top-8c and lane runs 16 to 18 take on the two flat timing
misses of top-7l. Both come from shift mode, and both are fixed. The top's
own core_clk setup then missed at SS in all three top runs, on the same RTL
and outline that closed at +15.3 ps in top-7l, and that miss is still open.
Each top run is the whole top flow, 8 threads, 17 to 19 minutes with a
sign-off or other runs sharing the machine. Slacks are the slow corner's.

Raw resets in shift mode
------------------------

In top-7l lane 3's raw ``ring_rst_n`` reached its core-side synchronizer
67 ps after the 700 ps recovery bound in flat timing: 279 ps across the top
and 530 ps inside the lane. The lane's part was hold buffers:

.. code-block:: text

   ring_rst_n (in)                                    8.0
   hold7695/Y ... hold7701/Y (7 buffers)            241.9
   rebuffer333/Y (BUFx3_ASAP7_75t_R)                279.4
   hold6607/Y ... hold6613/Y (7 buffers)            529.9
   u_ring_rst_core_sync.stage1_n/RESETN             530.0   slack 201.7 against 700

The lane's shift constraints timed the raw resets against scan_clk with an
input delay of 0 at the lane's pin, and the lane's hold repair, which also
reads 55 ps of pin skew from ``flow/ulc_lane/shift_skew.sdc``, met their
removal at the synchronizers and their hold at every D pin behind the
synchronizers' bypass. After routing those paths had 67 to 545 ps of hold in
hand at FF, so most of the 14 buffers were not needed either.

In shift mode ``scan_mode`` makes each ``ulc_reset_sync`` pass its raw reset
straight to its domain, and ``scan_en`` makes every scan flop take its scan
input. A raw reset then reaches only the synchronizers' own stages, whose
outputs the bypass ignores, and scan flops' D pins, which shift does not
select. So shift mode now bounds the raw resets as functional mode does,
700 ps from the port with no hold check, and takes their paths through the
bypass as false. The scan shift simulation shows it: it changes every raw
reset at random on each shift cycle and every chain stays intact (lane,
5,626 cycles), and it fails on chain 1 alone on a lane copy whose rx_clk
chain has its scan enable on ``rx_rst_n`` (``tests/cases/scan_reset_se.py``).

The constraints took three lane runs:

.. list-table::
   :header-rows: 1

   * - lane run
     - shift constraints on the raw resets
     - lane sign-off
   * - 16
     - hold cut, still clocked with the ports' 4,000 ps input delay
     - FAIL constrained: three ports timed for setup with hold cut
   * - 17
     - ``set_max_delay 700`` from the ports as well
     - FAIL slack: recovery 3.6 ns late behind the 4,000 ps input delay,
       and setup -4.47 ns through the bypass to ring-node D pins
   * - 18
     - no input delay, ``set_max_delay 700``, hold cut, and the paths
       through the bypass false
     - PASS, lane sign-off 18

Lane sign-off 18 (``signoff run signoff/ulc_lane.toml --record``, tree of
56ac3ac) passed every check: setup +32.8 ps, hold +8.8 ps, IR drop 0.24%,
power 7.72 mW, coverage 99.8% and 99.4%, mutants 28 of 30 and 16 of 20. Its
raw resets now reach the synchronizers in 48 to 95 ps at SS, against 373 to
563 ps in lane sign-off 14.

Scan legs
---------

In top-7l the ECO gave the ring_clk mux's scan leg one buffer for a gap of
0.7 ps, which left the ring_clk pins 18.6 ps late and a lane 0 status
register missed hold by 17.7 ps at FF in flat shift timing.
``flow/ulc_top/shift_legs.tcl`` now keeps a buffer only if it brings the
pins nearer. In top-8b it took back the last buffer on the core_clk leg
(3.9 ps left) and on the rx_clk2 leg (3.7 ps left).

Flat timing of top-8b
---------------------

``make figures-flat-func`` and ``figures-flat-shift`` on top-8b and lane
run 18:

.. list-table::
   :header-rows: 1

   * - figure
     - top-7l
     - top-8b
   * - func, raw reset recovery, worst
     - -67.0 ps (lane 3 ring reset)
     - met (no asynchronous path among the misses)
   * - func, core_clk setup, SS
     - met
     - -52.7 ps at ``u_pool.fresh_time[75]`` (the top's own miss below)
   * - shift, hold, FF
     - -17.7 ps
     - +3.8 ps at ``u_lane2/u_ring_node.stat_ring[136]``
   * - shift, hold, SS and TT
     - +25.0, +10.0 ps
     - +24.9, +15.3 ps

Flat shift timing passes at every corner. Flat func timing fails only on the
top's own core_clk setup.

The top's core_clk setup
------------------------

With the rebuilt lane and the new shift constraints the top's setup came out
as follows (flow timing of the extracted layout, SS):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after global route
     - final
     - failing ends, TNS
   * - top-7l
     - (reference, tree of e0c14a1)
     - not recorded
     - +15.3 ps (sign-off)
     - 0
   * - top-8a
     - lane run 18, shift constraints of 56ac3ac
     - -77.9 ps
     - -55.4 ps
     - 77, -1,657 ps
   * - top-8b
     - repair may spend more area (``area_per_period 20``)
     - -117.1 ps
     - -53.1 ps
     - 139, -2,617 ps
   * - top-8c
     - clock tree held to 30 ps of skew
     - -89.2 ps
     - -58.9 ps
     - 21, -584 ps

Every worst path lies in the deskew pool: a pool lane's ``offer_addr`` and
``ahead`` registers fed from another pool lane's offer (about 35 cells, with
two strings of six inverters across the pool), and the pool's ``fresh_time``
updates. In top-8a the worst one was launched 70 ps after its capture,
and in top-8b 86 ps, because the two registers hang on far branches of the
tree:

.. code-block:: text

   u_pool.g_lane[2].u_lane.offer_addr[2]/CLK     444.4   (launch)
   u_pool.g_lane[0].u_lane.offer_addr[10]/D     1299.5
   u_pool.g_lane[0].u_lane.offer_addr[10]/CLK   1278.7   (capture, 374.5 after the edge)
   slack -55.4

The routed ECO, which only sizes and swaps thresholds, recovered 5 to 14 ps.
A trial of it with the full repair took nothing, because after detailed
routing the repair changes only a few cells and every step it tried lost
slack. Letting repair spend more area did not help after global route.
Holding the tree to 30 ps brought the failing ends from 139 to 21 and the
TNS from -2,617 to -584 ps. The worst end did not move, and the timer still
put the core_clk registers 108 ps apart once derates were counted.

The same RTL and outline met by 15.3 ps in top-7l, so these paths sit about
70 ps from the period, and placement decides which side they land on. The
fix at the cause is in the floorplan: each pool lane's offer logic placed
as one group beside the other pool lanes, so the lane-to-lane compare paths
lose their long inverter strings. That needs runs judged at placement, and
no run this session tried it. The miss stands in ``signoff/pending``.

Sign-off of top-8c
------------------

Top sign-off 8c (``signoff run signoff/ulc_top.toml --record``, tree of
9b04fcd, 78 minutes beside ``make own-checks``) failed, and its figures were
not kept in ``runs/signoff.csv``, which still holds those of top sign-off 7l:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_ring_clock_mux.u_select/A2 0.3613 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.060409 ns, u_pool.g_lane[1].u_lane.offer_addr[11]/QN to
              u_pool.g_lane[1].u_lane.offer_addr[2]/D; 23 of 41586 endpoints miss
   ERROR sdc, exceptions, clocks, constrained
         openroad had not finished after 60 minutes (timing/shift/SS/audit.log)
   FAIL  levels       0 of 1 items passed
         fail ulc_lane: no run of its own has judged this GDS
   SIGNOFF FAIL ulc_top (not signed off): 22 passed

The 22 checks that passed include hold (+11.9 ps), DRC, LVS, routing, IR
drop (1.05%), power (117.6 mW at TT), the gate-level runs, coverage (98.7%
and 98.0%, 97.5% and 97.0% by the design's own bench) and mutants (26 of 30
and 18 of 20, the same by the design's own bench). The top has 67,398 cells
of its own and its die 97,120 um2.

Four misses are new and not yet explained or fixed:

- The ring_clk mux's select inverter ends at the scan_mode port, 120 um from
  its AO22: placement after the hook that puts it beside the AO22 moved it
  back, and the net breaks the slew limit.
- The shift-mode timing audit at SS did not finish within its 60 minutes,
  which top sign-off 7l's did. The top's shift constraints now carry the raw
  resets' exceptions, among them a false path through every
  ``*u_bypass/A?`` pin found hierarchically. Whether that is the cause was
  not checked.
- The levels check found no lane run that judged the lane's GDS, although
  lane sign-off 18 passed on the lane build that the top read. This was not
  looked into.
- ``make own-checks`` on top-8c failed on the flat func figure alone
  (core_clk -58.5 ps at SS, the pool paths above). Flat shift timing met at
  every corner (+6.1 ps at FF), and every other script passed.
