Integration notes
=================

The chip places ``ulc_top`` three times, once for each cell that four radio units serve. Each copy holds four hardened ``ulc_lane`` partitions and 16 SRAMs, and connects to four PCS receive paths, one DU-facing MAC and the chip's configuration ring. Ports, formats and registers are specified in the interface specification, and the floorplan and budgets in the plan. This page gives what the chip team needs to place the block, route over it, feed it and time it.

The figures below describe run top-10g, the current top layout (flow of 1cdcc1b), in which the four deskew SRAM pairs are flipped top to bottom. Outline, pins, straps, kept tracks and scan legs come from its routed layout, hand-off files and make log, and clock trees and flat timing from the figures of top-10g. Slacks, mean clock arrivals, IR drop, workload power and mutants come from clean sign-off 1, a ``make signoff`` on a clean clone of b2f708f. That run rebuilt both levels, and its top has the same routed DEF and netlist as top-10g. The scan chains come from the project's own checks that followed in the same run (own checks of clean sign-off 1). Only the tracker's SRAM loop slacks are older, from top-6l. Every figure names its run.

Clean sign-off 1 gives SIGNOFF PASS at the top with 29 checks and at the lane with 27. The ``lock`` check of both is not applicable, because the clean clone has no copy of the specification's locked limits beside it. The top meets core_clk setup at SS by +6.1 ps and hold at FF by +11.4 ps (+14.8 ps of setup in the flow's own timing), and the lane by +32.8 ps and +8.8 ps as in lane sign-off 19. Flat timing of both levels passes in both modes at every corner, the top's SLVT share is 22.4% (figures of top-10g), and every own check passes (own checks of clean sign-off 1). The hand-off views that make writes therefore come from a layout that has passed sign-off at both levels. The release runs of the same commit, with the locked limits compared, passed at both levels (lane release run 2, top release run 1), so b2f708f is release 1.0.

Hand-off views
--------------

``make handoff-ulc_lane`` and ``make handoff-ulc_top`` write every view from the routed databases into ``handoff/`` of each level's build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - ``ulc_lane``
     - ``ulc_top``
   * - GDS
     - the routed lane
     - the routed top with the lane and SRAM layouts merged in
   * - LEF
     - abstract used by the top
     - abstract for the chip (see Route-over and supply for its M7 obstruction)
   * - Liberty
     - one view per corner: slow (SS), typical (TT), fast (FF)
     - one view per corner, lanes included
   * - netlist
     - routed netlist with scan
     - routed netlist with scan, lanes as instances
   * - SPEF
     - from the final layout, one file per corner
     - the top's own nets, one file per corner
   * - SDC
     - ``func`` and ``shift``, port budgets resolved against the built tree
     - ``func`` and ``shift``, as for the lane
   * - pin order
     - ``ulc_lane.pins.csv``
     - ``ulc_top.pins.csv`` and ``ulc_top.lane_pins.csv``

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction. Each Liberty view is written with its own corner alone loaded and from constraints without the port driving cells. Written otherwise, the fast view takes the slow clock-to-output, and hold at the next level looks better than it is. In the lane views of the build of b2f708f the first clock-to-output arc runs from 353.4 ps (slow) through 246.0 ps (typical) to 185.4 ps (fast) at the smallest load and slew, so each view carries its own corner.

Outline and pins
----------------

