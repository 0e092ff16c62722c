Trial 1: first synthesis and placement of both levels
=====================================================

Both levels were synthesized at the slow corner and placed on the designed floorplan at 904.224 ps, with scan flops swapped in and stitched and the clock gates present (``make place-ulc_lane``, ``make place-ulc_top`` at commit ce95105, RTL of 07:20 for the top).

.. list-table::
   :header-rows: 1

   * - figure
     - ulc_lane
     - ulc_top
   * - synthesized cells
     - 24,768 (6,359 flops)
     - 56,712 with 20 macros
   * - placed cells
     - 26,161
     - 122,095
   * - die
     - 72.144 x 108.0 um
     - 438.048 x 204.66 um
   * - utilization
     - 58.3%
     - 63.8% (target 52%)
   * - core_clk WNS / TNS
     - -21.5 ps / -82.8 ps
     - -7,587 ps
   * - rx_clk WNS
     - +48.7 ps
     - -670 to -1,308 ps
   * - ring_clk WNS
     - +89.2 ps
     - -1,330 ps
   * - SLVT share
     - 7.2%
     - 13.8%
   * - scan chains (flops)
     - 4,626 / 1,254 / 465
     - 9,632 / 526

The lane is within the 5% placement bar (-45 ps). ``EB_DEPTH`` stays at 16, which puts the placed lane at 26,161 cells, the nearest to the planned 26,000.

The top misses by far. Its synthesized netlist already missed core_clk by 573 ps, in the deskew pool, whose own logic is 32,776 cells against the 4,600 planned. Timing-driven placement then inflated the top's cells chasing those paths. The lane-to-pipe offer path of the pool is combinational across the per-lane buffers and the bank arbiter, and the per-lane word buffers are held in flip-flops. The fix is in the pool RTL: register the lane offers, remove the same-cycle bypass and move the word buffers into fewer, narrower stages. Until then the top outline is not re-derived, and routing is not started.

Not run: clock trees, routing, hold, IR drop, DRC and LVS at both levels.
