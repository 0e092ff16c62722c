Top 9: the pool's setup at its cause, and a routed repair
=========================================================

Runs top-9a to top-9k take on the top's core_clk setup miss of top-8a to
top-8c and the other three failures of top sign-off 8c. Runs 9a to 9g were
made side by side in scratch checkouts with four threads, each stopped at
the stage that judged it; 9h is the whole top flow of main with eight
threads (its layout is the one signed off below), and 9i to 9k whole flows
of one change more each in scratch checkouts. Slacks are the slow
corner's, from the flow's timing (placement estimates, global routes, or the
extracted layout) unless a sign-off is named.

The miss of top-8c, read by register
------------------------------------

laypnr's ``report_failing_paths`` on top-8c's routed database splits each
failing register's worst path into logic, buffers, wire and clock skew:

.. code-block:: text

   end register                        start register         slack  skew  logic  buffer  wire  best wire  distance  length
   u_pool.g_lane[1].u_lane.offer_addr  ...g_lane[1]...offer_addr  -58.9  -26.3  413.8  222.5  199.3  61.3  186.6 um  760.1 um
   u_pool.g_lane[0].u_lane.offer_addr  ...g_pipe[3]...wb_valid    -49.8  -64.9  396.6  230.1  160.6  42.5  128.9 um  609.1 um
   u_pool.g_lane[1].u_lane.cand        u_pool.close_hdr           -13.9  -45.4  579.5  140.4   51.8  22.3   66.8 um   97.4 um

