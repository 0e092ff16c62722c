Integration notes
=================

The chip places ``ulc_top`` three times, once for each cell that four radio units serve. Each copy holds four hardened ``ulc_lane`` partitions and 16 SRAMs, and connects to four PCS receive paths, one DU-facing MAC and the chip's configuration ring. Ports, formats and registers are specified in the interface specification, and the floorplan and budgets in the plan. This page gives what the chip team needs to place the block, route over it, feed it and time it.

The design is not signed off yet. The lane passes its sign-off (lane sign-off 6, commit 88dad93). The top's last routed layout is run top-6l (commit e34da9b), whose sign-off run (so-top-final) passes timing, clocks, DRC, LVS and IR drop and stays open on mutants and size. The design is being closed again, so every figure below sits in a table that names its run, and the tables are replaced as new runs come in.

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

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction. Each Liberty view is written with its own corner alone loaded and from constraints without the port driving cells. Written otherwise, the fast view takes the slow clock-to-output, and hold at the next level looks better than it is.

Outline and pins
----------------

The block is a rectangle on the 0.432 by 2.16 um grid. All four lanes stand upright (orientation N) on the south edge, and the 16 SRAMs stand in a band above them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item (run top-6l)
     - value
   * - die of ``ulc_top``
     - 432.432 x 234.9 um (101,578 um2)
   * - lane outline
     - 72.144 x 108.0 um
   * - lane origins
     - x = 54.0, 137.808, 221.616 and 305.424 um, all at y = 2.16 um
   * - channels between lanes
     - 11.664 um
   * - SRAM band
     - y = 146.88 to 230.88 um
   * - routing layers
     - lanes M1 to M6, top M1 to M7, nothing above M7

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - edge
     - layer
     - pins
     - contents and extent (run top-6l)
   * - south
     - M5
     - 296
     - ``pcsN_data``, ``pcsN_ctrl``, ``rx_clkN`` and ``rx_rstN_n`` under lane N, lane 0 from x = 58.0 to 122.1 um and each further lane 83.808 um east
   * - north
     - M5
     - 77
     - ``mac_`` port, ``core_clk`` and ``core_rst_n``, x = 156.2 to 236.2 um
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

The order follows one rule by edge. Inside a lane the PCS bytes lie on the south edge in byte order, each control flag beside its byte, with ``rx_clk`` and ``rx_rst_n`` in the middle. Each top ``pcsN`` pin sits under the lane pin that it feeds, so the chip's PCS blocks should keep the same byte order to avoid crossing wires under the block. A few lines of the file for lane 1 show the kinds of far end:

.. code-block:: text

   u_lane1,1,pcs_ctrl[0],input,south,M5,3.996,141.804,2.202,port pcs1_ctrl[0],9,no
   u_lane1,79,ring_out_data[3],output,east,M4,54.012,209.910,56.172,u_lane2/ring_in_data[3],0,no
   u_lane1,85,scan_out[1],output,east,M4,65.004,209.910,67.164,port scan_out[4],6,no

In top-6l every ``pcs`` pin of lane N is fed by the port of the same name and bit (through the port buffer and up to eight further buffers in the strip), lane N's ``scan_in[k]`` and ``scan_out[k]`` meet the top's ``scan_in[3N+k]`` and ``scan_out[3N+k]``, and the ring runs from the top's ``ring_in_`` ports through lanes 0 to 3 into the top's ring node. Twelve outputs of each lane are left open at the top: ``meas_kind``, ``sec_comp_hdr[7:0]``, ``sec_sym_inc``, ``smp_prb_first`` and ``smp_prb_last``.

Route-over and supply
---------------------

One M7 track in three over the whole block belongs to the chip, at x = 0.144 + 0.192k um. The top's floorplan removes these tracks, so the router never uses them. In top-6l the routed DEF holds 23,428 M7 wire segments and 152 M7 vias, all running north and south and none on a kept track. The top's LEF does not show this yet. The abstract covers all of M7 with one obstruction, so until it is written with the kept tracks cut out, the chip's router must take the tracks from this page.

The block has one supply pair, VDD and VSS. The chip feeds it where the chip's M8 straps cross the top's M7 straps, so the chip needs M8 straps of both nets across the whole block and vias at every crossing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - straps
     - position
   * - top M7, VDD
     - 150 straps 0.032 um wide over the full height, x = 0.448 + 2.88k um
   * - top M7, VSS
     - 150 straps, x = 0.384 + 2.88k um
   * - chip M8, VDD (assumed)
     - 11 straps, y = 2.7 + 21.6k um
   * - chip M8, VSS (assumed)
     - 11 straps, y = 13.5 + 21.6k um

The M8 grid is an assumption that the chip team must confirm. Sign-off's IR drop check feeds the top at the 1,650 crossings of each net on this grid (``signoff/ulc_top.sources.toml``), so another grid changes the top's IR figures below. A lane's supply pins are its M6 straps at a 4.32 um pitch, which the top's M7 straps reach through M6.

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
     - 423.2 / 40.5
     - 301.8 / 29.1
     - 234.0 / 24.2
     - figures of top-6l
   * - ``rx_clk0`` to ``rx_clk3``
     - 600 / 80 ps
     - 264.6 to 267.6 / 20.8
     - 184.8 to 187.5 / 19.2
     - 141.0 to 143.5 / 19.3
     - figures of top-6l
   * - ``ring_clk``
     - none
     - 446.4 / 23.4
     - 318.0 / 17.9
     - 246.7 / 16.7
     - top-6l, flat timing of both routed levels
   * - ``scan_clk``
     - none
     - not measured
     - not measured
     - not measured
     -