The block is a rectangle on the 0.432 by 2.16 um grid. All four lanes stand upright (orientation N) on the south edge, and the 16 SRAMs stand in a band above them. The SRAMs form facing pairs around vertical channels of about 9 um, with the M4 pins of both SRAMs towards the channel. From west to east the band holds the estimate pairs of lanes 0 and 1, the four deskew pairs of the pool and the estimate pairs of lanes 2 and 3. The estimate pairs stand upright (MY on the left, R0 on the right). The deskew pairs are flipped top to bottom (R180 on the left, MX on the right), so that their address, enable and clock pins face down towards the interface band, where the pool's compare logic sits. The flipped SRAMs stand 0.024 um above the 2.16 um grid, because their pins would otherwise land half an M4 pitch off the tracks. Up to top-9h the deskew pairs stood upright like the estimate pairs. Their address pins then drew the pool's offer registers to the die's north edge, and the top missed core_clk setup (run record top-10). The flip moves nothing at the block's edges, and the edge pins below have the same counts and extents as in top-7l.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item (run top-10g)
     - value
   * - die of ``ulc_top``
     - 421.2 x 230.58 um (97,120 um2)
   * - lane outline
     - 72.144 x 108.0 um
   * - lane origins
     - x = 48.384, 132.192, 216.0 and 299.808 um, all at y = 2.16 um
   * - channels between lanes
     - 11.664 um
   * - interface band above the lanes
     - 32.4 um, y = 110.16 to 142.56 um
   * - SRAM band
     - y = 142.56 to 226.584 um
   * - estimate SRAMs, MY and R0, lower-left corners
     - x = 31.536 and 57.456, 76.568 and 102.384, 301.728 and 327.456, 346.76 and 372.816 um, all at y = 142.56 um
   * - deskew SRAMs, R180 and MX, lower-left corners
     - x = 121.6 and 147.744, 166.632 and 192.672, 211.664 and 237.6, 256.696 and 282.528 um, all at y = 142.584 um
   * - channels inside the SRAM pairs
     - 9.0 to 9.4 um
   * - routing layers
     - lanes M1 to M6, top M1 to M7, nothing above M7

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - edge
     - layer
     - pins
     - contents and extent (run top-10g)
   * - south
     - M5
     - 296
     - ``pcsN_data``, ``pcsN_ctrl``, ``rx_clkN`` and ``rx_rstN_n`` under lane N, lane 0 from x = 52.4 to 116.5 um and each further lane 83.808 um east
   * - north
     - M5
     - 77
     - ``mac_`` port, ``core_clk`` and ``core_rst_n``, x = 150.6 to 230.6 um
   * - west
     - M4
     - 51
     - ring ports, ``ring_clk`` and ``ring_rst_n`` at y = 52.1 to 72.2 um, then the scan ports up to y = 105.2 um

Pin order
---------

Pins are placed by script in a fixed order, and three generated files give it. ``ulc_top.pins.csv`` and ``ulc_lane.pins.csv`` list each level's own pins by edge, counterclockwise from the south-west corner, with layer and centre. ``ulc_top.lane_pins.csv`` is written by ``scripts/pin_order.py`` from the lane's LEF and the top's routed DEF, and lists every signal pin of every lane placed in the top, in the same order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - meaning
   * - ``lane``, ``order``
     - lane instance and the pin's place counterclockwise around it
   * - ``pin``, ``direction``
     - lane pin and its direction
   * - ``side``, ``layer``
     - edge of the lane that the pin lies on, and its layer
   * - ``offset_um``
     - centre along that edge, from the lane's south-west corner (x on the south and north edges, y on the west and east edges)
   * - ``top_x_um``, ``top_y_um``
     - centre in the top's coordinates
   * - ``connects_to``
     - the far end at the top, through its buffers and inverters: a top port, another lane's pin, a named register pin, or a count of inputs of unnamed top logic
   * - ``buffers``, ``inverted``
     - buffers and inverters on the way (the most on any branch), and whether the far end sees the pin inverted (``mixed`` where logic inverters give both)

The order follows one rule by edge. Inside a lane the PCS bytes lie on the south edge in byte order, each control flag beside its byte, with ``rx_clk`` and ``rx_rst_n`` in the middle. Each top ``pcsN`` pin sits under the lane pin that it feeds, so the chip's PCS blocks should keep the same byte order to avoid crossing wires under the block. A few lines of the file of top-10g for lane 1 show the kinds of far end:

.. code-block:: text

   u_lane1,1,pcs_ctrl[0],input,south,M5,3.996,136.188,2.202,port pcs1_ctrl[0],2,no
   u_lane1,79,ring_out_data[3],output,east,M4,54.012,204.294,56.172,u_lane2/ring_in_data[3],0,no
   u_lane1,85,scan_out[1],output,east,M4,65.004,204.294,67.164,port scan_out[4],5,no

In top-10g every ``pcs`` pin of lane N is fed by the port of the same name and bit (through the port buffer and one further buffer in the strip, or two on 21 pins of lane 3), lane N's ``scan_in[k]`` and ``scan_out[k]`` meet the top's ``scan_in[3N+k]`` and ``scan_out[3N+k]``, and the ring runs from the top's ``ring_in_`` ports through lanes 0 to 3 into the top's ring node. Twelve outputs of each lane are left open at the top: ``meas_kind``, ``sec_comp_hdr[7:0]``, ``sec_sym_inc``, ``smp_prb_first`` and ``smp_prb_last``. The file of top-10g lists 1,220 lane pins, 48 of them unconnected.

