Top 10: the deskew SRAMs turned towards the band
================================================

Runs top-10a to top-10g take on the top's core_clk setup miss of top-9h
(-13.4 ps in the flow's timing, -22.4 ps in top sign-off 9h) and its SLVT
share (33.7% against 32%). The build folder was empty at the start, so
top-10a is the whole flow of e0246d0 again with eight threads. It gave the
same layout as top-9h (final -13.4 ps, TNS -75.0 ps, hold +11.1 ps, SLVT
32,355 of 96,108 cells). Runs 10b to 10e were made side by side in scratch
checkouts with four threads, and 10f is the whole top flow of main at
c920cda with eight threads, and 10g the whole top flow of 1cdcc1b, whose
scan_clk chains follow their muxes after the clock tree (see below). Slacks are the slow corner's, from the flow's
timing on the extracted layout unless a sign-off is named.

Why sign-off reads the top 9 ps worse
-------------------------------------

The sign-off's timing of top-10a (``signoff run signoff/ulc_top.toml --only
timing``) gave -22.5 ps, at ``u_pool.g_lane[1].u_lane.header_read`` to
``u_pool.g_lane[0].u_lane.offer_addr[10]``. The flow's timer read -22.5 ps as
well once it was given sign-off's SPEF file of the slow corner in place of
its own extraction, and setting the cut layers' resistances to the ones that
sign-off sets changed nothing (they were the same already). The two
extractions differ, not the constraints or the timer. Stage by stage, the
path above took 1,301.6 ps to its D pin on sign-off's parasitics against
1,290.8 ps on the flow's, about 1% spread over its 40 stages, with no single
net to blame. The routed repair therefore needs about 10 ps in hand in the
flow's timing to meet in sign-off.

Repairs on the routed database of top-10a
-----------------------------------------

Each of these started from ``5_route.odb`` of top-10a with both modes
loaded, as the ECO loads them.

.. list-table::
   :header-rows: 1

   * - step
     - setup after
     - SLVT share
   * - (top-10a as routed)
     - -13.4 ps, TNS -75.0
     - 33.7%
   * - ``repair_clock_tree`` judged by worst slack, rerouted
     - round undone (skew of core_clk 74.3 to 95.3 ps, setup -35.3 ps)
     - 33.7%
   * - three more rounds of the routed repair at a 10 ps margin, exact
       extraction
     - -15.2 ps, TNS -66.0
     - 33.7%
   * - ``repair_timing -recover_power 100``, with and without
       ``-match_cell_footprint``, then rerouted
     - -14.5 and -13.4 ps
     - 33.7% (no cell changed its threshold)
   * - SLVT cells with over 100 ps of slack in both modes back to LVT, the
       most slack first, to a 30% share (a scratch script)
     - -13.4 ps, hold +12.6 ps (+11.1 before)
     - 30.0% (3,523 cells; 11,589 had that slack)

The last step shows that the SLVT share has room: LVT and SLVT cells of the
kit have the same footprint and pins, so no wire moves. It is not in the
flow, since the layouts below need no recovery.

The deskew SRAMs flipped
------------------------

