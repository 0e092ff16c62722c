Walk 1: trial layouts of the deskew pool's catch-up walk
========================================================

Design review row S3 asks for a pool in which a lane that lost a frame (46
one-PRB sections in the ``loss`` run) adds again within a stated number of
sections while traffic goes on. This record covers the RTL versions of a
catch-up walk that were written for it, their bench results, and trial
layouts of the whole top for three of them. None of them is in the
release. The last (a9be3cc) was merged with the reference model and
testbench that follow it and signed off as top-11a (below), but a directed
run written afterwards found it adding part of a section, so it was taken
off main again. The RTL stays on the branches ``walk-rtl`` and
``walk-lean``, the RTL with its model and bench on ``walk-int``, and the
merge that top-11a was built from on ``walk-top11a``. The rules they follow
are those of the plan (section "Deskew pool, next revision"), without the
inserts of row S2, and the interface specification gives them as built.

Versions
--------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - commit
     - what it adds
     - bench
   * - f324d1f
     - The walk. After a look-ahead miss the lane reads the ring's headers
       towards the head and compares each with its newest descriptor. A new
       descriptor is compared only with the section at the position.
     - ``loss``: lane 2 adds again from the 27th section after its lost
       frame, but lane 3 is shut out for 7,521 cycles after a corrupted frame
       of three sections, which the release handles. Every other run as in
       the release.
   * - 33bd5f9
     - Header reads go first in each pipe (row P5, 920958b). The lane's
       header cache grows from two to five entries and keeps the four keys
       from the position while the lane walks, so a new descriptor is
       compared with all four. A walk that reaches the head waits there.
     - All 21 runs pass against the revised model (walk-tb 925b7c5), lines
       97.3% and branches 96.6%. Lane 2 back from the 26th section, lane 3
       back at its fourth descriptor.
   * - 8226c1c
     - 33bd5f9 with the walk's next header asked for from registers.
     - As 33bd5f9, lane 2 back from the 36th section.
   * - bb91bc8
     - f324d1f with the pipe order of 920958b, the registered walk read and
       the wait at the head, and in place of the larger cache three slots of
       header address and 16-bit key signature for the sections after the
       position. A signature hit is checked against the full key.
     - ``loss`` and ``catch_up_pair`` pass against the revised model (lanes
       back from sections 37, 44 and 45). Every other run as in the release.
   * - a9be3cc
     - bb91bc8 with the pipes' read hold taken from registers: each lane
       compares its next read address with the pending header writes a
       cycle early, so no address compare sits in a pipe's select.
     - As bb91bc8 (the design's runs, the extra benches and the own
       scripts). A new assertion checks that the registered hold equals the
       compare it replaces.

The worst read interval of a walk is 9 cycles for one walking lane with
header reads first (10 with the registered read) and 12 with the release's
order, in which header writes and flushes go first. At 12.4 cycles a
section only the first gives a bound (122 sections, or 192 with the
registered read).

Size
----

Synthesis at the slow corner, 904.224 ps. The pool alone uses the same script
with a clock-only constraint file, which is not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - pool cells
     - pool area um2
     - top cells
     - top area um2
   * - release (c32a963)
     - 49,008
     - 17,985.0
     - 67,418
     - 51,494.9
   * - f324d1f
     - 51,653
     - 18,250.8
     - 70,133
     - 51,798.3
   * - 33bd5f9
     - 62,920
     - 19,661.7
     - 82,873
     - 53,371.6
   * - 8226c1c
     - 59,449
     - 19,323.2
     - 78,551
     - 52,893.1
   * - bb91bc8
     - 54,447
     - 18,665.6
     - 73,284
     - 52,212.9
   * - a9be3cc
     - 54,632
     - 18,693.3
     - 72,454
     - 52,172.9

Trial layouts
-------------

Each trial is the whole top flow of main at c32a963 with the RTL of the
commit, on the release floorplan or on one 10.8 um wider (432 by 230.58 um,
99,611 um2), in a scratch checkout with eight threads. Slacks are core_clk
setup at the slow corner in the flow's timing, and insertion is core_clk's
latest arrival at a top register at SS from the flow's final report (for
top-10g from the build of b2f708f).

.. list-table::
   :header-rows: 1

   * - figure
     - top-10g (release)
     - walk-1a: 33bd5f9
     - walk-1b: bb91bc8
     - walk-1c: bb91bc8, wider die
     - walk-1d: a9be3cc
     - walk-1e: a9be3cc, wider die
   * - utilization outside the lanes
     - 52.4%
     - 55.8%
     - 53.7%
     - 51.9%
     - 53.5%
     - 51.4%
   * - placed, after the placement repair
     - +9.7
     - -49.7 (TNS -259.9)
     - -83.3 (TNS -1,470.5)
     - -27.7 (TNS -75.3)
     - +16.3
     - -4.5
   * - overflow of the first global routes, tracks
     - 174,082
     - 233,322
     - 194,255
     - 206,693
     - 180,148
     - 197,105
   * - after the first setup repair at global route
     - -87.4
     - -167.5
     - -223.8
     - -329.0
     - -53.6
     - -164.3
   * - routed, after the routed repair
     - +14.8
     - -132.3 (1,084 ends)
     - -148.6 (260 ends, TNS -14,188.1)
     - -303.5 (1,898 ends)
     - +2.7
     - -96.6 (89 ends)
   * - core_clk insertion at SS, ps
     - 457.4
     - 498.4
     - 470.1
     - 641.3
     - 467.4
     - 497.9

