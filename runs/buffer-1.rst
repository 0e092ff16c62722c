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

We wrote throw-away cases with the reference model's case generator, each of
60 frames of one to three sections at line rate. Four follow the defect (1 to
8 PRBs a section, 0 ppm, links 0, 230, 350 and 480 words apart in four
orders). 88 put the other links 50 to 740 words behind the leading one, half
of them with a random ``mac_ready``. 240 more run the links at ±100 ppm with
the others 20 to 740 words behind, with sections of one PRB, of up to three
or of up to eight, and about three quarters of them with ``mac_ready`` high
30% to 95% of the time. A probe bound to each pool lane in a scratch build
counted the words held and the cycles in which a lane ranked first was not
taken. The cases, the probe and the build are not kept, because the directed
test of the defect is written separately from the specification.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - 332 cases
     - release
     - release, seven slots
     - a2d5d39, 82cf08e
   * - runs stopped by the overflow assertion
     - 9
     - 0
     - none (the assertion is gone, and no lane sat out)
   * - lane runs that filled every slot
     - 39 of 1,292
     - 4 of 1,328
     - 0 of 1,328
   * - lane runs whose most was five words
     - 302
     - 303, and 136 whose most was six
     - 15
   * - longest run of cycles in which a placed lane ranked first was not taken
     - not measured
     - not measured
     - 3 (one lane run)
   * - other bench results
     - pass
     - pass
     - pass

The release's stopped runs are ``buf_rand67`` (lane 3 at 4,031 ns),
``buf_harsh2`` and seven of the 240, two of them without MAC stalls. They
print no probe figures, so the release's column counts 1,292 lane runs. None
of the four cases that follow the defect overflowed on the release (at most
five words), so the defect's own case was not reproduced here. 82cf08e,
which takes the same decisions, gave the same figures in every run. The
seven-slot column is the release with ``SLOTS`` 7 alone, which also moves
its flag to five words.

::

    [4031000] %Error: ulc_pool_lane.sv:805: Assertion failed in ulc_top_tb.dut.u_pool.g_lane[3].u_lane: pool lane word buffer overflow

A copy of the fixed RTL with three slots, ranked from two words, showed the
sit-out: in ``buf_rand67`` the lanes sat out 4, 7, 5 and 13 sections, as
many as the probe saw full buffers, and ``SECTION_DROPS`` read back the same
counts. ``LOST_PRBS`` read 43, because a leading lane that sits out its head
section claims none of its later PRBs, and the next header claim closes the
section with the PRBs claimed so far.

Synthesis and placement
-----------------------

The top was synthesized with ``make synth-ulc_top`` at four threads against
the release's lane views and placed on the release floorplan with
``make place-ulc_top``, and the pool alone was synthesized with the same
script and a constraint file holding only core_clk and its uncertainty. The
release's figures come from the main checkout's build of the release, whose
placement repair ends at +9.7 ps as in top-10f and whose routed top is
top-10g. The layouts of this record are the rows buffer-1a and buffer-1b of
``runs/runs.csv``. In a2d5d39 the pipes picked the nearly full flags by
rank, and in 82cf08e they take them by lane, with the same function. With
seven slots the pool alone takes 52,024 cells and 18,306.0 um2, with eight
54,532 cells and 18,639.0 um2 (both on a2d5d39).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release
     - a2d5d39
     - 82cf08e
   * - top, cells and registers in synthesis
     - 67,418 and 12,978
     - 68,457 and 12,978
     - 66,957 and 12,978
   * - top, cell area in synthesis
     - 51,494.9 um2
     - 51,620.9 um2
     - 51,445.9 um2
   * - top, layout estimate of core_clk in synthesis
     - met, 0 ps to spare
     - met, 5 ps to spare
     - met, 0 ps to spare
   * - pool alone, cells and area
     - 49,008 and 17,985.0 um2
     - 49,532 and 18,023.2 um2
     - 49,462 and 18,001.0 um2
   * - top placed, core_clk after placement repair
     - +9.7 ps, at ``offer_addr``
     - -5.5 ps, at ``offer_addr``
     - +23.1 ps, at a lane's ``cand``
   * - top placed, worst ``offer_addr`` end
     - +9.7 ps
     - -5.5 ps
     - +33.4 ps
   * - top placed, design area
     - 65,746 um2
     - 65,864 um2
     - 65,694 um2

