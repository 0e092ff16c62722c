Lane route 1: first clock trees, routing and sign-off of ulc_lane
=================================================================

The placed lane was taken through the clock trees, global and detailed
routing, filler cells and the GDS (``make final-ulc_lane``), and then
through a full sign-off run (``signoff run signoff/ulc_lane.toml --out
build/signoff-lane-1``). The trees are balanced with no skew on purpose,
clock wires are estimated as M5, and the constraints are read again after
the tree so that every port budget counts from the mean clock arrival.

Scan enable after the tree
--------------------------

The first repair after the tree found 1,794 failing endpoints, every one
of them an SE pin of an rx_clk or ring_clk flop or a clock gate's test
enable, all reached from ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_front.u_elastic_buffer.g_row[11].u_row_gate.u_icg
    362.00  597.64 ^ input external delay
    700.00  700.00   max_delay
           -93.64   slack (VIOLATED)

``scan_en`` was timed on core_clk with the lane's 362 ps input budget, and
its paths into the other two domains fell under the 700 ps crossing bound.
Once the tree is built, the input delay counts from core_clk's mean arrival
(235 ps here), which ``-ignore_clock_latency`` does not take off, so the
buffer tree to 1,700 SE pins had about 50 ps. ``scan_en`` is held low in
the functional mode and changes only on the way into or out of shift, so it
is now bounded like a raw reset: ``set_max_delay 700
-ignore_clock_latency`` from the port and no hold check. The lane's
sign-off configuration no longer asks a port budget of it. The CI gate
counts a data pin that such a bound reaches as constrained.

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner, estimated wires
     - scan_en on core_clk
     - scan_en bounded from its port
   * - failing setup endpoints before repair
     - 1,794
     - 72
   * - setup WNS after repair
     - -97.1 ps
     - +20.7 ps (5 ps margin kept)

Sign-off findings
-----------------

Routing had no overflow (17 tracks after the first pass, 0 at the end) and
no router violations. Setup was met in both modes at SS, TT and FF, and the
functional mode met hold. The run failed on these items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, removal/shift/SS
     - -45.5 ps, 6 of 14 reset endpoints
     - the raw resets are timed on scan_clk in shift mode, and the flow repaired hold in the functional mode only
   * - slack, hold/shift/SS
     - -20.1 ps, 54 of 12,743 endpoints
     - functional crossings (``u_ring_node.cfg_request`` to its synchronizer) become one-clock paths between trees of 130 and 210 ps
   * - electrical, port_buffers
     - ``scan_out[2]``
     - the stitch joined the port straight to the last flop's output, which also feeds logic
   * - crossings, unlisted
     - 3,369 crossings
     - no ``[[crossing]]`` entries yet
   * - bench and every check that runs it
     - does not build
     - the top's bench needs the SRAM model, which the lane's configuration did not name

Each was fixed for the next run (lane route 2). The figures of this run are
superseded.
