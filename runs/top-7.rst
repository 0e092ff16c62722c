Top 7: partition budgets, the 52% outline and the header-claim fix
===================================================================

Runs top-7a to top-7g close the two flat timing misses of top-6l, move the
top to the outline of the 52% target and take in the pool's header-claim
fix. Each run is the whole top flow, 8 threads, 4 to 11 minutes (longer
when a sign-off run shared the machine). Lane runs 7 to 11 are the lane's
flow and sign-off on the constraints below. Slacks are the slow corner's.
"Flow" figures come from the flow's own timing of the extracted layout,
"flat" figures from the project's flat timing of both routed levels
(``scripts/figures/flat_timing.tcl``).

scan_en split
-------------

In top-6l scan_en took 733 ps from the top's port to a lane 3 scan enable,
against the 700 ps bound:

.. code-block:: text

   scan_en_west3_58/Y (BUFx12f_ASAP7_75t_L)          276.0
   u_lane3_scan_en_54/Y (BUFx4f_ASAP7_75t_L)         302.3
   u_lane3/rebuffer1021/Y (INVx2_ASAP7_75t_R)        673.4
   u_lane3/u_noise_meter.g_delay[5].stage_sample[47]/SE   675.5   slack -33.3

The lane's constraints gave scan_en the whole 700 ps from its own pin, so
the lane's repair left a tree of 373 ps with 87 ps slews. The lane now keeps
380 ps from its pin, setup included, and the top keeps the rest. Lane run 7
built a tree of 270 ps (slack +55.8 ps against 380), and flat timing of
top-7a met func at every corner (worst scan enable +80.9 ps).

The top's share cannot be stated on the lane pin itself. With the lane's
timing view in place, a ``set_max_delay -to u_lane3/scan_en`` counts the
view's setup arc of 314 ps against it, because that arc is measured from the
lane's clock pin. The top keeps the 700 ps bound through the views, and flat
timing checks the sum.

Shift mode
----------

In top-6l each lane's rx_clk pin saw scan_clk about 260 ps before its
core_clk pin, and the lane's shift constraints take the three pins as one
clock, so flat timing failed hold at 24 write-pointer synchronizer D pins by
up to 205.5 ps.

The scan leg of every early clock mux now gets a chain of BUFx2 ahead of its
scan input (``flow/ulc_top/shift_legs.tcl``), until each lane's three clock
pins see scan_clk together on the mean of SS and FF. In top-7a and top-7b the
legs were matched at the tree on the placement estimate. That estimate put
the core_clk mux 130 ps later than the routed layout did (529.7 against
400.3 ps), so the rx_clk pins ended up about 200 ps late and flat shift
timing failed the other way (-112.7 ps at a lane enable synchronizer,
removal -95.7 ps). From top-7c on the legs are matched in the routed ECO on
the extracted wires: 12 to 15 buffers a rx_clk leg, one or four on the core
and ring legs.

