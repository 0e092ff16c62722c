Top 3: paths outside the pool, clock tree and global route
==========================================================

The top was taken through placement, the clock tree and global route
(``make grt-ulc_top`` in a build folder of its own, 6 threads) with the
working tree's RTL, in which the deskew pool is being reworked: synthesis gave
74,913 cells and missed core_clk by 325 ps by its own estimate, all in the
pool. The lane came from its routed database, with views written one corner a
session. Global route was let through with congestion, as in run top-2. Run
top-1 repeated trial 1's flow on the same RTL with views of the placed lane,
as the reference for the paths outside the pool.

Cause
-----

Every miss outside the pool in top-1 was a static control net. scan_en and
the raw resets have 700 ps from the port to each register they reach in
another clock domain, and the lane's view takes 100 to 400 ps of that inside
the lane. Each port's net carried the lane pins together with the top's own
loads (15,000 scan enables, the reset synchronizers), and repair built one
tree for all of them, so the far lanes ended up behind 20 to 25 buffers. The
tree of core_rst_n ran from the north centre east to x = 414 um and back west
to lane 0::

   core_rst_n (in)                       11.6
   load_slew68851/Y (BUFx5)   (244, 199) 67.5
   load_slew68853/Y (BUFx5)   (405, 203) 215.1
   rebuffer602/Y (BUFx3)      (402,  93) 419.9
   load_slew78125/Y (BUFx4f)  (128, 113) 808.8
   max_length79771/Y (BUFx3)  ( 38,  96) 1048.3
   u_lane0/core_rst_n                    1063.6
   700.0 max_delay, -170.9 library setup, slack -534.5 (VIOLATED)

Once these were split off, the next layer showed. Setup repair works from the
worst end, and with the pool 2 ns short it never reached the rest, whose long
nets kept the strings of BUFx2 that slew repair lays every 40 um (about 60 ps
each). Timed placement also pulled the top's side of the lane ports and the
reset synchronizers across the die towards the pool: lane 0's
``top_smp_data[10]`` sat at x = 415 um, and a weight register of tracker 2
fed lane 2's ``wrsp_weight[7]`` through 900 ps of such buffers.

Fix
---

- Each lane pin of scan_en and the raw resets gets a buffer beside it, fed by
  a chain of BUFx12f with one stage a lane on M5 to M7: one arm from a port on
  the west edge, one to each side of core_rst_n at the north centre. After
  global placement each stage moves to the rows between the lanes and the
  SRAMs, at the channel mouth west of its lane or above its pin, and the
  chain's root, the buffer of the top's own loads and the port buffer move to
  the port. These buffers and the chains' nets are kept from repair.
- scan_en is bounded like a raw reset (700 ps from the port, no hold), as the
  lane's constraints already do, and the top's ring_clk and core_clk scan
  enables get a buffer each.
- Repair also closes the ends within reach while the clock is missed
  (``set_opt_config -close_reachable 1``), with any buffer size.
- The top's register at each lane port (189 a lane) is held in the rows above
  its lane, and the ring node's ring_clk flops beside lane 0.
- Soft blockages keep global placement out of the channels between lanes.

The routed lane's views count the lane's own clock insertion, so its setup at
the reset pins fell from 97 to 205 ps to under 50 ps. Its setup at scan_en
against core_clk stays at 370 to 390 ps, which leaves the top 310 to 330 ps
from the port to lane 3.

Results
-------

Worst slack at the slow corner. Wires are estimated from placement in every
column; after global route the router's own estimate gave -998 ps in the pool.

.. list-table::
   :header-rows: 1

   * - paths
     - top-1 placed
     - top-3 placed
     - top-3 tree
     - top-3 global route
   * - scan_en to the lanes
     - -943
     - +32
     - +50
     - +54
   * - ring_rst_n to the lanes
     - -765
     - +514
     - +532
     - +528
   * - core_rst_n to the lanes
     - -534
     - +525
     - +531
     - +537
   * - rx_rstN_n to the lanes
     - -43
     - +700
     - +655
     - +665
   * - PCS inputs to the lanes
     - +560
     - +1,176
     - +1,088
     - +735
   * - ring node's ring_clk flops
     - -406
     - -212
     - +103
     - +131
   * - lane outputs and ``wrsp`` inputs
     - not measured
     - +429
     - +398
     - +354
   * - scan_out ports
     - not measured
     - -430
     - +21
     - -50
   * - mac_ready to the MAC formatter
     - not measured
     - -318
     - -224
     - -236
   * - core reset synchronizer to its loads
     - not measured
     - -1,403
     - -523
     - -390
   * - core_clk, worst (pool)
     - -4,532
     - -2,286
     - -736
     - -727