Route-over and supply
---------------------

One M7 track in three over the whole block belongs to the chip, at x = 0.144 + 0.192k um. The top's floorplan removes these tracks, so the router never uses them. The die holds 2,193 of them.

The top's hand-off LEF leaves the kept tracks free. Its M7 obstruction is cut into strips that stop 0.048 um either side of each kept track's centre. That is half the kit's M7 width plus its M7 spacing (0.032 um each), so a minimum-width chip wire on a kept track meets no obstruction closer than the spacing. The strips are 0.096 um wide, and the kit's spacing table asks 0.072 um beside a wire that wide, so they are written with ``DESIGNRULEWIDTH 0.032`` and take the rules of the minimum-width wires they stand for. The abstract that the top's own flow reads keeps its whole M7 obstruction.

``make handoff-ulc_top`` writes this LEF with ``scripts/keep_m7_tracks.py``. Before it cuts, the script checks that no M7 wire, via or pin of the routed DEF, no track of the DEF's M7 grid and no M7 pin shape of the LEF comes within 0.048 um of a kept track's centre. It stops the hand-off if one does, or if the LEF holds a line that it does not read. Its self test (``--bad``) runs with the own checks.

The check passes on top-10g. All 2,193 kept tracks are clear of the routed DEF's 37,636 M7 wire shapes, 86,912 M7 via shapes, 882 pin shapes and 4,388 router tracks, and of the 882 M7 pin shapes of the LEF, and the obstruction is cut into 2,194 strips. The M7 straps sit on the router's own tracks, 0.016 um east of where top-6l had them (``-offset 0.184`` in ``flow/ulc_top/pdn.tcl``). In top-6l every VSS strap reached 0.016 um into the keep-out of one kept track in fifteen, and the hand-off stopped before it wrote the LEF.

The block has one supply pair, VDD and VSS. The chip feeds it where the chip's M8 straps cross the top's M7 straps, so the chip needs M8 straps of both nets across the whole block and vias at every crossing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - straps
     - position
   * - top M7, VDD (run top-10g)
     - 147 straps 0.032 um wide over the full height, centred at x = 0.464 + 2.88k um
   * - top M7, VSS (run top-10g)
     - 147 straps, centred at x = 0.400 + 2.88k um
   * - chip M8, VDD (assumed)
     - 11 straps, y = 2.7 + 21.6k um
   * - chip M8, VSS (assumed)
     - 11 straps, y = 13.5 + 21.6k um

The M8 grid is an assumption that the chip team must confirm. Sign-off's IR drop check feeds the top at the 1,617 crossings of each net on this grid (``signoff/ulc_top.sources.toml``), so another grid changes the top's IR figures below. A lane's supply pins are its M6 straps at a 4.32 um pitch, which the top's M7 straps reach through M6.

Clocks
------

All four clocks are unrelated to each other, and the PCS and MAC blocks balance to the insertion delays below. Insertion is the latest arrival at any sink less the arrival at the clock port, and skew the latest less the earliest arrival, over the registers of both levels and, for core_clk, the 16 SRAM clock pins. Both are taken flat across the top and the lanes with the late derate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - clock
     - limit
     - SS
     - TT
     - FF
     - run
   * - ``core_clk``
     - 600 / 100 ps
     - 460.0 / 43.9
     - 332.1 / 38.4
     - 258.8 / 34.9
     - figures of top-10g
   * - ``rx_clk0`` to ``rx_clk3``
     - 600 / 80 ps
     - 265.2 to 269.4 / 16.2
     - 188.1 to 193.6 / 18.7
     - 143.3 to 148.9 / 19.0
     - figures of top-10g
   * - ``ring_clk``
     - none
     - not measured
     - not measured
     - not measured
     -
   * - ``scan_clk``
     - none
     - not measured
     - not measured
     - not measured
     -

Each entry is insertion / skew in ps, and for the rx clocks the range of insertion over the four lanes with the largest skew. The project's clock tree figures cover core_clk and the rx clocks only, so ring_clk and scan_clk have no flat figure for top-10g. Sign-off gives scan_clk's mean arrival at the top's port registers in shift mode, 743.0, 542.5 and 426.5 ps at SS, TT and FF over 166 port registers (clean sign-off 1). The port budgets count from the mean arrival at the port registers, which sign-off gives for the top's own registers:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mean arrival (clean sign-off 1)
     - SS
     - TT
     - FF
     - port registers
   * - ``core_clk``
     - 415.5 ps
     - 303.8 ps
     - 240.3 ps
     - 155
   * - ``ring_clk``
     - 445.5 ps
     - 323.4 ps
     - 252.0 ps
     - 11