A chain of buffers scales with the corner more than the trees with their
wires do, so the pins stayed up to 36 ps apart at SS (rx late) and 33 ps at
FF (rx early), and flat timing missed by about that much in both
directions. The lane's hold repair in shift mode now reads that spread as a
source latency of the rx_clk and ring_clk pins (``flow/ulc_lane/shift_skew.sdc``).
Written into the lane's own shift constraints it failed sign-off's sdc
check (lane run 8: "set a source latency on the clock, not on a pin or
port"), so it is read by the flow only, and the committed constraints keep
one clock on the three pins. At 40 ps (lane run 9, top-7e) flat timing still
missed 5.5 ps at FF; at 55 ps (lane run 10, top-7f) it met.

.. list-table::
   :header-rows: 1

   * - run
     - lane
     - legs
     - flat shift hold SS / TT / FF
     - flat removal
   * - top-6l
     - lane 6
     - none
     - -205.5 ps at SS
     - -4.1 ps
   * - top-7a
     - lane 7
     - at the tree, estimate
     - -112.7 / -65.7 / -43.4 ps
     - not read
   * - top-7c
     - lane 7
     - routed ECO
     - -36.4 ps (SS) / -33.2 ps (FF)
     - -31.9 ps (SS)
   * - top-7e
     - lane 9, 40 ps
     - routed ECO
     - +8.8 ps (SS) / -5.5 ps (FF)
     - met
   * - top-7f
     - lane 10, 55 ps
     - routed ECO
     - +25.0 / +15.3 / +3.4 ps
     - met

The 55 ps cost the lane 1,217 more hold buffers (5,187 against 3,970 in lane
run 7); they are added after placement, so the placed utilization stays
57.8%.

Outline
-------

The 421.2 by 230.58 um die of top-6f (band 32.4 um) missed core_clk by
30.2 ps routed. With the placement setup repair, the routed ECO and the SRAM
clock leaves that came after it, the same die met in top-7a (flow +32.7 ps)
and every later run, at 51.4% to 51.9% of the die outside the lanes. The
top's die is now 97,120 um2, under the goal of 97,200 um2.

The M7 straps moved 0.016 um east (``-offset 0.184``). At 0.168 um each VSS
strap came 0.016 um into the spacing of one kept route-over track, which the
hand-off LEF check found on 150 of 2,252 kept tracks of top-6l.

Header-claim fix
----------------

The directed run ``header_claim`` failed on the frozen pool: a lane that sat
out the open head section claimed the next header while the leading lane
still delivered that section, which closed it with 31 of 48 PRBs claimed and
sent 17 as zeros. A header claim that meets such a section now reserves the
rest of it. Its first version also let the pipes take header reads ahead of
header writes (top-7g), which reading the RTL showed can return a header
before its PRB count is rewritten, so the pipes kept their committed order.
Two variants of the case (``header_claim_gap``, ``header_claim_wait``) then
failed with 24 errors each: the lane that sat out the section was left
inside its data words and dropped the next seven sections. A lane now stands
after a section it sat out, following the head until that section closes or
is reserved, and all directed runs pass.

Top-7i was the first layout of that RTL, and its sign-off run failed every
gate-level run (for example 39 errors in ``fields`` from the first frame).
Synthesis had warned that ``header_addr`` was read in the lane instances'
port list ahead of its declaration, so each generate scope got an undriven
net of its own, while the simulator took the module's. The declarations now
come first. Top-7j met gate level, but its ring_clk mux select inverter
stood 160 um from its AO22 next to the scan_mode port:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_ring_clock_mux.u_select/A2 0.4558 ns (at most 0.32)

Each select inverter is now placed beside its AO22 after global placement
(top-7k). That run missed core_clk by 7.7 ps in the flow's timing, on a
pool lane offer that crosses from lane 1's front end to lane 3's:

.. code-block:: text

   Startpoint: u_pool.g_lane[1].u_lane.offer_to[0]$_DFF_P_
   Endpoint: u_pool.g_lane[3].u_lane.offer_addr[9]$_DFFE_PP_
             -7.71   slack (VIOLATED)

Top-7j had met the same paths by 5.5 ps, so the margin of the repairs was
too small for the noise between runs. The top's setup repair now keeps
20 ps in hand (5 before) and its routed ECO 25 ps (15 before), and top-7l
met with +13.2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed utilization
     - core_clk (flow)
     - hold (flow)
   * - top-7a
     - die 421.2 x 230.58, band 32.4, lane 7
     - 51.4%
     - +32.7 ps
     - +12.4 ps (FF)
   * - top-7c
     - legs in the routed ECO
     - not read
     - +49.1 ps
     - +28.0 ps (SS)
   * - top-7e
     - lane 9 (40 ps skew)
     - 51.9%
     - +16.6 ps
     - +28.7 ps (SS)
   * - top-7f
     - lane 10 (55 ps), M7 straps moved
     - not read
     - +20.6 ps
     - +27.3 ps (SS)
   * - top-7i
     - header-claim fix, undriven net
     - not read
     - +16.6 ps
     - +12.5 ps (FF)
   * - top-7j
     - declarations first
     - not read
     - +5.5 ps
     - +12.6 ps (FF)
   * - top-7k
     - select inverters beside their muxes
     - not read
     - -7.7 ps
     - +29.0 ps (SS)
   * - top-7l
     - repair margins 20 and 25 ps
     - 52.5%
     - +13.2 ps
     - +27.2 ps (SS)

Flat timing of top-7l
---------------------

Flat timing of both routed levels missed twice on top-7l. In func mode the
raw ``ring_rst_n`` reached lane 3's ring reset synchronizer in 799 ps
against its 700 ps bound (recovery -67.0 ps at SS): 279 ps across the top
and 520 ps inside the lane, where the lane's shift-mode hold repair against
the top's pin skew had added seven hold buffers after the seven its own
constraints asked for. In shift mode a status register of lane 0's ring
node (``stat_ring[30]``, fed from core_clk) missed hold by 17.7 ps at FF,
so there the ring_clk pin saw scan_clk more than 55 ps after the core_clk
pin (SS +25.0 ps and TT +10.0 ps at the same pin). The routed ECO had given
the ring leg one buffer for a gap of 0.7 ps, which left it 18.6 ps late on
the mean of SS and FF. Top-7f, on the frozen
pool, had met at every corner.

Lane run 15 split the raw resets' bound as for scan_en, 380 ps in the lane.
The lane's hold repair could then no longer meet shift-mode removal, and the
lane's sign-off failed it by 78.8 ps at its rx reset core synchronizer, and
found the ``rx_rst_n`` port without its buffer. The split was taken back,
and both flat misses stand in ``signoff/pending``. They need the lane's
shift removal and its raw reset recovery budgeted together, and a leg
that takes a buffer only where it brings the pins nearer.

Sign-off of top-7l
------------------

Top sign-off 7l (``signoff run signoff/ulc_top.toml --record``, tree of
e0c14a1, 43 minutes) passed, after a first run of the same layout stopped in
its DRC check on a full disk:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS ulc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures: setup +15.3 ps at SS (TT +189.9, FF +235.3), hold +11.7 ps at
FF in both modes, IR drop 1.13% (7.9 mV), workload power 146.5 mW, coverage
98.7% of lines and 98.0% of branches, mutants 26 of 30 and 18 of 20, 67,261
cells of the top's own, die 97,120 um2. The lane's sign-off on the same tree
(lane sign-off 14) passed with setup +33.4 ps and hold +8.8 ps. ``make
own-checks`` on top-7l passed every script but the flat timing figures above.
