Top 2: scan enable, raw resets and the top's registers at the lanes
===================================================================

The top was placed on the trial floorplan (``make place-ulc_top`` in a build
folder of its own, 6 threads) with the working tree's RTL, in which the deskew
pool is being reworked: synthesis gave 70,334 to 85,119 cells and missed
core_clk by 325 to 426 ps by its own estimate, all in the pool. Run top-1
repeated trial 1's flow on that RTL with views of the placed lane, as the
reference for the paths outside the pool. Run top-2 has the fixes below and
views of the routed lane, written from its final database one corner a
session.

Cause
-----

Every miss outside the pool in top-1 was a static control net. scan_en and
the raw resets have 700 ps from the port to each register they reach in
another clock domain, and the lane's view takes 100 to 400 ps of that inside
the lane. Each port's net carried the lane pins together with the top's own
loads (15,000 scan enables, the reset synchronizers), and repair built one
tree for all of them, so the far lanes ended up behind 20 to 25 buffers. The
tree for core_rst_n went from the north centre east to x = 414 um and back
west to lane 0::

   core_rst_n (in)                       11.6
   load_slew68851/Y (BUFx5)   (244, 199) 67.5
   load_slew68853/Y (BUFx5)   (405, 203) 215.1
   rebuffer602/Y (BUFx3)      (402,  93) 419.9
   load_slew78125/Y (BUFx4f)  (128, 113) 808.8
   max_length79771/Y (BUFx3)  ( 38,  96) 1048.3
   u_lane0/core_rst_n                    1063.6
   700.0 max_delay, -170.9 library setup, slack -534.5 (VIOLATED)

Once those were split off, the next layer showed up: setup repair works from
the worst end, and with the pool 2 ns short it never reached the rest. The
long nets of the top kept the strings of BUFx2 that slew repair lays every
40 um (about 60 ps each), and timed placement pulled the top's side of the
lane ports and one reset synchronizer's second stage across the die towards
the pool (``top_smp_data[10]`` of lane 0 sat at x = 415 um, and the two
stages of ``u_core_rst_sync`` 300 um apart, -364 ps).

Fix
---

- Each lane pin of scan_en and the raw resets gets a buffer beside it, fed by
  a chain of BUFx12f with one stage a lane on M5 to M7. After global
  placement each stage goes to the rows between the lanes and the SRAMs, at
  the channel mouth west of its lane (pins on the west edge) or above its pin
  (core_rst_n, whose chain has one arm to each side of its port). These
  buffers and the chains' nets are kept from repair, and the top's own loads
  hang on a buffer of their own.
- scan_en is bounded like a raw reset (700 ps from the port, no hold), as the
  lane's constraints already do. The top's ring_clk and core_clk scan enables
  get one buffer each.
- Repair closes the ends within reach although the clock is missed
  (``set_opt_config -close_reachable 1``) and may choose any buffer size.
- The top's register at each lane port sits in the rows above its lane (an
  inclusive region per lane, 172 flops each), and the ring node's ring_clk
  flops beside lane 0 at the west edge.
- Soft blockages keep global placement out of the channels between the
  lanes.

The routed lane's views count its own clock insertion, so its setup at the
reset pins fell from 97 to 205 ps to under 50 ps, and at scan_en from 263 to
397 ps to 199 to 393 ps.

Results
-------

Slack at the slow corner after placement (top-1, top-2) and after the clock
tree and its repair (top-2), with estimated wires.

.. list-table::
   :header-rows: 1

   * - path
     - top-1 placed
     - top-2 placed
     - top-2 after the tree
   * - scan_en to lane 3 (rx_clk3, ring_clk in the lane)
     - -943 / -891 ps
     - FILL
     - FILL
   * - ring_rst_n to lane 3
     - -765 ps
     - FILL
     - FILL
   * - core_rst_n to lane 0
     - -534 ps
     - FILL
     - FILL
   * - rx_rst2_n to lane 2
     - -43 ps
     - FILL
     - FILL
   * - core_rst_n to the top's ring_clk synchronizer (recovery)
     - -394 ps
     - FILL
     - FILL
   * - scan_en to the ring node's scan enables
     - -406 ps
     - FILL
     - FILL
   * - PCS inputs to the lanes (rx_clkN)
     - +560 ps
     - FILL
     - FILL
   * - worst path outside the pool
     - -943 ps
     - FILL
     - FILL
   * - core_clk, worst (pool)
     - -4,532 ps
     - FILL
     - FILL

Not done
--------

FILL