The ``pcs`` ports have no register at the top. They pass the strip's buffers into each lane's input registers, whose arrivals are inside the rx_clk range above.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's port registers, and the chip's side gets the rest of each period. Hold is checked with zero delay outside on every port. Inputs are driven by BUFx4 and clock ports by BUFx8, and each output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - clock
     - budget
   * - ``pcsN_data``, ``pcsN_ctrl``
     - ``rx_clkN``
     - data arrives at most 1,150 ps after the clock
   * - ``mac_data``, ``mac_keep``, ``mac_last``, ``mac_valid``
     - ``core_clk``
     - output delay of 450 ps
   * - ``mac_ready``
     - ``core_clk``
     - input delay of 400 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - input delay of 2,250 ps
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - output delay of 2,250 ps
   * - ``core_rst_n``, ``rx_rstN_n``, ``ring_rst_n``
     - none
     - asynchronous, at most 700 ps from the port to the synchronizers inside
   * - ``scan_en``
     - none in ``func``
     - at most 700 ps from the port to every flop, static in functional mode
   * - ``scan_mode``
     - none
     - static, high only in scan
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - 100 ps each way in ``func``, 4,000 ps each way on scan_clk in ``shift``

In clean sign-off 1 the worst output setup slack at SS is +96.8 ps (``mac_keep[4]``), and every port meets its budget in both modes at every corner. Sign-off times the lanes by their Liberty views. Flat timing across both levels meets setup and hold in both modes at every corner (figures of top-10g).

Resets
------

Each raw reset is active low and may be asserted at any time. It is released inside the block two edges of each clock that uses it after the port rises. The state behind it is cleared at a clock edge, so the clocks must run while a reset is asserted, and a reset must stay low for at least one period of the slower clock of each two-domain structure that it reaches (5 ns for ``core_rst_n`` and ``ring_rst_n``, 2.56 ns for ``rx_rstN_n``). The interface specification (section Resets) states exactly what each reset clears.

The resets may be released in any order. A usual bring-up is:

#. Hold all six resets low with every clock running.
#. Release ``ring_rst_n`` and write the configuration through the ring.
#. Release ``core_rst_n``. The top then writes the initial noise estimates into all eight estimate SRAMs (137 cycles), answers weight requests with 2048 meanwhile, and reloads the configuration from the ring registers.
#. Release each ``rx_rstN_n`` once link N has lock. Lane N then joins the combine.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what the chip sees
   * - ``core_rst_n``
     - ``mac_valid`` falls at the first core_clk edge after the reset falls, so a beat can still move at that edge. The MAC port then stays quiet until after release. Every section in flight is lost. The ring registers keep their values and the configuration is reloaded from them after release.
   * - ``rx_rstN_n``
     - Lane N's receive side and elastic buffer are cleared, and a frame in progress ends as a truncated one. The top leaves lane N out of the combine for as long as the reset lasts, and the other lanes go on. The chip should hold ``rx_rstN_n`` low whenever link N has no lock or ``rx_clkN`` is not running.
   * - ``ring_rst_n``
     - The ring registers return to their reset values and ``ring_out_frame`` is low. Traffic goes on with the configuration it had, and the next write after the reset transfers the whole block again.

IR drop
-------

Static drop is limited to 3% per rail. A lane's cells see the top's drop and their own added together, so the limit is shared between the levels. The chip's own drop down to its M8 straps comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - level
     - share
     - measured, VDD / VSS
     - run and conditions
   * - lane
     - 1%
     - 0.22% / 0.24%
     - lane sign-off 14, and the same in clean sign-off 1, from the lane's M6 supply pins at the workload's power
   * - top
     - 2%
     - 1.18% / 1.09%
     - clean sign-off 1, from the assumed M8 crossings, each SRAM at 1.5 mW and each lane at the 7.72 mW of clean sign-off 1
   * - sum at a lane cell
     - 3%
     - at most 1.41% / 1.33%
     - clean sign-off 1 and clean sign-off 1, added before rounding

Scan
----

