Buffer 1: the pool lane word buffer under spread traffic
========================================================

Verification of release 1.0 found a pool lane whose word buffer overflowed
with the links at 0 ppm, one leading link and the other three 230 to 480
words behind it, at line rate with ``mac_ready`` high. Lane 1's oldest word
waited six cycles for pipe 3 while that pipe served three other lanes' adds, a
header read and a delayed write, and the lane's later words, for pipes that
were idle, waited behind it. With assertions off the seventh word was lost
and nothing was counted.

The pipes took header and tail reads ahead of every data add, and a nearly
full lane was ranked first only two cycles after it reached four words,
through a registered flag and the registered rank. So the wait of a lane's
oldest word had no bound tied to its word rate, and the six slots were only
the least depth that the bench runs had passed. The plan now derives the
buffer (section Pool lane word buffer). A lane that holds three or more
words is ranked from its count register and its add goes ahead of header
and tail reads (a2d5d39). A placed lane whose word finds the buffer full
now sits out the rest of its section and counts it in ``SECTION_DROPS``
(3983091).

Traffic runs
------------

We wrote throw-away cases with the reference model's case generator: the
four leading-link cases of the defect (60 frames of one to three sections of
1 to 8 PRBs back to back at line rate, links 0, 230, 350 and 480 words apart
in four orders), 88 cases with random spreads of 50 to 740 words, half of
them with a random ``mac_ready``, and 40 harsher ones at ±100 ppm with
sections of one to three PRBs, 13 of them of one-PRB sections, and two thirds
with ``mac_ready`` high 30% to 90% of the time. A probe bound to each pool
lane in a scratch build counted the words held and the refused cycles. The
cases, the probe and the build are not kept, because the directed test of
the defect is written separately from the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 132 cases, 528 lane runs
     - release (b2f708f RTL)
     - a2d5d39
   * - runs stopped by the overflow assertion
     - 2 (``buf_rand67``, lane 3 at 4,031 ns, and ``buf_harsh2``)
     - 0
   * - lane runs that held six words
     - 19 of 520
     - 0 of 528
   * - lane runs that held at most five
     - 138 of 520
     - 10 of 528
   * - longest run of refused cycles of a lane with three or more words
     - not measured
     - 3 (once)
   * - bench result of the other runs
     - pass
     - pass

None of the four leading-link cases overflowed on the release RTL (at most
five words), so the defect's own case was not reproduced here. The two
stopped runs print no probe figures, so the release's column counts 520 lane
runs. A copy of the fixed RTL with three slots, ranked from two words, showed
the sit-out: in ``buf_rand67`` the lanes sat out 4, 7, 5 and 13 sections, as
many as the probe saw full buffers, and ``SECTION_DROPS`` read back the same
counts. ``LOST_PRBS`` read 43, because a leading lane that sits out its head
section claims none of its later PRBs, and the next header claim closes the
section with the PRBs claimed so far.

::

    [4031000] %Error: ulc_pool_lane.sv:805: Assertion failed in ulc_top_tb.dut.u_pool.g_lane[3].u_lane: pool lane word buffer overflow

Synthesis
---------

The top was synthesized with ``make synth-ulc_top`` at four threads against
the release's lane views, and the pool alone with the same script and a
constraint file holding only core_clk and its uncertainty. The release's top
figures come from a synthesis of the release RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release
     - a2d5d39
   * - top, cells and registers
     - 67,418 and 12,978
     - 68,457 and 12,978
   * - top, cell area
     - 51,494.9 um2
     - 51,620.9 um2
   * - top, layout estimate of core_clk
     - met, 0 ps to spare
     - met, 5 ps to spare
   * - top, worst slack by ideal clocks before repair
     - -217.9 ps
     - -141.7 ps
   * - top, worst ``offer_addr`` end in OpenSTA, ideal wires at SS
     - +48.2 ps
     - +106.3 ps
   * - pool alone, cells and area
     - 49,008 and 17,985.0 um2
     - 49,532 and 18,023.2 um2
   * - pool alone, layout estimate
     - met, 0 ps to spare
     - met, 3 ps to spare

The select of each pipe gains one term in parallel with its pick of a lane,
so the offer loop keeps its depth, and the differences in slack are mostly
synthesis moving its effort. With seven slots the pool alone takes 52,024
cells and 18,306.0 um2, with eight 54,532 cells and 18,639.0 um2.

Sign-off and what was not run
-----------------------------

``signoff run signoff/ulc_top.toml --only lock,design,bench,coverage`` on
a2d5d39 passed the design check, all 21 bench items (the twelve runs and the
directed runs) and coverage, with the workload at 1,221.1 MRE/s:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - coverage
     - release (clean sign-off 1)
     - a2d5d39
   * - lines, all benches
     - 98.7%
     - 98.5%
   * - branches, all benches
     - 98.0%
     - 97.9%
   * - lines and branches, the design's own bench
     - 97.5% and 97.0%
     - 97.4% and 96.9%

The new sit-out of a placed lane is among the branches that no run reaches,
because no bench input fills a placed lane's buffer, so a mutant drawn there
would survive. The lock check is not applicable in this checkout, which has
no locked limits beside it. Mutants, placement, routing and sign-off's timing
were not run, so the +6.1 ps of the release's routed top is not checked
against this change. The pipes' new order has had no review of its own.
