Top 6: the top through detailed route, GDS and sign-off
======================================================

Runs top-6a to top-6k take the top from synthesis to GDS on the RTL of
a2acc49 (per-region core reset copies, two-entry MAC output buffer), 8
threads, with the views of the routed lane. Each run is the whole flow,
synthesis excepted; one takes 5 to 7 minutes. Slacks are the slow corner's.
"Flow" figures come from the flow's own timing of the extracted layout;
sign-off figures name their run.

Setup repair at placement
-------------------------

Placement repaired only slew and capacitance, so the placed timing of
top-5d read -420 ps: the pool's compare and adder paths need sizing and
buffering before they come near the period. A setup repair now follows
detailed placement at the top (``flow/ulc_top/place_repair.tcl``). In top-6a
placed core_clk went to +35.0 ps.

Top-6a routed with no router violation. Its first sign-off timing run
(``--only timing``) missed setup by 32.2 ps on 16 ends (the pool's evicted
fresh-word time, ``u_pool.fresh_time[64:79]``, and a lane offer address),
failed hold and removal in shift mode, and found ``rx_rst0_n`` to
``rx_rst2_n`` driving logic with no buffer at the port.

scan_clk and shift mode
-----------------------

In func mode scan_clk is held low at its six clock muxes, so repair treated
its net as data and strung BUFx2 slew buffers on it. In top-6d the flow
timed shift mode with both modes loaded, and found 1,309 hold misses, the
worst -700 ps at the ring node's status synchronizer::

   scan_clk (in)                      6.1
   u_ring_clock_mux.u_select/Y      120.2     the ring mux
   ...
   load_slew63787/Y                 718.9
   u_core_clock_mux.u_select/Y      763.8     the core mux, 640 ps later

Hold repair then added 5,497 buffers in that mode. In top-6c the second mode
had also dropped the first one's constraints, so those buffers broke
core_clk by 1,402 ps; the top's hook now names func before it reads the
constraints, as the lane's does.

Fix: scan_clk reaches each mux through a chain of its own, kept from
repair, from a root buffer at the port (``post_global_place.tcl``). The
chains run along the column west of lane 0 and the strip under the lanes,
and a shorter chain takes more, closer stages. In top-6e scan_clk reached
the six muxes between 320 and 373 ps at placement, and shift-mode hold
repair after the tree needed 1,669 buffers for 187 ends. Each single-lane
raw reset got a buffer between the port and its synchronizers.

Routed ECO
----------

A scripted ECO (``flow/ulc_top/eco.tcl``) follows detailed route: the
layout is extracted, setup is repaired by sizing and threshold swaps, hold
in both modes with both loaded, and every net of a changed or moved cell is
routed again. In top-6e it found no setup miss (+23.6 ps), repaired 18 hold
ends with 684 buffers, routed 1,828 nets again with no router violation,
and ended at core_clk +39.9 ps and hold +28.2 ps (flow).

Sign-off of top-6e
------------------

The full sign-off run of top-6e (so-top-full1, tree at 0000cfd, 34
minutes) passed 24 checks, among them slack (setup +51.5 ps, hold +12.5 ps,
every mode and corner), drc, lvs, routing, ir (1.10% on VDD), power
(142.8 mW) and gatesim. It failed on:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - what followed
   * - size
     - 68,422 cells against at most 48,000
     - listed in ``signoff/pending``; the pool's size is explained in the plan
   * - crossings
     - 304 crossings with no entry
     - the top's synchronizers, held blocks and raw resets listed in
       ``signoff/ulc_top.toml``; the crossings check then passed
   * - clocks
     - clock slew 97.2 ps at TT on 135 flop clock pins (at most 60)
     - each SRAM gets a leaf buffer of its own, a twin of the nearest leaf's
       on the same net, instead of hanging on that leaf
   * - levels
     - the lane's passing run predates the top's RTL changes
     - the lane's sign-off runs again on the current tree
   * - record
     - no recorded row for the top
     - the last run records

Its mutants check is open on the listed survivors.

Die
---

The 443.664 by 237.06 um die of top-5d left the top's placed cells at
46.2% of the die outside the lanes, under the 48% edge of the 4 point window
around 52%. Two smaller dies ran with the same scripts:

.. list-table::
   :header-rows: 1

   * - run
     - die (um), band
     - placed utilization
     - core_clk placed
     - core_clk routed (flow)
   * - top-6e
     - 443.664 x 237.06, 38.88
     - 46.2%
     - +30.6 ps
     - +39.9 ps
   * - top-6f
     - 421.2 x 230.58, 32.4
     - 52.1%
     - -42.7 ps
     - -30.2 ps, 29 ends in the pool
   * - top-6g
     - 432.432 x 234.9, 36.72
     - 48.8%
     - +42.2 ps
     - +35.0 ps

The middle die keeps timing and enters the window, so the outline is now
432.432 by 234.9 um. Its detailed route left 25 M6 spacing violations
between the top's VSS straps and lane 3's VSS pins, 69 nm apart at the
lane's east edge (377.568 um). The top's M6 straps now stop 0.5 um short of
every lane.

