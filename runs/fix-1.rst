Fix 1: the top after the pool and parser mends
==============================================

Verification of release 1.0 found five defects in the deskew pool and the
lane's parser: a section sent twice by a lane later than ``AGE_LIMIT``, a
pool lane's word buffer that overflowed in legal traffic, a header cache
entry that outlived its section across a wrap of the ring pointer, lanes
locked out by the look-ahead rules after a section lost on the leading link
or after entering ahead of the others, and a skipped section cut short that
held the elastic buffer's reader. Each mend has a directed run that fails on
the release (tests/cases/README.rst). This record covers the layouts of the
mended RTL. The lane was laid out once with the parser mend and met at once;
the top took four trial layouts, each from synthesis through the routed
ECO with eight threads.

What the layouts changed
------------------------

fix-1a put each lane's head-claim checks behind the ``key_next``
multiplexer that also feeds the lanes' pairwise key compares. At placement
that path missed by 49.5 ps, and ``key_pair`` slowed to -47.3 ps::

    Startpoint: top_sec_section_id[13]$_DFF_P_
    Endpoint: u_pool.head_refused[1]$_DFF_P_
     134.52  343.27 ^ _096613_/Y (AO32x1_ASAP7_75t_R)
             -49.48   slack (VIOLATED)

The checks now run twice, from the lane's input registers for a new
descriptor and from the lane's key for a held one, each into its own
register (5a17dd6; the commit calls this layout int-1). fix-1a also kept one
latest claimed time for the whole pool, which refused three legal sections
of the ``fields`` run: a message of eAxC 0 with symInc carries symbol 7
before the symbol-6 messages of eAxCs 5, 7 and 1. The time is now kept per
eAxC, with the last claimed key of each eAxC (5eb212f, 474027f).

fix-1b, with both changes, met core_clk on the release die (+10.8 ps in the
flow's timing), but the top's placed cells and SRAMs came to 54.1% of the die
outside the lanes, over the 52% target within 1 point. fix-1c grew the die
to 427.68 by 232.74 um with a 34.56 um band (plan, section Top outline) and
placed at 52.3%. Sign-off's timing of fix-1c passed setup and hold but failed
its electrical check on one net at SS::

    remap35802/B1    0.320000    0.328536   -0.008536 (VIOLATED)

The net ``_018586_`` has six loads behind an OA22x2. fix-1d adds a slew and
load repair on the extracted wires to the routed ECO, ahead of its setup
repair (501b45c), which resized 24 cells and added 21 buffers. Sign-off then
found five other pins over, up to 4.8 ps, on nets that the routed repair had
built after that step. The flow's extraction reads their slews 3 to 7% faster
than sign-off's (302.9 against 324.9 ps on ``remap25082/B1``). fix-1e repeats
the slew and load repair after the routed repair (72f39c9), which resized 8
cells, added 5 buffers and routed 14 nets again. fix-1e is the ECO step alone
rerun on fix-1d's routed database, and the sign-off build of this commit
makes it again from synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - die
     - placed core_clk
     - routed core_clk, flow
     - hold, flow (FF)
     - top utilization
   * - fix-1a
     - 6adce19 merged with 5df39b5
     - 421.2 x 230.58 um
     - -49.5 ps
     - -22.8 ps, 6 ends
     - +11.6 ps
     - not read
   * - fix-1b
     - 20f1d3e
     - 421.2 x 230.58 um
     - -7.9 ps
     - +10.8 ps
     - +10.5 ps
     - 54.1%
   * - fix-1c
     - 82cdf43
     - 427.68 x 232.74 um
     - -23.5 ps
     - +8.2 ps
     - +10.7 ps
     - 52.3%
   * - fix-1d
     - 501b45c
     - 427.68 x 232.74 um
     - -23.5 ps
     - +5.2 ps
     - +11.8 ps
     - 52.3%
   * - fix-1e
     - 72f39c9
     - 427.68 x 232.74 um
     - -23.5 ps
     - +5.1 ps
     - +11.8 ps
     - 52.3%

Every layout routed with no router violation. Sign-off's own timing
(``signoff run --only parasitics,slack,electrical``):

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS
     - hold, worst corner
     - electrical
   * - fix-1c
     - +8.8 ps
     - +10.5 ps
     - 6 pins over the slew limit at SS
   * - fix-1d
     - +7.1 ps
     - +11.6 ps
     - 5 pins over the slew limit at SS
   * - fix-1e
     - +7.1 ps
     - +11.6 ps
     - pass

The other checks of fix-1c that sign-off makes without the function, drc,
lvs, power and IR checks (size, rtl, structure, crossings, placement, macros,
grid, routing, corners, equiv) passed. The function checks with mutants, on
the same RTL, passed with coverage of 98.6% of lines and 98.1% of branches
and mutants caught 27 of 30 and 18 of 20 in control logic. The synthesized top grew from 67,418 cells (51,494.9 um2) in the
release to 76,619 cells (52,327.4 um2), most of it the head-claim checks,
which compare each lane's key twice with the four keys sent and with its
eAxC's latest claimed time and key.

Not checked here
----------------

The placed slack of these layouts moves by 15 to 40 ps with small netlist
changes, so the placed figures judge little. fix-1a's utilization was not
read before its build was overwritten.

Sign-off run fix-1
------------------

On the main checkout at c75f5cb, with the specification's limits beside it,
the steps of ``make signoff`` ran one at a time: the lane's flow and views
(lane run 20), the lane's sign-off while the top was built from synthesis,
the top's sign-off, then ``make own-checks``. The top's build came out byte
for byte as fix-1e (its final DEF compared equal). The lane's first sign-off
failed only its record check, on power (7.491 against 7.720 mW recorded for
release 1.0) and excepted endpoints (17,502 against 17,497), so the lane's
and the top's sign-off ran with ``--record``:

.. code-block:: text

   signoff run signoff/ulc_lane.toml --record
   SIGNOFF PASS ulc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/ulc_top.toml --record
   SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (clean sign-off 1)
     - fix-1
   * - top setup / hold
     - +6.1 / +11.4 ps
     - +7.1 / +11.6 ps
   * - lane setup / hold
     - +32.8 / +8.8 ps
     - +27.5 / +9.6 ps
   * - top cells of its own (size check)
     - 67,009
     - 75,869
   * - top die
     - 97,120 um2
     - 99,538 um2
   * - top IR drop
     - 1.18%
     - 1.30%
   * - power at TT, top / lane
     - 146.7 / 7.7 mW
     - 145.4 / 7.5 mW
   * - coverage at the top, lines / branches
     - 98.7 / 98.0%
     - 98.6 / 98.1%
   * - mutants at the top / lane
     - 26 and 18 / 28 and 16
     - 27 and 18 / 27 and 16

``make own-checks`` then passed on the same build (``OWN CHECKS PASS``): top
utilization 52.3% and lane 57.6%, flat core_clk setup +5.4 ps at SS and flat
shift hold +8.8 ps at FF, core_clk insertion 454.5 ps and skew 38.8 ps with
the SRAM pins, SLVT 24.7% at the top, combine latency 28 cycles, and every
scan chain, four-state, claim-pair and no-slip run with its self test.

The lane's mutants lost one catch: survivor 23 is the unpacker's
first-section flag at a frame end. The runs were not made with
``--release``.
