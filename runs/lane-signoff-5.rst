Lane sign-off 5: first passing run of ulc_lane
==============================================

The full sign-off command ran on the lane's routed layout of lane route 2
(``signoff run signoff/ulc_lane.toml --out build/signoff-lane-5``), at
commit 03fec07, with the pending list empty. The layout is the one that lane
route 2 built. The lane's RTL is unchanged since e7b6c6d, and the bench now
includes the pool pipe fix of bbf0afa, so all twelve runs pass at this level
too. Every check passed or had nothing to judge::

   PASS  slack        39 of 39 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  drc          3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ulc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +31.3 / +201.0 / +231.4 ps
   * - hold slack, worst (shift, FF)
     - +6.7 ps
   * - clock latency, core_clk / rx_clk / ring_clk at SS
     - 187 / 191 / 103 ps (mean arrival)
   * - clock skew (scan_clk across the three trees in shift mode)
     - 98 ps
   * - placed cells, cell area, utilization
     - 29,765, 4,797 um2, 62.7%
   * - power, IR drop
     - 7.50 mW, 0.22%
   * - router violations, DRC
     - 0, 0
   * - line and branch coverage
     - 99.8%, 99.4%
   * - mutants caught, all / control
     - 90%, 80%

What the run did not judge, in its own words: the DRC deck ran on 36 of
the die's 88 windows, with 16,054 markers in 13 rules that stock blocks
break too; LVS traced metal and vias to the cells' pins without device
extraction; the equivalence of 451 of 19,270 compare points rests on
20,000 random cycles; power leaves out glitches. The mutant run left seven
survivors, within the bars, and they are listed in its report. Flat timing
of the lane inside the top has not run yet.
