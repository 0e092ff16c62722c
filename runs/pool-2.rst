Pool 2: the walk and the inserts
================================

The pool gained a walk, by which a lane whose four compares fail goes on
towards the head until its newest descriptor matches, and inserts, by which a
lagging lane claims at the head a section that a later section of its eAxC
shows to be missing from the pool (plan, section Deskew pool: walk and
inserts). Each trial below ran synthesis and placement of the whole top with
eight threads, and the last one ran on to the routed ECO.

What the trials changed
-----------------------

pool-2a placed the first insert RTL (040c383) on the 427.68 by 232.74 um die
and missed core_clk by 331 ps. The lane decided between join, insert and walk
in the cycle of its fourth compare, so the time compare of the key just read
sat between the candidate's compare and the candidate's own load::

    Startpoint: u_pool.head_hdr[5]$_DFFE_PP_
    Endpoint: u_pool.g_lane[3].u_lane.cand[10]$_DFFE_PP_
            -331.32   slack (VIOLATED)

pool-2b decides a cycle later, from registers (ac6c7a2). The path moved to
the evidence register, because synthesis selected the compared key first and
then subtracted the times, behind the candidate's source select with its
fanout of about 250 ps::

    Startpoint: u_pool.g_lane[1].u_lane.cand[0]$_DFFE_PP_
    Endpoint: u_pool.g_lane[1].u_lane.evidence$_DFFE_PP_
            -102.48   slack (VIOLATED)

The lane now registers the selected key's time and eAxC after each compare
and compares times a cycle later (f3a064b). pool-2c placed at +12.3 ps, but
the top's placed cells came to 53.9% of the die outside the lanes, over the
52% target within 1 point. pool-2d grows the die to 434.16 by 234.9 um with a
36.72 um band, the same steps as fix-1c, and places at 51.7%. It met core_clk
in the flow's routed timing with +39.1 ps at SS and hold with +11.9 ps at FF,
and the router left no violation.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - die (um)
     - placed core_clk (ps)
     - routed setup SS / hold FF (ps, flow)
     - utilization
   * - pool-2a
     - 040c383
     - 427.68 x 232.74
     - -331.3
     - not run (stopped)
     - not read
   * - pool-2b
     - ac6c7a2
     - 427.68 x 232.74
     - -102.5
     - not run
     - not read
   * - pool-2c
     - 76c3f80
     - 427.68 x 232.74
     - +12.3
     - not run
     - 53.9%
   * - pool-2d
     - f5d823a
     - 434.16 x 234.9
     - -2.9
     - +39.1 / +11.9
     - 51.7%

Function
--------

The directed runs were written from the rules by a second author, with the
model, and found four faults in the RTL before the layout: a walk restarted
at the tail each time the tail moved the lane's position (``lost_frames``),
inserts refused by a latest time sent that counted a section as sent when its
header started, entries freed as soon as the tail began to send the inserting
lane's section, and a join taken from the previous key's insert compare in
the first cycle of a search (``leader_loss``). A fifth, a walking lane whose
position the tail had moved comparing each new descriptor there at the cost
of a header read, put ``lost_frames`` back at descriptor 314 against a bound
of 207 (be60e4a). Sign-off's mutant check then left two survivors in the new
logic, a lane 0 that never inserts (105) and a ``deciding`` flag inverted
during lane 0's search (93). ``insert_after_other``, in which lane 0 alone
delivers two sections and must insert them after its second compare, catches
both. ``late_lane_same_time`` checks that a lane whose position the tail has
moved does not insert a section that has the latest time sent in full, but
only for a lag of 160 to 190 link words.

Sign-off run pool-2
-------------------

The steps of ``make signoff`` ran one at a time on the main checkout at
50a1d3a, with the specification's limits beside it. The top was built again
from synthesis, and its routed DEF equalled pool-2d's byte for byte. The
lane's views are those of lane run 20.

.. list-table::
   :header-rows: 1

   * - figure
     - fix-1
     - pool-2
   * - ``ulc_top`` sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - core_clk setup at SS (sign-off)
     - +7.1 ps
     - +41.9 ps
   * - hold, worst mode and corner
     - +11.6 ps
     - +11.6 ps
   * - IR drop
     - 1.30%
     - 1.03%
   * - power at TT
     - 145.4 mW
     - 146.7 mW
   * - cells of its own (size check)
     - 75,869
     - 80,016
   * - coverage, lines and branches
     - 98.6%, 98.1%
     - 98.5%, 97.9%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - die
     - 99,538 um2
     - 101,984 um2

The lane's sign-off passed 28 checks with the figures of fix-1, its record
check included. The top's figures were written to ``runs/signoff.csv`` with
``--record``. By the twelve design runs alone the top's coverage is 95.9% of
lines and 95.1% of branches and its mutants 27 of 30 and 15 of 20 in control
logic, because the walk and the inserts are reached mainly by the directed
runs. The directed runs ``lost_frame``, ``lost_frames``, ``loss``,
``leader_loss``, ``insert_after_other`` and ``late_lane_same_time`` fail on
release 1.0 (b2f708f) in a verilator build of the bench, and all but the last
fail on 56379b0.

Buffer and walk bounds
----------------------

A bounded model check (sby with yices, from a scratch folder, not in the
repository) of four unmodified copies of ``ulc_pool_pipe`` with four lanes
modelled cycle for cycle from the lane's count and offer registers found a
lost word with six slots 11 cycles from idle with a 16-beat burst and 14
cycles without one, and the same with seven and eight slots and three other
rank orders. For the walk it found header reads up to 17 cycles apart with
one lane walking. Ten and twelve slots with 4-beat bursts, eight and ten with
no burst, and single-walker intervals of 12 and 13 cycles stopped undecided
when the time given ran out, so they are not results.

Not run or not checked
----------------------

- Two lanes walking at once, a fifth insert in the pool, and a corrupted key
  that meets the insert's conditions.
- The Murphi models were not extended to the walk and the inserts.

Own checks
----------

``make own-checks`` on the same build ended OWN CHECKS FAIL, on one
figure: the top's SLVT share is 32.2% of its own cells (36,102 of 112,188),
over the 32% that the check applies to each level. The lane is at 6.9% and
the whole design at 18.9%. fix-1e's top was at 24.7%. Every other check
passed: utilization 51.7% at the top and 57.6% at the lane, flat func setup
+22.5 ps at SS, flat shift hold +8.8 ps at FF, core_clk insertion 455.9 ps
and skew 47.5 ps with the SRAM pins, latency 28 cycles, every scan chain
(14 at the top with 39,837 flops), the four-state run and the six no-slip
runs. No threshold recovery was run on this layout.
