Top 2: first clock tree and global route of the top
===================================================

The top went through placement, the clock tree and global route
(``make grt-ulc_top``) with the working tree's RTL, whose deskew pool is being
reworked, and views of the routed lane. Global route was let through with
congestion (``GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -allow_congestion
-verbose'`` on make's command line), so that its repair and reports ran. The
first scan enable and reset branches of run top-3 were in, without the
boundary regions, the channel blockages and the repair settings.

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree and put on the nearest
leaf of the register tree after it. The first version traced a leaf back
through buffers only. The tree builder had made five copies of the core
clock mux, and the leaves under the copies seemed to belong to another
tree, so six SRAMs were hung on a leaf 39 to 138 um away::

   [INFO FLW-0962] u_tracker3.u_bank1.u_ram clocked from clknet_leaf_526__018148_, 138.3 um away
   [INFO RSZ-0032] Inserted 12015 hold buffers.

with hold misses of 300 ps at ``u_pool.g_pipe[3].g_bank[1]``. The trace now
passes the mux (and its copies) by its functional input, and every SRAM lands
within 2 to 20 um of a leaf.

Congestion
----------

With the SRAMs fixed, the tree added 4,725 hold buffers and left hold met
(+0.9 ps). Global route ended far over capacity::

   [WARNING GRT-9012] 60% of the die asks for more than detailed routing can fill,
   up to 1723% near (294.1, 106.0) um. With 518412 tracks over 115% ...

The picture of the router's congestion report shows the cause. Over the
lanes only M7 is free, and it runs north to south, so every east-west wire
of the top crosses in the rows between the lanes and the SRAMs (6.48 um), in
the strip under the lanes or on M6 over the SRAMs. Placement had also filled
the channels between the lanes with pool logic, and moved the top's side of
the lane ports and the ring node's configuration copy towards the pool. Run
top-3 keeps placement out of the channels, holds the boundary registers above
their lanes, and has repair close the ends within reach.

.. list-table::
   :header-rows: 1

   * - figure
     - top-2
   * - placed cells, utilization (cells and SRAMs over the die less the lanes)
     - 130,271, 68%
   * - core_clk after placement, the tree, global route
     - -2,640 / -870 / -1,456 ps (pool)
   * - hold after the tree and after global route
     - +0.9 ps, 0 ends missing
   * - overflow after global route
     - 518,412 tracks over 115% of capacity, 60% of the die

Not run: detailed route and everything after it. The pool's size (130,000
placed cells against the 56,700 of trial 1) makes these figures say more
about the RTL than about the floorplan.
