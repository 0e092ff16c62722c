Lane route 2: shift-mode hold, scan port buffers and the lane's sign-off
========================================================================

This run rebuilt ulc_lane from synthesis to the GDS and its hand-off views
(``make handoff-ulc_lane``) with the fixes that lane route 1 called for, and
ran the full sign-off with ``--record`` (``signoff run
signoff/ulc_lane.toml --out build/signoff-lane-4 --record``). Its RTL
includes the change that resets the elastic buffer's enable synchronizer
from the core side only. Two earlier runs of the same flow on the RTL before
that change (build/signoff-lane-2 and -3) passed every layout, timing,
power and deck check as well, with +31.1 ps of setup and +7.7 ps of hold.

Cause and fix
-------------

In shift mode scan_clk drives all three trees, so the functional crossings
and the raw resets get a hold or removal check between trees whose
latencies differ by about 90 ps. The flow repaired hold in the functional
mode only, where those paths carry ``set_false_path -hold``. After the
functional repair, the tree step now loads the shift constraints as a
second mode, with a slow and a fast scene, and repairs hold with both modes
loaded::

   [INFO RSZ-0032] Inserted 3128 hold buffers.   (functional mode)
   [INFO RSZ-0032] Inserted 304 hold buffers.    (both modes)

The scan stitch now ends each chain in a buffer of its own at the
``scan_out`` pin, because port buffering runs before the stitch and the
last flop's output also feeds logic. The lane's sign-off configuration
gained the ``[[crossing]]`` entries (Gray pointers, toggle handshakes, the
lane enable, the qualified words and blocks, the raw resets).

Results
-------

Timing, area and power are sign-off's figures, from extracted parasitics
with 5% OCV and the specification's uncertainty. Tree and pointer-bus
figures are the flow's own report at SS (``6_final_timing_slow.rpt``).

.. list-table::
   :header-rows: 1

   * - figure
     - lane route 1 (signoff-lane-1)
     - lane route 2 (signoff-lane-4)
   * - setup slack, worst mode and corner
     - +39.9 ps
     - +31.3 ps (func, SS)
   * - hold or removal slack, worst
     - -45.5 ps (removal, shift, SS)
     - +6.7 ps (shift, FF)
   * - core_clk insertion, skew
     - 195 to 212 ps, 16.8 ps
     - 199 to 216 ps, 17.6 ps
   * - rx_clk insertion, skew
     - 197 to 214 ps, 17.3 ps
     - 196 to 217 ps, 20.7 ps
   * - ring_clk insertion, skew
     - 122 to 125 ps, 2.9 ps
     - 110 to 114 ps, 3.9 ps
   * - write and read pointer bus, delay and spread
     - not measured
     - 176 and 23 ps, 142 and 8 ps
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells, cell area
     - 29,787, 4,793 um2
     - 29,765, 4,797 um2
   * - utilization after routing (cells and taps)
     - 62.7%
     - 62.7%
   * - SLVT share
     - not measured
     - 6.9%
   * - power, static IR drop
     - not run (bench did not build)
     - 7.50 mW, 0.22% (limit 1%)

Every check passes except ``bench``, which fails only because the pending
row ``ulc_lane:bench`` no longer covers a failing run. The verdict is
``SIGNOFF FAIL`` until that row is removed.

Not checked
-----------

ASAP7 has one set of extraction rules, so the SPEF of every corner is the
same extraction. Flat timing of the lane inside the top has not been run.
Sign-off's ``clock_skew_ns`` of 98.1 ps is scan_clk in shift mode across
the three trees (ring_clk's tree is about 100 ps shorter), which no limit
covers. The drc check read 36 of the die's 88 windows. Routing grew
utilization from 57.4% at placement to 62.7%, mostly hold buffers on the
scan paths.
