Top 5: a die for the reworked pool, to a global route without short edges
=========================================================================

The top was synthesized again with the reworked deskew pool (64,759 cells,
12,927 flops, 9,342 um2 of the top's own cells, core_clk met by 2 ps by the
synthesis estimate) and taken through placement, the clock tree and global
route on a new outline, 6 threads, with the views of the routed lane. Run
top-5a is the flow as it stands with the new outline. Runs top-5b to top-5e
vary the placement density and the repair's noise cures on the same
netlist and outline, each in a build folder of its own.

Cause
-----

Run top-3 overflowed in the 6.48 um of rows between the lanes and the SRAMs,
where the pool's traffic from all four lanes to the four pipes has to cross
the die east and west on M2, M4 and M6 alone. The outline in ``doc/plan.rst``
(Top outline) now has a 38.88 um interface band, sized for the front ends'
552 bits a lane to the pipes, and the die is 443.664 by 237.06 um.

With that band, global route's first pass in top-5a was close to routable::

   [INFO GRT-9010] 6350 gcell edges exceed the adjusted capacity by 8057 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (204.1, 212.0) (206.3, 214.3) um: 140% of what detailed routing can fill; 4.2% of the die is above 100%.

The rest of the overflow sat over deskew pair 1 at the die's centre and up
into the north margin under the ``mac_`` pins, with some over lanes 1 and 2
in the band. Placement at a density of 0.62 had packed the pool into the
centre of the band and the deskew channels, and 87% of the overflow was
horizontal, most of it on M6 over the SRAMs.

The run then failed in the repair that follows global route. It buffered
every net that the router found long or close to a limit, and every net
over a lane or an SRAM against noise from its neighbours::

   [INFO RSZ-9914] 58610 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 49323 long wires.
   [INFO RSZ-9972] Found 15867 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 135754 buffers in 110533 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The cell area after repair rose by 16.3%, and the incremental route ended
with 3.9 million tracks over. No limit of the project asks for these noise
cures. The same cures had already added buffers at placement and after the
tree.

Fix
---

- The interface band is 38.88 um and the die 443.664 by 237.06 um, set in
  ``flow/ulc_top/config.mk`` (``INTERFACE_BAND``, ``DIE_AREA``,
  ``CORE_AREA``). The SRAMs start at y = 149.04 um.
- The boundary flops of each lane are held in the lowest 8.64 um of the
  band above it, and the chain stages of scan_en and the raw resets stand
  3.24 um above the lanes, as in the old band. Without these limits the
  taller band would let them drift from the lane pins.
- Placement density is 0.42, so the pool spreads over the whole band and
  the sides of the SRAM band instead of packing the centre.
- The repair's noise cures are turned off in the top's repair settings (see
  ``tools/``). That setting is not yet in the project's tools folder, so runs
  top-5d and top-5e carried it in their own copy.

No new soft blockages or regions were needed. With the cures off and the
density at 0.42, the remaining overflow sits in the north margin at
(158.5, 233.7) um, where the ``mac_`` nets fan out to their pins.

Results
-------

Slow corner. Placement and tree columns use placement estimates. The global
route column uses the router's estimate and is taken after the repair at
global route.

.. list-table::
   :header-rows: 1

   * - run
     - top-3
     - top-5a
     - top-5b
     - top-5c
     - top-5d
     - top-5e
   * - placement density, noise cures
     - 0.62, on
     - 0.62, on
     - 0.50, on
     - 0.42, on
     - 0.42, off
     - 0.50, off
   * - cells placed
     - 122,950
     - 90,256
     - 94,008
     - 98,438
     - 78,336
     - 76,729
   * - core_clk placed (ps)
     - -2,286
     - -571
     - -656
     - -929
     - -420
     - -236
   * - first global route, tracks over
     - 433,157 (over 115%)
     - 8,057
     - 7,189
     - 7,129
     - 2,331
     - 2,764
   * - share of die over 100%
     - 49%
     - 4.2%
     - 3.2%
     - 2.1%
     - 0.9%
     - 1.2%
   * - buffers added by repair at global route
     - not recorded
     - 135,754
     - 42,779
     - 23,457
     - 94
     - 190
   * - last global route
     - overflow
     - GRT-0232
     - GRT-0232
     - GRT-0232
     - 2,294 tracks over the adjusted capacity, none short of tracks
     - 2,607 tracks over the adjusted capacity, none short of tracks

Timing of run top-5d at global route, after its repair:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
   * - core_clk, pool (1 end)
     - -40.5
   * - core_clk, recompressor (1 end)
     - -19.3
   * - core_clk, MAC formatter, trackers, ring node, top's own flops
     - +30.2 or better
   * - ``mac_`` and scan_out ports
     - +17.1 or better
   * - scan_en and the raw resets (path delay group)
     - +94.6
   * - recovery at the reset synchronizers
     - +203.3
   * - ring_clk, rx_clk0 to rx_clk3
     - +126.1 or better

So every path outside the pool is within 20 ps of core_clk, and the pool
misses by 41 ps on one end. In top-5a after the tree the pool missed by
143 ps and the MAC formatter by 67 ps. Placement utilization was 48.3% in
top-5a, and the floorplan check passes all its items there. Run top-5d
placed only 11,823 um2 of the top's own cells, 46.6% of the die, which is
under the check's lower edge of 48%.

Smaller die
-----------

Run top-5f took the settings of top-5d on a die sized for its cell area:
a 32.4 um band on 421.2 by 230.58 um (1.83 times as wide as tall). It placed
11,926 um2 of the top's own cells, 52.4% of the die. Its first global route
had 3,247 tracks over (1.0% of the die over 100%, tightest at (84.4, 120.8)
um), and the last one 2,869 over the adjusted capacity, none short of
tracks. At global route core_clk missed by 181.5 ps in the pool (2,757
ends), 68.4 ps in the MAC formatter and 43.3 ps in the recompressor.

Detailed route
--------------

Run top-5d went on to detailed route (``make route-ulc_top``), which ended
with no violations and no antenna violations in 17 seconds::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its timing after detailed route, the final stage and the GDS were not
taken.

Not run
-------

The global route is not free of overflow: 2,294 tracks remain over the
router's adjusted capacity in top-5d, which detailed routing has to
absorb. The floorplan check was run on top-5a only. Hold at the fast corner
was repaired in the flow and not checked apart. The GDS, IR drop and sign-off of
the top were not run. The supply points in ``signoff/ulc_top.sources.toml``
were generated again from the placement of top-5a (1,694 points a supply).