Wires and the buffers on them took 422 ps of the worst path, where the best
wires would take 61 ps: its 35 cells ran 760 um between registers 187 um
apart, from the die's north edge to the band, the west column and back. The
registers of one pool lane lay all over the die (lane 0's ``offer_addr`` at
the north edge, its ``entry_base`` in the west column, its ``key`` and
``cache_key`` in the east half of the band, its ``entry_contrib`` in the east
column), because placement spreads the top's 11,830 um2 of standard cells
over the 43,500 um2 outside the lanes and SRAMs at a density of 0.42. On
every failing path the capture clock came 26 to 65 ps before the launch
clock: the clock tree builder reported 11.8 ps of skew and 28.9 ps more to
come from routing, and with the 5% derates on a tree of up to 444 ps the
timer put the core_clk registers 94.7 ps apart.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change against top-8c's settings
     - placed
     - global route
     - final (flow)
   * - top-8c
     - (reference)
     - -125.5 ps, TNS -2,658
     - -89.2 ps
     - -58.9 ps
   * - top-9a
     - the repair's price of area back to the default, select inverters
       beside their muxes
     - -41.6 ps, TNS -227
     - -108.1 ps
     - -36.9 ps, 26 ends, TNS -396
   * - top-9b
     - 9a, and the 2,785 pool control registers (all of the pool's but the
       pipes', the lanes' wide data, the freshness tables and the counters)
       held in the band over the middle lanes
     - -172.0 ps, TNS -114,833
     - stopped
     - stopped
   * - top-9c
     - 9b, and timing-driven net weights up to 10 on 20% of the ends
     - -87.9 ps, TNS -30,229
     - stopped
     - stopped
   * - top-9d
     - 9a at a placement density of 0.50
     - +2.5 ps, TNS 0
     - -284.7 ps, capture clocks 125 to 170 ps early
     - not run
   * - top-9e
     - 9a with the net weights of 9c
     - -56.6 ps, TNS -345
     - -149.9 ps
     - not run
   * - top-9f
     - 9a with SLVT clock buffers
     - -41.6 ps (9a's placement)
     - not read
     - -44.7 ps, 87 ends, TNS -1,310
   * - top-9g
     - 9f, and the 136 pool lane offer registers held in one 40 x 14.5 um
       box under the pipes' SRAMs
     - -102.4 ps
     - not read
     - -175.7 ps, 540 ends

Holding registers in place does not bring their logic with them. In 9b the
held registers stood 5 to 35 um apart, and the paths between them ran 400 to
980 um (``entry_base`` to ``hdr``: 16 um apart, 933 um of wire), because
each cone also reads registers that stayed outside the box. The small box
of 9g did the same. A denser placement (9d) timed well on estimated wires
but its global routes went round congestion, clock nets included, and the
capture clocks came up to 170 ps early. Stronger net weights (9c, 9e) and
faster clock buffers (9f) lost or moved nothing beyond the draw of a
placement. None of these settings stays.

A routed repair
---------------

The ECO on the routed top sized and swapped cells only, and stopped at
-36.9 ps on 9a. laypnr's own routed repair (``repair_routed_timing``) also
lays late long nets again on faster layers and buffers the ones that went
round, then routes, extracts and keeps a round only if it gains. On 9a's
routed database, one corner loaded:

.. list-table::
   :header-rows: 1

   * - setting
     - worst after
     - time
   * - three rounds, 5 ps margin
     - -13.3 ps (7 ends)
     - 65 s
   * - six rounds and more, 15 ps margin
     - -25.5 ps
     - 73 s
   * - three rounds, the worst ends not set aside
     - -13.0 ps
     - 75 s
   * - three rounds at high effort
     - -13.3 ps
     - 67 s
   * - three rounds at a price of 30% of area for 1% of period
     - -19.3 ps
     - 71 s

Its ``-all_gains`` option, which at the end of a narrow miss moves the
clocks of late registers, and the top effort, which lets the clock tree
have skew on purpose, were not used: the specification allows useful skew
on the tracker's SRAM loop only. The first setting is now the last step of
the top's ECO (``tools/routed_repair.tcl``).

The layouts after it
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - final (flow)
   * - top-9h
     - 9a with the routed repair, main at 3fb57b0, eight threads
     - -41.6 ps (9a's placement: four and eight threads gave the same layout)
     - -13.4 ps, 10 ends, TNS -75.0 (-36.6 before the routed repair)
   * - top-9i
     - 9h, and the repair after global route may give long late nets wider
       spacing (``-wide_late_nets 1``)
     - -41.6 ps
     - -19.4 ps, 8 ends, TNS -114.1
   * - top-9j
     - 9h with every SRAM mirrored top to bottom, so that its address,
       enable and clock pins (the top 6 um of its left edge) face the band
       and the pool's logic instead of the die's north edge
     - +38.1 ps, TNS 0
     - stopped in global route: 4,272 SRAM pins had no access point, since
       mirrored they lie half an M4 pitch off the tracks
   * - top-9k
     - 9j with the SRAMs 0.024 um higher, which puts the mirrored pins back
       on the tracks
     - +10.9 ps, TNS 0
     - -88.8 ps, 99 ends (-100.8 ps routed before the ECO)

In 9h the ten failing ends are all pool lane ``offer_addr`` registers, fed
from another lane's ``offer_addr`` or ``header_read_addr``. The worst path
(-13.4 ps) leaves ``u_pool.g_lane[2].u_lane.offer_addr[2]`` at the die's
north edge (187, 220 um), passes the compare logic in the band at
(189, 130), runs west to the entry compares of pool lane 1 beside that
lane's ``entry_base`` registers at (36 to 46, 100 to 106), and comes back to
``u_pool.g_lane[1].u_lane.offer_addr[6]`` at (90, 228). The offer registers
stand at the north edge because they drive the pipes' SRAM addresses, whose
pins are the top 6 um of each SRAM's left edge. The worst path's capture
clock comes 53.3 ps before its launch clock, the second's 24.3 ps, and the
second runs 676 um between registers 5.4 um apart. Mirroring the SRAMs brought those pins
down to the band and timed well on placement (9j, 9k), but once routed 9k
lost far more elsewhere, and it was not analysed further. No run of this
record closes the top's core_clk setup at SS; 9h is the best, and its miss
stays listed.

The other failures of top sign-off 8c
-------------------------------------

- Select slew: the clock tree builder moves each clock mux's AO22 to the
  root of its tree (the ring_clk mux from (0.5, 71.0) to (110.4, 118.8) um in
  top-8c) and left its select inverter at the scan_mode port. The top's
  post-tree hook now moves each inverter beside its AO22 before the repair
  and the detailed placement (``flow/ulc_top/post_cts.tcl``). In 9h every
  inverter stands beside its AO22, and sign-off's worst slew at SS is
  0.260 ns on an ordinary buffer input.
- Levels: ``tools/top_repair.tcl`` counted among the lane's flow inputs as
  well, so its change in f74026a rebuilt the lane after lane sign-off 18, and
  the top then read a lane GDS that no lane run had judged. Only the top's
  stages follow the top's repair settings now (83d0678). The lane was
  rebuilt once more for that change; lane sign-off 19
  (``signoff run signoff/ulc_lane.toml --record``, 14 minutes) passed with
  the same figures as lane sign-off 18, so ``runs/signoff.csv`` did not
  change for the lane.
- Shift audit time-out: the audit traces every port before and after the
  exceptions. In a session of OpenROAD with the top's routed netlist, its
  extracted wires and the shift constraints, one port took about 2 s with
  or without the raw resets' exceptions (three versions of the constraints:
  as committed, the bypass paths given by their D pins instead, and no
  bypass exception), so the exceptions are not the cause; 409 ports before
  and after take about half an hour alone, and top sign-off 8c shared the
  machine with the own checks. ``patience = 2`` in ``signoff/ulc_top.toml``
  doubles sign-off's time-outs.
- SLVT: the repair's price of area for slack is back at the default
  (61a9a74).

Sign-off of top-9h
------------------

Top sign-off 9h (``signoff run signoff/ulc_top.toml --record -j 8``, tree of
3fb57b0, 66 minutes, beside the first half of
``make own-checks``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row ulc_top:electrical:slew/*: remove the row
         fail setup/func/SS: -0.022424 ns (at least 0), u_pool.g_lane[1].u_lane.header_read$_DFF_P_/QN to
              u_pool.g_lane[0].u_lane.offer_addr[10]$_DFFE_PP_/D; 13 of 41586 endpoints miss, by 0.1086 ns in all [open: ...]
   FAIL  exceptions   3 of 4 items passed     (fail pending/*: nothing fails under the pending row: remove the row)
   FAIL  clocks       13 of 14 items passed   (the same)
   FAIL  sdc          28 of 29 items passed   (the same)
   FAIL  constrained  19 of 20 items passed   (the same)
   FAIL  levels       1 of 2 items passed     (the same)
   SIGNOFF FAIL ulc_top (not signed off): 22 passed; failed: clocks, electrical, sdc, constrained,
         exceptions, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every failure but the setup miss is a pending row with nothing left under
it. Those rows are removed, and ``signoff run --only levels`` then passed
(``levels  1 of 1 items passed``); the other checks were not run again. The
setup miss stays listed. Sign-off reads it as -22.4 ps, 9 ps worse than the
flow's -13.4 ps. The run's figures replaced top sign-off 7l's in
``runs/signoff.csv``, since they are this layout's. Its other figures: hold
+10.9 ps (func, FF), setup +164.7 ps at TT and +205.4 ps at FF, IR drop
1.18% VDD and 1.12% VSS, 147.6 mW at TT on the workload, DRC 0 on 258
rules, LVS and routing pass, gate-level
runs pass, coverage 98.7% lines and 98.0% branches, mutants 26 of 30 and
18 of 20, 67,398 cells of the top's own and a die of 97,120 um2.

laypnr's setup repair may change the clock tree a little where a miss is
under 4% of the period, which would be skew on purpose. Its logs of 9h name
no such change, and the tree's 757 buffers (``clkbuf*`` and ``clkload*``)
are the same instances with the same cells before the ECO
(``5_3_fillcell.odb``) and after it (``5_route.odb``). Buffers that a repair
might put on a clock net under another name were not looked for.

Own checks of top-9h
--------------------

``make own-checks`` on top-9h and lane run 19 (56 minutes, beside top
sign-off 9h) failed on the figures alone, and there on two items:

.. code-block:: text

   FAIL setup/func/slow/core_clk -12.9 ps at u_pool.g_lane[1].u_lane.offer_addr[6]$_DFFE_PP_/D
   FAIL slvt/ulc_top 33.7% of 96108 cells, 32355 SLVT, 15137 LVT, 48616 RVT (at most 32%)
   pass slvt/ulc_lane 6.8% of 31966 cells
   pass slvt/all 18.3% of 223972 cells

Flat shift timing met at every corner (hold +24.9, +15.3 and +8.2 ps at SS,
TT and FF), flat core_clk insertion was 476.1 ps with 52.3 ps of skew over
both levels and the SRAM pins at SS, and the scan shift simulation, the
four-state run, latency (28 cycles), the tracker bound (7 and 6 cycles), the
claim-pair run, the six no-slip runs (pool at most 1,141 of 2,048 words) and
every self test passed.

Lane release run 1
------------------

``signoff run signoff/ulc_lane.toml --release --out ... -j 6`` on the lane
build of lane run 19, at efa3c5a, 22 minutes beside CI:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ulc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +32.8 ps, hold +8.8 ps, coverage 99.8% and 99.4%, mutants 28 of 30
and 16 of 20 by the design's own bench. No release run of the top was made,
since its setup miss stays open, and no ``make signoff`` on a clean checkout.