The offer loop runs from a lane's offer registers through the pipes' address
compares and select to the lane's next offer. The change adds one term to the
select, in parallel with its pick of a lane, and the placed figures move by
more than that term could explain: the sit-out alone (3983091) places at
+21.3 ps. Placed slack is a weak guide to the routed result (top-10b placed
at +10.9 ps and routed at -100.8 ps), so 82cf08e was taken on through the
clock tree, global and detailed route and the top's routed ECO with
``make final-ulc_top``, whose GDS merge then stopped for want of the lane's
GDS in this build. The routed timing was read with the flow's routed report
at SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed, flow's extraction
     - release (top-10g)
     - 82cf08e (buffer-1b)
   * - core_clk setup at SS
     - +14.8 ps, at ``offer_addr``
     - +25.3 ps, at a lane's ``cand``, TNS 0
   * - core_clk hold at SS and FF
     - +29.7 and +11.6 ps
     - +26.6 and +12.2 ps
   * - overflow of the first global routes
     - 174,082 tracks
     - 147,024 tracks
   * - router violations
     - 0
     - 0

The routed repair aims 25 ps past zero, and it stopped at +25.3 ps here and
at +14.8 ps in the release. Sign-off's timing passed on this layout
(``signoff run signoff/ulc_top.toml --only slack``, 42 of 42 items), with
core_clk setup at +20.0 ps and hold at +12.0 ps, where clean sign-off 1 read
the release at +6.1 and +11.4 ps:

::

    PASS  slack        42 of 42 items passed, 390 s
    figures: period_ns=0.90422 setup_slack_ns=0.019983 hold_slack_ns=0.011983

The other sign-off checks, the flat timing, the utilization and the other
own checks were not run on this layout.

Sign-off and what was not run
-----------------------------

``signoff run signoff/ulc_top.toml --only lock,design,bench,coverage`` on
a2d5d39 and again on 82cf08e passed the design check, all 21 bench items
(the twelve runs, their clocks and reset) and coverage, whose runs include
the five directed runs, all passing, with the workload at 1,221.1 MRE/s:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - coverage
     - release (clean sign-off 1)
     - a2d5d39 and 82cf08e
   * - lines, all benches
     - 98.7%
     - 98.5%
   * - branches, all benches
     - 98.0%
     - 97.9%
   * - lines and branches, the design's own bench
     - 97.5% and 97.0%
     - 97.4% and 96.9%

With mutants added (``--only lock,design,bench,coverage,mutants``) the
draw caught 26 of 30 and 18 of 20 in control logic on both commits, as in
the release. Two control survivors are in the pool lane: ``new_keep`` stuck at 0 in the
buffer-full term of the placement-time sit-out (line 606), and
``!pos_stale`` stuck at 1 in the header prefetch (line 375). The new sit-out
of a placed lane is among the branches that no run reaches, because no bench
input fills a lane's buffer, so a mutant drawn there would survive as well.

The project's own pool scripts passed on a2d5d39, which decides as 82cf08e does: ``sim_no_slip`` (six runs,
pool at most 1,143 words), ``sim_latency`` (28 cycles at worst, mean 22.5
over 566 PRBs), ``sim_high_water`` (1,201 words with spread, 157 with
one-PRB sections) and ``sim_claim_pair`` (three claim pairs during a
reservation).

The lock check is not applicable in this checkout, which has no locked limits
beside it. The pipes' new order has had no review of its own.
