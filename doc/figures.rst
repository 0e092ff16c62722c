Figures after layout
====================

Sign-off times each level on its own, with the lanes at the top replaced by their timing views, and it does not measure the specification's targets for clock insertion across levels, SLVT share, pointer buses, utilization or channels. The scripts in ``scripts/figures/`` measure these on the layouts of both levels. Each prints the files it read (``input`` lines), one ``FIGURE name value`` line per figure, a ``pass`` or ``FAIL`` line per target, and ``FIGURES PASS`` or ``FIGURES FAIL`` last. It exits non-zero on any miss, and also when it cannot run, for example on a missing file, a cell without a timing view or a pin that the timer gives no arrival.

Running them
------------

``make figures`` runs all of them and ``make figures-selftest`` runs each once on a bad input. Logs go to ``$(FLOW_BUILD)/figures``. The stage is set by ``FIGURES_STAGE``:

.. list-table::
   :header-rows: 1

   * - stage
     - netlists and parasitics
     - clocks
   * - ``3_place`` (default while the flow ends at placement)
     - written from each level's placed DEF by ``placed_views.tcl``, with the wire estimate of the placement as SPEF
     - ideal
   * - ``6_final``
     - the routed ``6_final.v`` and ``6_final.spef`` of each level
     - propagated

The SPEF is optional at the placed stage. With ``FIGURES_TOP_SPEF=`` and ``FIGURES_LANE_SPEF=`` left empty the nets are timed without wires, and the output says so. Each file can be named directly with ``FIGURES_TOP_NETLIST``, ``FIGURES_LANE_NETLIST``, the two SPEF variables, ``FIGURES_TOP_DEF`` and ``FIGURES_LANE_DEF``, for instance to use the parasitics that sign-off extracts.

The flat view
-------------

Three of the figures are timed on one flat view of the block. The top's netlist is linked with the lane's netlist in place of its abstract, the top's SPEF is read at the root and the lane's SPEF once under each of ``u_lane0`` to ``u_lane3`` (``read_spef -path``), all appended under one parasitics name, since a second SPEF read under its own name replaces the first. Each corner is a scene with that parasitics: slow (SS), typical (TT) and fast (FF) standard cells of every flavour, and the SRAM's only view at each. The loader stops if any driver with a load has no wires. The unloaded outputs of adders are left out of that count. The constraints are the top's for the mode, with its 5% derates on cells and nets and 10% on the SRAM. Inside the lanes the elastic buffer's write side crosses from each rx_clk into core_clk, and its read pointer and the lane enable cross back, which the top's constraints cannot name because those paths do not exist at the top. ``flat_crossings.sdc`` adds the lane's own bounds for both directions (700 ps, no hold check). With propagated clocks the port budgets count from the flat view's mean clock arrival, as at sign-off.

Definitions
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - figure
     - definition
     - target
   * - flat timing (``flat_timing.tcl``)
     - Worst setup and hold slack of the paths captured by each clock, in the ``func`` and ``shift`` modes at each corner. Crossings count under their capturing clock.
     - at least 0 ps in both modes at every corner
   * - insertion delay (``clock_trees.tcl``)
     - Latest arrival of the clock's rising edge at any sink, less its arrival at the clock port, in ``func`` mode at each corner. Sinks are the edge-triggered registers of the clock on both levels and, for core_clk, the clock pins of the 16 SRAMs. Clock gates are not sinks.
     - 600 ps for core_clk and each rx_clk
   * - skew (``clock_trees.tcl``)
     - Latest less earliest of those sink arrivals, all taken with the late derate.
     - 100 ps for core_clk across both levels, 80 ps for each rx_clk
   * - SLVT share (``slvt_share.py``)
     - SLVT cells over all standard cells of the netlist, taps and fillers left out. The whole block counts the top's cells and four times the lane's.
     - 32% per level and in all
   * - pointer delay (``pointer_buses.tcl``)
     - For every bit of the write pointer (``write_gray`` into ``u_write_pointer_sync``) and the read pointer (``read_gray`` into ``u_read_pointer_sync``) of every lane, the late arrival at the first synchronizer stage's D pin less the launching flop's clock arrival, the largest over the bits. This is the path that the crossing's ``set_max_delay -ignore_clock_latency`` bounds.
     - 700 ps at every corner
   * - pointer spread (``pointer_buses.tcl``)
     - The latest late arrival of any bit of one bus at its D pin less the earliest early arrival of any bit, both from the launching clock's edge and over both transitions. So the launching clock's skew and the 5% derates count in it.
     - 150 ps at every corner
   * - utilization (``utilization.py``)
     - Lane: its cells (taps included, fillers not) over its core. Top: its own cells and the SRAMs over the die less the four lane footprints. Both on the placed DEFs at every stage, since the target sizes the floorplan and the tree, hold buffers and fill come later.
     - 58% in the lane and 52% at the top, each within 1 point
   * - channels (``utilization.py``)
     - Gap between the footprints of neighbouring lanes in the top's DEF.
     - 0 to 12 um

Clock trees are only measured with propagated clocks. At the placed stage the clock nets have no tree yet, so their insertion and skew say nothing about the design and fail. Likewise the flat hold figures at the placed stage come before hold repair.

Self tests
----------

Each bad input lies in ``tests/cases/`` and must give the ``FAIL`` line named below, at the slow corner, on the current layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - bad input
     - expected miss
   * - flat timing
     - ``figures_ring_uncertainty.sdc``, 4,900 ps of setup uncertainty on ring_clk
     - ``setup/func/slow/ring_clk``
   * - clock trees
     - ``figures_late_sram_clock.sdc``, 50 ns of wire delay to one deskew SRAM's clock pin
     - ``insertion/slow/core_clk`` at that pin
   * - pointer buses
     - ``figures_slow_pointer_bit.sdc``, 650 ps of wire delay on bit 1 of lane 2's write pointer
     - ``pointer_delay`` and ``pointer_spread`` of lane 2's write bus, and no other bus
   * - SLVT share
     - ``figures_slvt_top.v``, a top of four cells of which three are SLVT
     - ``slvt/ulc_top``
   * - channels
     - the top's DEF with lane 3 moved 2.16 um east by ``figures_wide_channel.py``
     - ``channel/u_lane2/u_lane3``