Each entry is insertion / skew in ps. scan_clk has not been measured flat. Sign-off only gives its mean arrival at the top's port registers, 741.3, 548.9 and 438.9 ps at SS, TT and FF (so-top-final). The port budgets count from the mean arrival at the port registers, which sign-off gives for the top's own registers:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mean arrival (so-top-final)
     - SS
     - TT
     - FF
     - port registers
   * - ``core_clk``
     - 377.4 ps
     - 273.9 ps
     - 216.0 ps
     - 156
   * - ``ring_clk``
     - 423.2 ps
     - 305.7 ps
     - 238.8 ps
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

In so-top-final the worst output setup slack at SS is +78.4 ps (``mac_data[41]``) and every port meets its budget in both modes at every corner.

Resets
------

Each raw reset is active low and may be asserted at any time. It is released inside the block two edges of each clock that uses it after the port rises. The state behind it is cleared at a clock edge, so the clocks must run while a reset is asserted, and a reset must stay low for at least one period of the slower clock of each two-domain structure that it reaches (2.56 ns for ``core_rst_n`` and ``rx_rstN_n``, 5 ns for ``ring_rst_n``). The interface specification (section Resets) states exactly what each reset clears.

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
     - ``mac_valid`` falls in the first cycle of reset and the MAC port stays quiet until after release. Every section in flight is lost. The ring registers keep their values and the configuration is reloaded from them after release.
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
     - 0.22% / 0.22%
     - lane sign-off 6, from the lane's M6 supply pins at the workload's power
   * - top
     - 2%
     - 1.12% / 0.83%
     - so-top-final, from the assumed M8 crossings, each SRAM at 1.5 mW and each lane at 7.5 mW
   * - sum at a lane cell
     - 3%
     - at most 1.34% / 1.05%
     - the two rows added

Scan
----

``scan_mode`` is static. When it is high every clock root of the block takes ``scan_clk`` and the reset synchronizers are bypassed, so the tester drives the raw resets directly and holds them high while shifting. ``scan_en`` enables shift, and chains shift at 100 MHz. Each chain stays in one clock domain of one level. Chain ``3N + k`` is lane N's chain k, entered at the top's ``scan_in[3N+k]`` and left at ``scan_out[3N+k]``, and chains 12 and 13 are the top's own. The scan flops have only an inverted output, so a chain with an odd count of inversions gives the complement of what was shifted in.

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
     - 12,375
     - complement
   * - 13
     - the top's ring_clk flops
     - ``ring_clk``
     - 526
     - true

The figures are from the scan shift simulation of the routed top-6l netlist with the routed lane inside (own checks at e34da9b). All 38,281 scan flops sit on exactly one chain. Within a chain the flops run in a serpentine from the scan input's side, and their order is the order of the ``SI`` connections in the hand-off netlist. No scan DEF is written.

SRAM timing model
-----------------

Every SRAM is the kit's ``fakeram_256x128``, which has one Liberty view at typical conditions. The constraints use it at every corner with its cell delays derated 10% late and 10% early and its setup checks 10% late. So every figure that depends on the SRAM's own timing or power is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - how it rests on the SRAM model
   * - setup and hold slack of every path into or out of an SRAM, at SS and FF
     - the SRAM's setup, hold and clock-to-output at typical, derated. Sign-off's worst setup and hold paths (so-top-final) are between flops, so its headline slacks do not depend on the model.
   * - the tracker's SRAM loop, +296.5 ps setup at SS through the SRAM pins and +39.2 ps hold at FF into them
     - as above (top-6l, flat timing of both routed levels)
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

   * - part (so-top-final, TT)
     - power
     - note
   * - top clock tree
     - 8.9 mW
     -
   * - top registers
     - 17.4 mW
     -
   * - top logic
     - 14.1 mW
     -
   * - four lanes
     - 30.0 mW
     - 7.5 mW each, from lane sign-off 6
   * - 16 SRAMs
     - 73.9 mW
     - the rest of the 103.9 mW of macros, an estimate
   * - block
     - 144.3 mW
     - 2,786 nJ over the run

Known limitations
-----------------

These stay listed until a run closes them. Each has its figure in ``signoff/pending`` or in the run that found it.

- The top's sign-off is open on mutants (25 of 30 caught over all modules, against 26) and on size (68,422 cells of the top's own in so-top-final, most of them in the deskew pool).
- The die of 101,578 um2 misses the outline goal of 97,200 um2. The smaller die of top-6f missed core_clk by 30.2 ps routed.
- Flat timing across both levels misses where neither level's sign-off looks: ``scan_en`` reaches a lane 3 flop 33.3 ps late at SS, because its 700 ps are not split between the levels, and in shift mode 24 D pins of the lanes' write-pointer synchronizers miss hold by up to 205.5 ps and two rx reset synchronizers miss removal by 4.1 ps, because scan_clk reaches a lane's rx_clk pin about 200 ps before its core_clk pin (figures of top-6l).
- The top's LEF blocks all of M7, including the kept tracks (see Route-over and supply).
- The chip's M8 grid is assumed, and the top's IR figures hold for that grid only.
- Every SRAM figure rests on the typical-only model (see SRAM timing model).
- In the RTL of top-6l a section lost on the leading link, and a lane that lost a whole frame, are known limitations of the pool's look-ahead rule. The interface specification (section Deskew pool) gives the rules for these cases.
- A reading of the pool's header-claim logic suggests that a section could be closed early, and its later PRBs sent as zeros, when a lane that sat out the open head section claims the next header while that section's leading lane still delivers. No run has shown it yet.
- No assertion checks that the pool lane's slot indices stay below six. The plan gives the argument.
- No scan DEF comes with the hand-off.
