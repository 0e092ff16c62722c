Integration notes
=================

The chip places ``ulc_top`` three times, once for each cell that four radio units serve. Each copy holds four hardened ``ulc_lane`` partitions and 16 SRAMs, and connects to four PCS receive paths, one DU-facing MAC and the chip's configuration ring. Ports, formats and registers are specified in the interface specification, and the floorplan and budgets in the plan.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - ``ulc_lane``
     - ``ulc_top``
   * - GDS
     - the routed lane
     - the routed top with the lane and SRAM layouts merged in
   * - LEF
     - abstract used by the top
     - abstract for the chip, with the reserved M7 tracks free
   * - Liberty
     - one view per corner (SS 0.63 V 100 C, FF)
     - one view per corner, lanes included
   * - netlist
     - routed netlist with scan
     - routed netlist with scan, lanes as instances
   * - SPEF
     - from the final layout
     - the top's own nets, from its final layout
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each Liberty view is written with its own corner alone loaded and from constraints without the port driving cells. Written otherwise, the fast view takes the slow clock-to-output and hold at the next level looks better than it is.

Timing across the levels
------------------------

The top is timed against the lane's Liberty views, whose arcs include the lane's own clock insertion. The top's core_clk tree balances its registers and SRAMs to the latency that these views give at the lane's ``core_clk`` pin, which keeps skew across both levels within 100 ps. Sign-off at the top does not see paths inside a lane, so a project script also times the block flat from both routed netlists and their parasitics. A lane keeps a few picoseconds of hold margin of its own, because the top's wiring at the lane pins can make hold inside a lane worse in flat timing than in the lane's own run.

Pin order
---------

The pin order of both levels is a generated table that comes with the hand-off. It follows one rule by edge. At the top, each lane's ``pcsN_data``, ``pcsN_ctrl``, ``rx_clkN`` and ``rx_rstN_n`` lie on the south edge under lane N. The ``mac_`` port, ``core_clk`` and ``core_rst_n`` lie at the north centre, and the ring, ``ring_clk``, ``ring_rst_n`` and scan ports on the west edge. Inside a lane the PCS bytes lie on the south edge in byte order, each control flag beside its byte, with ``rx_clk`` and ``rx_rst_n`` in the middle. The chip's PCS blocks should keep the same byte order to avoid crossing wires under the block.

Route-over and supply
---------------------

One M7 track in three over the whole block belongs to the chip, and the top puts no wire or strap on it. The top's LEF leaves these tracks free of obstructions, so that the chip's router can use them. The block routes nothing above M7.

The block has one supply pair, VDD and VSS. The chip feeds it where the chip's M8 straps cross the top's M7 straps, so the chip needs M8 straps of both nets across the whole block and vias at every crossing. Of the 3% static drop limit, the block takes 1% in the lanes and 2% in the top, counted from those crossings. The chip's own drop down to M8 comes on top of that.

Clocks and resets at the ports
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - port
     - clock
     - requirement
   * - ``core_clk``
     - 1.10592 GHz from the chip PLL
     - insertion delay inside the block at most 600 ps, skew at most 100 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 390.625 MHz ±100 ppm, each from its PCS
     - insertion delay at most 600 ps, skew at most 80 ps
   * - ``ring_clk``
     - 200 MHz
     -
   * - ``scan_clk``
     - 100 MHz, shift only
     -

All four clocks are unrelated to each other. The measured insertion delays are set by the signed-off run, see runs/, and the PCS and MAC blocks balance to them.

Each raw reset is active low and may be asserted at any time. It is released inside the block, two edges of each clock that uses it after the port rises. The state behind it is cleared at a clock edge, so a domain whose clock has stopped is cleared when the clock returns while the reset is still asserted. The chip should hold ``rx_rstN_n`` low whenever link N has no lock or ``rx_clkN`` is not running. The top then leaves lane N out of the combine, and the other lanes go on. After ``core_rst_n`` is released the top spends 137 cycles loading the initial noise estimates, and the configuration is copied again from the ring registers. ``ring_rst_n`` clears the ring registers only, and traffic goes on with the configuration it had.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's port registers. The chip's side gets the rest of each period.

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
     - input delay of 2.25 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - output delay of 2.25 ns

Hold is checked with zero delay outside on every port.

Scan
----

``scan_mode`` is static. When it is high every clock root of the block takes ``scan_clk`` and the reset synchronizers are bypassed, so the tester drives the raw resets directly and holds them high while shifting. ``scan_en`` enables shift. There are 14 chains, each in one clock domain of one level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bit
     - chain
   * - ``3N + k``, N from 0 to 3, k from 0 to 2
     - lane N's chain k (0 core_clk, 1 rx_clk, 2 ring_clk)
   * - 12
     - the top's core_clk flops
   * - 13
     - the top's ring_clk flops

In shift mode every scan port has 4 ns of the 10 ns period on the chip's side. The scan flops have only an inverted output, so a chain may invert. The length and polarity of each chain come with the hand-off netlist.