``scan_mode`` is static. When it is high every clock root of the block takes ``scan_clk`` and the reset synchronizers are bypassed, so the tester drives the raw resets directly and holds them high while shifting. Shift itself does not depend on them: the scan shift simulation changes them at random on every shift cycle and every chain stays intact, so the shift constraints take no hold check on them. ``scan_en`` enables shift, and chains shift at 100 MHz. Each chain stays in one clock domain of one level. Chain ``3N + k`` is lane N's chain k, entered at the top's ``scan_in[3N+k]`` and left at ``scan_out[3N+k]``, and chains 12 and 13 are the top's own. The scan flops have only an inverted output, so a chain with an odd count of inversions gives the complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 14 26

   * - chain
     - flops
     - clock
     - length
     - output
   * - 0, 3, 6, 9
     - lane 0 to 3, chain 0
     - ``core_clk``
     - 4,626
     - true
   * - 1, 4, 7, 10
     - lane 0 to 3, chain 1
     - ``rx_clkN``
     - 1,254
     - true
   * - 2, 5, 8, 11
     - lane 0 to 3, chain 2
     - ``ring_clk``
     - 465
     - complement
   * - 12
     - the top's core_clk flops
     - ``core_clk``
     - 12,436
     - true
   * - 13
     - the top's ring_clk flops
     - ``ring_clk``
     - 526
     - true

The figures are from the scan shift simulation of the routed top-10g netlist with the routed lane inside (own checks of clean sign-off 1), in which every chain shifts without a wrong bit while all six raw resets change at random on each of the 13,436 shift cycles. All 38,342 scan flops sit on exactly one chain. Within a chain the flops run in a serpentine from the scan input's side, and their order is the order of the ``SI`` connections in the hand-off netlist. No scan DEF is written.

In shift mode scan_clk reaches every clock mux at about the same time, but the trees below the muxes differ, and a lane's shift constraints take its three clock pins as one clock. The routed ECO therefore puts a chain of delay buffers on the scan leg of each early mux (``flow/ulc_top/shift_legs.tcl``), so that every lane's core_clk, rx_clk and ring_clk pins see scan_clk together. It matches the core_clk pins to the ring_clk pins, then the ring_clk pins to the core_clk pins, then each lane's rx_clk pin to its core_clk pin, on the extracted wires and on the mean of the arrivals at SS and FF. The functional trees are left as they are. The stages that carry scan_clk from its port to each mux are spread along the route to the place that the clock tree step gave the mux (``flow/ulc_top/post_cts.tcl``), so that no stage drives a long wire and each leg scales with the corner like the others. In top-10g the ECO reports:

.. list-table::
   :header-rows: 1
   :widths: 24 14 31 31

   * - mux
     - leg buffers
     - pins before the ECO
     - pins after the ECO
   * - ``u_core_clock_mux``
     - 1
     - core_clk 18.4 ps before ring_clk
     - core_clk 3.9 ps before ring_clk
   * - ``u_ring_clock_mux``
     - 0
     - ring_clk 3.9 ps after core_clk
     - ring_clk 3.9 ps after core_clk
   * - ``u_rx_clock_mux0`` to ``u_rx_clock_mux3``
     - 12, 10, 11 and 11
     - rx_clk 175.2, 149.0, 151.8 and 164.7 ps before core_clk
     - rx_clk 2.6, 5.2 and 6.3 ps before core_clk on lanes 0, 1 and 3, and 0.6 ps after it on lane 2

The legs balance the block's own trees only, below the ``scan_clk`` port. The chip's scan_clk must reach that port as the port budgets assume (4,000 ps each way on ``scan_in`` and ``scan_out``, counted from the mean arrival at the port registers). A buffer chain scales with the corner more than a tree with its wires does, so the pins still drift apart at SS and FF. Flat timing in shift mode meets hold by +24.9, +15.3 and +8.2 ps at SS, TT and FF (figures of top-10g).

SRAM timing model
-----------------