For 33bd5f9 the worst placed paths ran from ``u_pool.u_tail.section_hdr``
through a key compare, the candidate's stored count, the ``prb_base`` adder
and the cache compares into ``u_lane.header_read_addr``, 891 ps in 29
levels, because the walk asked for its next header in the cycle of its
compare. 8226c1c and bb91bc8 ask for it from registers. The five-entry cache
also brought a third more overflow at global route, since its keys reach the
compare logic of every lane.

For bb91bc8 the worst paths run from ``u_lane.header_read_addr`` through a
pipe's operation select to ``u_lane.offer_addr`` (935 ps arrival at 877 ps
required, much of it buffers on the wires between the lane and the pipe).
This is the structure that was the top's critical path in the release (run
records top-9 and top-10). Header reads first in the pipe added a compare of
each lane's read address against the pending header writes to that select,
which the routed repair could not take back: it ended at -148.4 ps and took
its last round back. The routed worst path of bb91bc8 is that
one (``g_lane[0].u_lane.header_read_addr[4]`` to ``offer_addr[11]``, -148.6
ps), although a later repair at global route had ended with it met in its
own estimate of the wires (+7.0 ps). In 33bd5f9 routed, ``u_tail.section_hdr`` to
``u_tail.rec_busy`` (-132.3 ps) and to a lane's ``header_read_addr`` (-121.3
ps) lead.

On the wider die the placement came closer (-27.7 ps), but the clock
tree's latest arrival grew by 171 ps to 641.3 ps and the routed top missed
by 303.5 ps, at the pool's tail and lane paths. A wider die alone therefore
does not carry the walk; the tree has to be looked at on that outline
before it is tried again.

With the read hold registered (a9be3cc) the pipe's select is as deep as in
the release, and on the release floorplan the top placed at +16.3 ps and
routed at +2.7 ps in the flow's timing, with hold at +31.2 ps at SS and the
first global routes as crowded as the release's. The routed repair ended
there with no end below zero, short of the 25 ps it aims for.
On the wider die the same RTL routed at -96.6 ps (89 ends), again at the
lanes' offer registers and the tail's read index.

The walk as merged: top-11a
---------------------------

The merge of ``walk-int`` onto main (fb03491, branch ``walk-top11a``)
passed CI (493 s, clean clone, empty HOME). ``make handoff-ulc_top
THREADS=8`` on it rebuilt the top from synthesis, while the lane's stages
were unchanged and not rerun. The layout, top-11a, is the same as walk-1d:
core_clk +2.7 ps at SS after the routed repair in the flow's timing, hold
+31.2 ps at SS, insertion 467.4 ps, 53.5% utilization.

``signoff run signoff/ulc_top.toml --record -j 10`` on that build passed 28
checks, goals included: setup +1.7 ps and hold +11.4 ps, drc, lvs, ir,
routing, gatesim, coverage (97.2% lines and 96.5% branches by the design's
own bench) and mutants (26 of 30; the four survivors of the release). It
failed only ``levels``, because the lane's sign-off was restarted in the
same folder while it ran and its report was missing when ``levels`` read
it. The lane's own run then passed (27 checks, with ``--record`` for the
new figure ``bench_catch_up_section_lane2``). The own checks were not run
on top-11a.

A directed run written after that merge, ``catch_up_lane3`` (lane 3 alone
loses the 46-section frame and then eight frames of five sections, so that
each short walk matches while its words wait in its buffer), fails on
a9be3cc. A walking lane 3 matches section 0x702 one cycle before its last
word of that section arrives. That word is written the cycle after the
placement, is kept as unresolved because the base address is not valid for
two cycles after a placement, and is dropped when the lane's copy ends in
that same cycle. The lane adds three of its four words, where a section's
words must go in all or none. Letting that word resolve in the idle state as
well made every run pass in a scratch copy (mutants 26 of 30 and 14 of 20),
but that change has not been laid out or signed off, so the walk is not in
the release. On ``walk-int`` the run stands as a listed miss, with pending
rows for coverage and mutants, which cannot judge while it fails.

What this leaves
----------------

- The partial add that ``catch_up_lane3`` shows must be fixed in the RTL,
  and the top laid out and signed off again.
- Size. a9be3cc puts the top at 53.5% on the locked die, 0.5 points over
  the target of 52% within 1 point, about 330 um2 of placed cells. The die
  that would give 52%, about 99,020 um2, breaks the outline goal of 97,200
  um2, and the wider die tried (51.4%) routed worse.
- Timing. a9be3cc meets by +1.7 ps in sign-off on the release floorplan,
  less than the release's +6.1 ps.
- Verification. No bench run holds a header read behind a header write or
  moves a walking lane's position, and mutants 94, 96, 103 and 106 (the kept
  signatures' tail move, a drop count in the cycle of the seventh buffered
  word, pipe 2's flush) survive. Two walking lanes have no bound at 12.4
  cycles a section with 11 cycles a read, so ``catch_up_pair`` puts idle
  between its frames and takes the model's slowest walk as its bound.
- Row S2 has no RTL.
