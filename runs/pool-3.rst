Pool 3: head claims after passed sections, and the threshold recovery
====================================================================

Verification of the pool with the walk and the inserts (sign-off run pool-2)
found data lost in three new ways and two old cases still open. Each is now a
directed run that fails on 4c6a124 and passes on the revised RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - failure on 4c6a124
     - cause
   * - ``lagging_at_head``
     - the eighth of eight sections goes out with lane 0 alone
     - a lagging lane whose section the leading link lost claimed it at the
       head because its time was later, and its position moved past the
       eighth section, which it still had to deliver
   * - ``lagging_walk_at_head``
     - ``SECTION_DROPS`` 0 28 4 28
     - the same through a walk that reached the head
   * - ``corrupt_frame_id``
     - five sections of eAxC 1 missing at every lane
     - one frameId corrupted from 109 to 125 became the latest claimed time,
       and the time check refused the real sections at the head
   * - ``paused_stream``
     - eight sections of eAxC 3 missing at every lane
     - a stream that paused past 128 frames came back with a time that
       counts as earlier
   * - ``leader_rx_reset``
     - ``SECTION_DROPS`` 62 at lanes 0 to 2
     - a pushed walking lane left out the compare at its position and walked
       past its own sections, and the returning lane's head claim after its
       search had outgrown its buffer closed a section with no PRB claimed
   * - ``late_lane_one_time``
     - ten sections sent twice
     - a late lane's copies with the latest claimed time were not refused

The fix (interface specification and plan, section Deskew pool): a search
that passed sections and reaches the head drops its section and waits, and
claims there with the lane's next differing descriptor; times refuse a head
claim only for a lane whose position the tail has moved (an equal time too)
or that has just entered; a search that outgrew its buffer claims nothing;
and a walking lane compares the section at its position with each new
descriptor. The first version of the wait (784a60c) failed three existing
runs, each for a case the wait must not cover. ``leader_lost_section`` has a
leading lane that lost a section and passes only the head section that the
others claimed a few cycles before, so a search that passes only the open
head section within 127 cycles of its last claim still claims. In
``leader_loss`` the leading lane's position was at an insert that had left
the insert list, so a search that passes only an insert at the head leads.
In ``lost_frames`` the compare at a pushed position read a header for every
descriptor and the walk never caught up (placed at descriptor 314 against a
bound of 207), so a pushed walking lane makes it only where the header is at
hand. With these (05653c6) all 35 earlier runs and the six new ones pass in a
verilator build of the bench. ``claimed_time_forgotten`` now clears and sets
``LANE_ENABLE`` before its repeated section, because a leading lane is no
longer refused by time.

Trial layouts
-------------

Each ran the top from synthesis to the routed ECO with the lane's views of
lane run 20.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - placed core_clk (ps)
     - routed setup SS / hold FF (ps, flow)
     - top SLVT
   * - pool-3a
     - 05653c6, 6 threads
     - +20.3
     - +17.4 / +11.7
     - not read
   * - pool-3b
     - 0b00de5
     - +37.5
     - -232.1 / +11.6
     - 22.9%
   * - slvt-1
     - 4c6a124 with the threshold recovery
     - as pool-2d
     - +39.1 / +11.9
     - 30.0% (32.2% before)
   * - pool-3c
     - 1e28f70 (05653c6's RTL), 8 threads, with the recovery
     - +20.3
     - +17.4 / +11.7
     - 28.6%

pool-3b kept the rest of the last claimed key only from claims not earlier
than the latest claimed time. The netlist changed with it, and in the new layout the
routed ECO could not recover one path from the top's copy of a lane's key to
the head checks, which had five slew buffers on its wire::

    Startpoint: top_sec_section_id[7]$_DFF_P_
    Endpoint: u_pool.check_new[2]$_DFF_P_
              989.0   data arrival time
             -137.4   slack (VIOLATED)   (ideal clocks, SS)

The change only made the repeat check compare the key that goes with the
latest time after a claim with an earlier one. It was taken back, and the
specification now defines the check as the RTL makes it. pool-3c's netlist
equals pool-3a's byte for byte, and so did its routed timing, with 8 threads
against 6.

slvt-1 tried the threshold recovery on pool-2's netlist: 2,446 SLVT cells
with 178.8 ps or more of setup slack went back to LVT, the flow's timing
reports were identical, and ``make figures`` passed with pool-2's figures.
Its take-back was seen to act on bad inputs (a hold margin of 100 ps, a slew
limit of 100 ps, a target of 0%). On pool-3c the top was already at 28.6% by
the recovery's count, so it swapped nothing.

Not run or not checked
----------------------

- The search that outgrows its buffer and then claims nothing is not in the
  reference model, which has no word buffer; ``leader_rx_reset`` leaves the
  250 ns after the reset open.
- A leading link that loses two frames in a row, and a lane that enters more
  than one section ahead, still move lagging lanes past their sections
  (interface specification, section Deskew pool). No run makes either case.
- A lane that lost sections and leads drops one more section, unless it
  passed only a recent head section or an insert.

Sign-off run pool-3
-------------------

The steps of ``make signoff`` ran one at a time on the main checkout at
1e28f70, with the specification's limits beside it. The top was built from
synthesis (layout pool-3c); the lane's views are those of lane run 20.

.. list-table::
   :header-rows: 1

   * - figure
     - pool-2
     - pool-3
   * - ``ulc_lane`` sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - ``ulc_top`` sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - core_clk setup at SS (sign-off)
     - +41.9 ps
     - +23.1 ps
   * - hold, worst mode and corner
     - +11.6 ps
     - +11.3 ps
   * - IR drop
     - 1.03%
     - 1.25%
   * - power at TT
     - 146.7 mW
     - 148.2 mW
   * - cells of its own (size check)
     - 80,016
     - 80,315
   * - coverage, lines and branches
     - 98.5%, 97.9%
     - 98.6%, 97.9%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - SLVT share of the top (own checks)
     - 32.2%
     - 28.6%

The first top sign-off of this build failed only its levels check: the
lane's sign-off was run a second time into ``build/signoff/ulc_lane`` while
the top's run started, and a run empties its folder first, so the top found
no lane verdict for the GDS. ``signoff run --only levels`` then passed, and
the whole top sign-off ran again and passed 29 checks with ``--record``. The
lane's second run passed 28 checks on the same RTL and GDS. By the twelve
design runs alone the top's coverage is 95.8% of lines and 95.2% of branches,
and its mutants 27 of 30 and 15 of 20 in control logic. The survivors are
the top's 2, 5 and 16, and 95, 108 and 109 in control logic, the same sites
as in pool-2.

``make own-checks`` on the same build ended OWN CHECKS PASS: utilization
51.8% at the top and 57.6% at the lane, SLVT 28.6% at the top, 6.9% at the
lane and 17.3% over the design, flat func setup +17.7 ps at SS, flat shift
hold +8.8 ps at FF, core_clk insertion 505.1 ps and skew 61.5 ps at SS with
the SRAM pins, latency 28 cycles, every scan chain (14 at the top with
39,857 flops), the four-state run and the six no-slip runs.

After the sign-off, the runs ``header_claim_wait_lane0`` to
``header_claim_wait_lane2`` were added for the surviving mutant 2, a lane
that takes its waiting header claim as a full pool. Each makes that lane's
header claim wait while the leading lane claims PRBs, and each fails in a
verilator build of the bench with the mutant in its own lane (lane 3's is
caught by ``header_claim_wait``). Sign-off's mutant check has not been run
with them.