In top-9h the pool lanes' offer registers stood at the die's north edge,
because they drive the address pins of the pipes' SRAMs, and these pins
are the top 6 um of each SRAM's pin edge. Their compare logic is in the
band, 90 um further south. Runs top-9j and top-9k had flipped all 16 SRAMs
top to bottom; 9k timed well placed (+10.9 ps) but ended routed at
-88.8 ps. Here only the four deskew pairs are flipped, and the trackers'
estimate SRAMs stay as they were.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - routed, before the ECO
     - final (flow)
   * - top-10a
     - top-9h again (e0246d0)
     - -41.6 ps
     - -36.6 ps
     - -13.4 ps, TNS -75.0
   * - top-10b
     - all 16 SRAMs flipped and 0.024 um higher (top-9k again)
     - +10.9 ps
     - -100.8 ps, TNS -7,571
     - -88.8 ps, TNS -3,024.6
   * - top-10c
     - the four deskew pairs flipped and 0.024 um higher
     - +9.7 ps
     - -5.1 ps, TNS -12.0
     - +5.8 ps, hold +11.7 ps
   * - top-10d
     - 10c, the routed repair at a 15 ps margin
     - (10c)
     - (10c)
     - +15.1 ps
   * - top-10e
     - 10c, the routed repair at a 25 ps margin in up to six rounds
     - (10c)
     - (10c)
     - +26.2 ps, hold +11.4 ps
   * - top-10f
     - main at c920cda (10e's settings), eight threads
     - +9.7 ps
     - -5.1 ps
     - +26.2 ps, TNS 0, hold +11.4 ps

The global-route overflow stayed where it was (4,207 tracks over the
adjusted capacity in 10c against 6,137 in 10a, every edge with free tracks).
In 10f the 48 ``offer_addr`` registers stand between y = 105.8 and 127.4 um
(median 117.7), in the band; the worst paths of top-9h had them at y = 220
and 228 um. The
worst path now runs from a pipe's ``h1_addr`` register 21.5 um from its
capture register, 460 um of wire, with the capture clock 33.0 ps early;
the next ends are spread over the pool's lanes, tail and SRAM address pins
at +26.8 to +27.9 ps. The SLVT share fell to 25.3% of 95,956 cells without
a recovery step, since the repairs had far less to mend.

Sign-off's timing of 10c alone (``--only timing``, 44 minutes with four
cores) read -2.3 ps at one end, ``u_pool.g_pipe[0].u_pipe.h1_addr[2]`` to
``u_pool.g_lane[3].u_lane.offer_addr[11]``, 8.1 ps under the flow's +5.8 ps,
which is why the routed repair now aims 25 ps past zero
(``tools/routed_repair.tcl``).

The floorplan check took SRAM pairs only as MY and R0. It now takes a
facing pair either way up (MY and R0, or R180 and MX), and it failed on a
copy of 10c's placed DEF with one flipped SRAM turned back to N:

.. code-block:: text

   FAIL  SRAMs: 16 in pairs {u_pool.g_pipe\[0\].g_bank\[0\].u_sram.u_ram R180 and
         u_pool.g_pipe\[0\].g_bank\[1\].u_sram.u_ram R0, channel 9.42 um}
   FLOORPLAN FAIL (1)

On 10c and on top-10a's placement it passes (``FLOORPLAN PASS``).

make signoff on a clean clone of c920cda
----------------------------------------

``make signoff`` on a clean clone of c920cda, with its build folder empty,
rebuilt both levels (the lane as lane run 19, the top as top-10f) and ran
both sign-offs in 61 minutes with all 15 cores:

.. code-block:: text

   SIGNOFF PASS ulc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ulc_top:slack:setup/func/SS: remove the row
   FAIL  record       20 of 21 items passed
         fail setup_slack_ns: 0.016503, recorded as -0.022424 (within 0.0181)
   SIGNOFF FAIL ulc_top (not signed off): 27 passed; failed: slack, record