Clock tree
----------

The SRAM clock pins are taken off before the tree and each goes on the
nearest leaf of the ungated core_clk tree after it (1.7 to 15.6 um away). The
tree builder balances the lanes by the clock latency in their views. With a
60 ps skew bound on the top's tree:

.. list-table::
   :header-rows: 1

   * - clock arrival, slow corner, estimated wires
     - ps
   * - core_clk at the lane pins
     - 158 to 168
   * - inside the lane, from its view
     - 157 to 203
   * - the top's core_clk flops
     - 326 to 412 (median 337)
   * - SRAM clock pins
     - 347 to 412
   * - ring_clk at the lane pins, the top's ring_clk flops
     - 202 to 238, 353 to 358
   * - rx_clkN at the lane pins
     - 50 to 60

So core_clk spans about 315 to 412 ps over both levels, 97 ps against the
100 ps limit, and the insertion stays under 600 ps. Repair after the tree
added 11,627 buffers and 7,292 hold buffers and left hold at +2.3 ps, with
20 ps more in hand at the SRAM pins. Some ends stayed inside that margin
(RSZ-0064).

Global route
------------

Global route ended far over capacity::

   [WARNING GRT-9012] 49% of the die asks for more than detailed routing can fill,
   up to 1259% near (377.3, 106.0) um. With 433157 tracks over 115% and 241357
   gcell edges short of free tracks (3.2 tracks a crowded gcell) ...

Channels and the strip under the lanes are now nearly clear. The overflow
sits in the 6.48 um of rows between the lanes and the SRAMs and at the foot
of the SRAM band east of the die's centre, where the pool's traffic from all
four lanes to its four pipes has to cross the die east and west, and only
M2, M4 and M6 run that way. Over three runs the overflow came to 518,412
(top-2, without the blockages and regions), then 381,619 to 433,157 tracks.

Floorplan
---------

The die stays at 438.048 by 204.66 um, derived in trial 1 from 7,935 um2 of
the top's own cells. Its height is fixed by the strip, a lane, the interface
rows, an SRAM and the margins, and the width is
W = (4 x 7,791.6 + (A + 22,472) / 0.52) / 204.66 um for A um2 of the top's
own cells, SRAMs counted. This run has A = 16,623 um2 after placement (67.2%,
against the 52% target), which would need a die 490 um wide at this height,
2.4 times as wide as tall. At the planned 16,000 cells (about 2,500 um2) it
is 387 um, still wider than the 357.7 um SRAM band. We keep the die until the
pool is smaller. The congestion above also asks for taller interface rows,
which the next derivation has to size from the pool's lane to pipe wiring.
The floorplan check passes all its items except utilization.

With the reworked pool
----------------------

The pool of commit 28d9078 meets 904.224 ps in the top's synthesis by its
estimate (69,820 cells). Run top-4 placed it with this flow and showed one
more detour: timed placement had added buffers on the way to the roots of
the chains, which stayed where it put them when the roots moved to their
ports (port to root 540 ps for scan_en). Those buffers now move to the port
too. After placement (top-4, 124,159 cells, core_clk -2,189 ps):

.. list-table::
   :header-rows: 1

   * - paths
     - top-4 placed
   * - scan_en, ring_rst_n, core_rst_n, rx_rstN_n to the lanes
     - -10, +464, +397, +754
   * - PCS inputs, lane outputs, ``wrsp`` inputs
     - +1,175, +546, +500
   * - core reset synchronizer to its loads
     - -2,078
   * - boundary valid registers (their synchronous reset)
     - -766
   * - mac_ready, scan_out ports
     - -584, -458

The largest miss outside the pool is now the core_clk reset: one
synchronizer drives the synchronous reset of every core_clk register of the
top, across the die in one cycle. The tree and its repair took it to -523 ps
in top-3, and global route's repair to -390 ps. It needs reset copies by
region in the RTL, or a multicycle reset with its proof.

Not run
-------

Detailed route, the GDS, IR drop and sign-off of the top were not run: global
route is unroutable at this pool size. Hold at the fast corner was repaired
in the flow but not checked apart. The supply points for sign-off's IR check
assume the chip's M8 straps every 21.6 um.