Final run
---------

Run top-6k is the outline above with the SRAM clock leaves and the straps'
halo. Its sign-off stopped in the netlist reader, since each SRAM's leaf
buffer and its net had one name. Run top-6l names the nets apart and is
otherwise the same (e34da9b).

.. list-table::
   :header-rows: 1

   * - figure (top-6l, slow corner, flow)
     - value
   * - core_clk placed, after the setup repair
     - +9.8 ps
   * - global route
     - no edge short of tracks
   * - detailed route, and after the ECO
     - 0 violations; the ECO repaired hold with 568 buffers and routed 1,685 nets again
   * - core_clk routed
     - +19.9 ps; hold +31.5 ps

Sign-off run so-top-final, ``signoff run signoff/ulc_top.toml --record``
at e34da9b with the lane's passing run of the same tree (32 minutes)::

   PASS  levels       ulc_lane: build/signoff/ulc_lane/report.json says PASS
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed (clock slew 31.7 ps at most 60)
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  size         1 of 2 items passed
   SIGNOFF OPEN ulc_top (not signed off): 27 passed; open: mutants, size

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup, func, SS / TT / FF
     - +29.5 / +212.1 / +271.6 ps
   * - hold, worst mode and corner
     - +12.0 ps (FF)
   * - IR drop, VDD / VSS
     - 1.12% / 0.83% (at most 2%)
   * - power, workload at TT
     - 144.3 mW, 103.9 mW of it in the lanes and SRAMs
   * - clock slew, port skew of core_clk
     - 31.7 ps, 7.8 ps
   * - die, placed cells, utilization of the core
     - 432.432 x 234.9 um, 91,452 cells, 65.9% with the macros
   * - coverage, lines and branches
     - 98.8%, 98.2%
   * - cells, buffers and ties aside
     - 68,422 (at most 48,000, open)

The lane ran again on the same tree first (lane sign-off 6, SIGNOFF PASS,
setup +31.3 ps, hold +6.7 ps), since the top's levels check asks for a
lane run on the current RTL. Before the bench's assertions waited for the
first reset, the lane's gate-level runs from random start states stopped on
the tracker's pacing assertion at the first clock edge.

Scan and hand-off
-----------------

``make handoff-ulc_top`` wrote the top's GDS, LEF, Liberty per corner,
netlist, SPEF per corner, an SDC per mode and the pin order. The scan shift
simulation on the routed netlists, with the lane's routed netlist in each
lane:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - result
   * - 0 to 11: each lane's core_clk, rx_clkN and ring_clk chains
     - 4,626, 1,254 and 465 a lane
     - pass
   * - 12: the top's core_clk flops
     - 12,375
     - pass
   * - 13: the top's ring_clk flops
     - 526
     - pass

All 38,281 scan flops are on one chain each. The copy with lane 2's
``scan_in[1]`` tied low fails on chain 7 alone, as its self test requires.

Project figures
---------------

``make figures FIGURES_STAGE=6_final`` on top-6l and the routed lane, flat,
with each level's SPEF. Up to this run the figures' loader read the two
SPEFs so that the second replaced the first: 194,108 drivers were left
without wires, and the lane figures of lane route 2 were taken that way.
The loader now appends both under one name, defines one scene a corner
before it reads the constraints, and stops on any loaded driver without
wires (``tests/cases/figures_drop_spef_net.py``). ``make figures-selftest``
on top-6l then passed: each figure failed on its bad input, the flat timing
also on the SPEF without one clock leaf net.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - core_clk insertion, skew across both levels (SS)
     - 423.2 ps, 40.5 ps
     - 600, 100 ps
   * - rx_clk insertion, skew (SS)
     - 264.6 to 267.6 ps, 20.8 ps
     - 600, 80 ps
   * - pointer buses, delay and spread (SS)
     - write 177.5 / 88.3 ps, read 142.3 / 93.4 ps
     - 700 / 150 ps
   * - SLVT share
     - lane 6.9%, top 26.2%, all 15.3%
     - 32%
   * - placed utilization
     - lane 57.4%, top 48.7%
     - 58%, 52%, within 4 points
   * - channels
     - 11.664 um
     - 12 um
   * - flat setup, func
     - core_clk -33.3 ps (SS), at a lane 3 scan enable; every other clock met
     - 0
   * - flat hold, shift
     - no scan path misses; 24 write-pointer synchronizer D pins -205.5 ps, two rx reset synchronizers' removal -4.1 ps
     - 0

Both flat misses stand in ``signoff/pending``. The func miss is a budget
that the levels do not share: the top gives scan_en 700 ps from its port
(284 ps of it to lane 3's pin), and the lane's own constraints give it 700 ps
more from its pin, where the plan gives the lane 400 ps. The shift misses
come from the lanes' shift constraints, which take the three clock pins of
a lane as one clock, while at the top scan_clk reaches a lane's rx_clk pin
about 200 ps before its core_clk pin. Neither level's own analysis sees
either. Both need the lane's constraints to carry the top's figures and the
lane to be closed again.