The top's core_clk setup met at SS (+16.5 ps, hold +11.3 ps), DRC, LVS,
IR drop, the clock and constraint audits and the mutants passed on the
flipped SRAMs. The two failures are the pending row of the old miss and the
recorded setup figure of top sign-off 9h. The make stopped there, so the
own checks did not run in this clone (``lock`` is not applicable in a clone
without the specification's copy beside it).

The flat shift timing of 10f
----------------------------

``make figures`` on 10f met everything but one item:

.. code-block:: text

   FAIL hold/shift/fast/scan_clk -5.2 ps at u_lane2/u_ring_node.stat_ring[136]$_SDFFE_PP0P_/D

The path runs inside lane 2 from ``stat_hold`` on the lane's core_clk pin to
``stat_ring`` on its ring_clk pin. In shift mode both pins take scan_clk
through their clock muxes' scan legs, and the legs are matched on the mean
of SS and FF (``flow/ulc_top/shift_legs.tcl``). At FF the ring_clk pin of
lane 2 came 24 ps after its core_clk pin (late arrivals, 449.1 against
424.8 ps), while at SS it came 23 ps before it. The ring leg scaled with
the corner far less than the others because of one wire: the placement
hook spreads each mux's chain of scan_clk stages along its route to where
global placement put the mux, and the clock tree builder then moved the
ring mux's AO22 to its tree's root, so the chain's last stage drove 79 ps
of wire at FF with a 235 ps slew. The core mux's leg needed ten delay
buffers to match it.

The clock tree hook now spreads each chain again along the route to its
mux's new place (``flow/ulc_top/post_cts.tcl``), reaching a mux that stands
in a channel between lanes through the rows above the lane row. In top-10g
the legs matched with one buffer on the core mux (ten in 10f) and 10 to 12
on the rx muxes (18 to 21):

.. list-table::
   :header-rows: 1

   * - run
     - routed, before the ECO
     - final (flow)
     - flat shift hold, FF
     - flat func setup, SS
     - SLVT, top
   * - top-10f
     - -5.1 ps
     - +26.2 ps
     - -5.2 ps
     - +26.6 ps
     - 25.3%
   * - top-10g
     - -34.4 ps, TNS -658.1
     - +14.8 ps, hold +11.6 ps
     - +8.2 ps
     - +14.8 ps
     - 22.4%

The moved chains changed the draw of the later stages, and 10g ended 11 ps
below 10f in the flow's timing, with the worst end again at a pool lane
offer register (``u_pool.g_lane[3].u_lane.offer_addr[11]``). Every other
figure of ``make figures`` passed on 10g: core_clk insertion 460.0 ps and
skew 43.9 ps over both levels and the SRAM pins at SS, the pointer buses
282.3 ps at most with 104.3 ps of spread, and flat shift hold +24.9, +15.3
and +8.2 ps at SS, TT and FF.

Sign-off's timing of 10g (``signoff run signoff/ulc_top.toml --record
--only parasitics,slack``, 5 minutes) passed all 42 slack items, setup
+6.1 ps and hold +11.4 ps, 8.7 ps under the flow's setup figure, and wrote
these figures to ``runs/signoff.csv`` in place of top sign-off 9h's. The
three pending rows (the top's setup, flat func timing and the SLVT share)
are removed, since nothing is left under them.

Clean sign-off 1
----------------

``make signoff`` on a clean clone of b2f708f, with its build folder empty
and all 15 cores, rebuilt the lane (as lane run 19) and the top (as
top-10g), ran sign-off at both levels and then ``make own-checks``:

.. code-block:: text

   SIGNOFF PASS ulc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ulc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   OWN CHECKS PASS

``lock`` is not applicable in a clone without the specification's copy
beside it; the release runs below compare it. The top's figures: setup
+6.1 ps at SS (+181.4 ps at TT, +224.3 ps at FF), hold +11.4 ps, IR drop
1.18%, 146.7 mW at TT on the workload, DRC 0 on 258 rules, LVS, routing
and gate-level runs pass, coverage 98.7% lines and 98.0% branches, mutants
26 of 30 and 18 of 20, 67,009 cells of its own in a die of 97,120 um2, and
every recorded figure within 2% of ``runs/signoff.csv``. The lane's figures
are those of lane sign-off 19 (setup +32.8 ps, hold +8.8 ps, IR 0.24%).

Release runs
------------

On the main checkout at b2f708f, whose build holds the same layouts (the
top's final DEF and netlist are byte-identical to the clean clone's), with
the specification's limits beside it:

.. code-block:: text

   signoff run signoff/ulc_lane.toml --release -j 6     (lane release run 2, 12 minutes)
   SIGNOFF PASS ulc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ulc_top.toml --release -j 8      (top release run 1, 45 minutes)
   SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the lock and the record (21 figures each within 2% of
``runs/signoff.csv``), and at the top mutants bind by the design's own
bench alone (26 of 30, at the bar). Their figures equal those of clean
sign-off 1, so the README's table needed no change. b2f708f is release 1.0.

Clock nets across the routed ECO
--------------------------------

The routed repair runs without ``-all_gains``, which would move the clocks
of late registers. To see whether it touched the clock trees in any other
way, every net of the build of b2f708f that drives a clock pin or is marked
as a clock net was listed with its driver and its loads, from
``5_3_fillcell.odb`` (before the ECO) and ``5_route.odb`` (after it), in
the router's own database reader. Leaving out the cells' masters, each of
the 788 nets before the ECO is there after it with the same driver and
loads. The ECO resized registers on 20 leaf nets, and one more net is
marked as a clock net after it: ``scan_clk_7_20093``, between two buffers
of a scan_clk leg, whose driver and load did not change. No
clock buffer was added, removed or moved to another net.