Every SRAM is the kit's ``fakeram_256x128``, which has one Liberty view at typical conditions. The constraints use it at every corner with its cell delays derated 10% late and 10% early and its setup checks 10% late. So every figure that depends on the SRAM's own timing or power is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - how it rests on the SRAM model
   * - setup and hold slack of every path into or out of an SRAM, at SS and FF
     - the SRAM's setup, hold and clock-to-output at typical, derated. Sign-off's worst setup and hold paths (clean sign-off 1) are between flops, so its headline slacks do not depend on the model.
   * - the tracker's SRAM loop, +296.5 ps setup at SS through the SRAM pins and +39.2 ps hold at FF into them
     - as above. These are figures of top-6l (flat timing of both routed levels), on an older outline, and were not measured again since.
   * - workload power of the SRAMs
     - the typical Liberty view's power
   * - the top's IR drop
     - each SRAM counted at 1.5 mW, the specification's figure

Clock insertion and skew at the SRAM clock pins count the tree up to the pin and the pin's load, and do not rest on the SRAM's own arcs.

Workload power
--------------

The workload run of the testbench offers line-rate traffic on all four links with arrival spread for 19.3 us. Its activity gives the power at TT, without glitches, because the run has no cell delays.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part (clean sign-off 1, TT)
     - power
     - note
   * - top clock tree
     - 8.8 mW
     -
   * - top registers
     - 17.8 mW
     -
   * - top logic
     - 15.3 mW
     -
   * - four lanes
     - 30.9 mW
     - 7.72 mW each, from clean sign-off 1
   * - 16 SRAMs
     - 73.9 mW
     - the rest of the 104.8 mW of macros, an estimate
   * - block
     - 146.7 mW
     - 2,831 nJ over the run

Known limitations
-----------------

These stay listed until a run closes them. Each has its figure in ``signoff/pending`` or in the run that found it.

- In shift mode the raw resets are bounded like functional-mode raw resets, with no hold check and their paths through the synchronizers' bypass false. The scan shift simulation, which changes them at random on every shift cycle, is what shows that shift does not depend on them. Capture-mode timing of the raw resets is not constrained by any mode.
- Mutants meet the bar with two to spare at the top and one at the lane: 28 of 30 caught over all modules at the top and 27 of 30 at the lane against 26, at the top 18 of 20 and at the lane 16 of 20 in control logic against 14 (sign-off run pool-6). At the top, mutants 5 (the noise meter's guard) and 16 (the weighting's zero beats) survive, and in control logic 95 (a placed lane's sit-out on a full word buffer) and 104 (a pool lane's lookahead read while its position is behind the tail). At the lane, 10 (a reset synchronizer's scan bypass), 23 (the unpacker's first-section flag at a frame end) and 30 (the weight requester's start on a section of no PRBs) survive, and in control logic 99 (the parser's terminate detect), 106, 107 and 109 (the ring node's handshake resets). Each needs a better test.
- A section that the leading link lost is inserted by the lagging lanes, which tell it from sections lost on their own links by the header stamps and their lags. An insert leaves the pool's list of four once every lagging lane has joined it, and a fifth insert that meets four still to be joined is dropped at every lane. Stamps and lags are kept within 16,384 cycles, so pauses of any length and MAC stalls leave them valid (interface specification, section Deskew pool). An insert leaves the MAC port up to the leading lane's lead later than its place on the links. A lane that lost sections walks and adds again within the bound that the interface specification gives (section Deskew pool), for a walk that reads a header every 6 cycles. The walk's read interval is not bounded in congested pipes, and a pool lane's word buffer can overflow in legal traffic (plan, sections Pool lane word buffer and Deskew pool: walk and inserts). Such a lane sits out its section and counts it in ``SECTION_DROPS``. A lane that comes back ahead of the others adds again from its first section later than every time claimed for its eAxC. The interface specification states these rules and the cases in which a section is sent twice, refused or lost.
- The Murphi model of the release's ordering rules does not contain the reserve step, by which a header claim that meets the open head section reserves that section's unclaimed rest. In the release that step is exercised by the directed runs ``header_claim``, ``header_claim_gap``, ``header_claim_wait``, ``header_claim_wait_lane0`` to ``header_claim_wait_lane2`` and ``header_claim_pair`` and by no model.
- The fix that places a lane after a section it sat out also handles two lanes that claim at the head in the cycle in which a reservation is made, where the losing lane must then compare with the section just claimed. The directed run ``header_claim_pair`` reaches that path, and the claim probe of ``scripts/sim_claim_pair.sh`` shows lanes 1 and 3 placing their claims in the granting cycle.
- The chip's M8 grid is assumed, and the top's IR figures hold for that grid only.
- Every SRAM figure rests on the typical-only model (see SRAM timing model).
- No scan DEF comes with the hand-off.
