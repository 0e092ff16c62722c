No slip 1: elastic buffers and deskew with the links at ±100 ppm
==================================================================

We ran the sustained workload with every link at a ppm extreme, once with
the four links aligned and once with link 3 starting 2.7 us after the
others, and read every status register back at the end. Neither the elastic
buffers nor the deskew pool dropped, repeated or lost a word, a section or a
PRB in any of the six runs.

The runs are ``ulc_top_tb`` on the RTL of commit c5dc476, with the case
generator (``model/no_slip.py``), the six ``no_slip_*`` cases, the ring
probe (``tb/ulc_ring_probe.sv``) and ``scripts/sim_no_slip.sh`` not yet
committed. The RTL and the rest of the testbench are those of c5dc476. The
simulator is Verilator 5.046, and the bench build takes 15 s and the six
runs 3 s.

Traffic
-------

Each case carries 11 symbols of the workload at line rate on all four
links: eight eAxCs a symbol, 24 PRBs each in one to three sections, a DMRS
symbol in every three. That is 88 frames, 179 sections and 2,112 PRBs, or
8,077 PCS words (20.7 us) a link, back to back. No link carries a VLAN tag,
so every link's frames have one length and only the clock rates move
arrivals apart. A tag on some links would add 4 bytes a frame to them, which
is far more drift than 200 ppm gives. The cases are written by
``python3 -m model.no_slip``.

Two links differing by 200 ppm drift apart by one word (2.56 ns) in
12.8 us of traffic. In the split runs links 0 and 1 run at +100 ppm and
links 2 and 3 at -100 ppm, and over the 8,077 words links 0 and 3 drift
4.13 ns (1.62 words) apart. In the spread runs the late link 3 is also one
of the slow links, so the spread grows from 2,700 to 2,704 ns over the run.
Where all four links share one rate they do not drift apart at all. Each
then drifts 2.1 ns against a link at the nominal rate, which no part of the
design sees.

Figures
-------

At the end the bench reads every lane and top status register over the ring
and compares each with the model, which expects zero for every drop
counter. The ring probe prints each read reply with its node, and the
script puts the counters together from those replies. The elastic buffer
figure is given twice: ``EB_HIGH_WATER`` as read (the reader's count), and
the writer's count from the buffer probe, which is the count that the full
check acts on.

.. list-table::
   :header-rows: 1

   * - run
     - ppm, links 0 to 3
     - spread
     - simulated
     - drift reached
     - EB high water a lane, register / writer
     - pool high water
     - drops / repeats / losses
   * - ``no_slip_split``
     - +100 +100 -100 -100
     - 0
     - 25.3 us
     - 4.13 ns, 1.62 words
     - 1 / 3 on each lane
     - 12 of 2,048
     - 0 / 0 / 0
   * - ``no_slip_split_spread``
     - +100 +100 -100 -100
     - 2.7 us, link 3
     - 28.0 us
     - 4.13 ns, 1.62 words
     - 1 / 3 on each lane
     - 1,143 of 2,048
     - 0 / 0 / 0
   * - ``no_slip_fast``
     - +100 on all
     - 0
     - 25.3 us
     - 0
     - 1 / 3 on each lane
     - 8 of 2,048
     - 0 / 0 / 0
   * - ``no_slip_fast_spread``
     - +100 on all
     - 2.7 us, link 3
     - 28.0 us
     - 0
     - 1 / 3 on each lane
     - 1,141 of 2,048
     - 0 / 0 / 0
   * - ``no_slip_slow``
     - -100 on all
     - 0
     - 25.3 us
     - 0
     - 1 / 3 on each lane
     - 8 of 2,048
     - 0 / 0 / 0
   * - ``no_slip_slow_spread``
     - -100 on all
     - 2.7 us, link 3
     - 28.0 us
     - 0
     - 1 / 3 on each lane
     - 1,141 of 2,048
     - 0 / 0 / 0

Drops are the sum of ``EB_OVERFLOWS``, ``FRAMES_DROPPED``, ``SAMPLE_DROPS``
and ``SECTIONS_SKIPPED`` of every lane, ``SECTION_DROPS`` of every lane and
``LATE_DROPS``. No register counts repeated words, so repeats are counted
where a repeat would show. A word repeated or deleted inside a frame breaks
its FCS, and at a section's end its length, so ``FCS_ERRORS`` and
``SECTIONS_TRUNCATED`` of every lane count here. A PRB or section sent
twice would raise ``PRBS_SENT`` above the PRBs that the bench received and
``SECTIONS_SENT`` above the expected frames, and both differences count
too. Losses are ``LOST_PRBS``, the expected frames that never came and the
PRBs that came as zeros. Every one of these reads 0 in every run, and the
bench received all 179 frames in order and equal to the model. The lines
from ``scripts/sim_no_slip.sh``::

   run                    simulated  drift between links          EB words, register/writer  pool              drops/repeats/losses
   no_slip_split           25.3 us    4.13 ns (1.62 words)   1/3 1/3 1/3 1/3      12 of 2048 words  0/0/0
   no_slip_split_spread    28.0 us    4.13 ns (1.62 words)   1/3 1/3 1/3 1/3    1143 of 2048 words  0/0/0
   no_slip_fast            25.3 us    0.00 ns (0.00 words)   1/3 1/3 1/3 1/3       8 of 2048 words  0/0/0
   no_slip_fast_spread     28.0 us    0.00 ns (0.00 words)   1/3 1/3 1/3 1/3    1141 of 2048 words  0/0/0
   no_slip_slow            25.3 us    0.00 ns (0.00 words)   1/3 1/3 1/3 1/3       8 of 2048 words  0/0/0
   no_slip_slow_spread     28.0 us    0.00 ns (0.00 words)   1/3 1/3 1/3 1/3    1141 of 2048 words  0/0/0
   NO SLIP PASS

The model puts the pool's data words at 1,116 in each spread run, and the
register adds the header words of the sections in flight. The split spread
run holds two words more than the others because its late link falls a
further 4 ns behind, which is about 5 REs at line rate.

Why no slip builds up later
---------------------------

The elastic buffer's reader takes a word in every core cycle in which one
is shown, 2.83 times as fast as a writer at +100 ppm. The words held depend
on how long the pointers take to cross, and not on how long the link runs.
The writer counted at most 3 words in every run, at both extremes, as in the
``spread`` and ``one_prb`` runs of verification-1. The buffer never fills
and never inserts or deletes a word (the plan, section Elastic buffer), so
there is nothing that could add up over a longer run.

The pool matches a lane to its section by key, so drift only changes the
spread and with it the words held. With the spread at 2,704 ns, 99 ns remain
to the reset ``AGE_LIMIT`` of 3,100 cycles (2,803 ns). At 200 ppm it would
take 495 us of back-to-back line-rate traffic to use up that margin. The
radio units send every symbol on the air interface's timing (the plan,
section Deskew pool), so the links realign at each symbol. The longest burst
that one symbol can give, eight eAxCs of the full 273-PRB carrier, lasts
about 19.7 us at line rate. That is less than the 20.7 us of these runs, so
the split runs reach the largest drift that the links can build.

Self test
---------

``scripts/sim_no_slip.sh --bad`` builds a lane copy with ``EB_DEPTH`` 3,
which is the writer's high-water mark, so the full check is reached. On
``no_slip_fast`` the script then fails on the counters, and it also fails on
a good log with the ``LOST_PRBS`` read taken out::

   build/noslip/good/missing.log:FAIL  no_slip_fast: no read of node 4 address 8e
   build/noslip/bad/check.log:FAIL  no_slip_fast: frames_dropped_lane0 is 62
   build/noslip/bad/check.log:FAIL  no_slip_fast: sections_truncated_lane0 is 25
   build/noslip/bad/check.log:FAIL  no_slip_fast: eb_overflows_lane0 is 88
   NO SLIP SELF TEST PASS: EB_DEPTH 3 fails on its overflow counts, a missing read fails

Limits below the figures fail too. ``--eb-limit 2`` fails all 24 buffer
marks, and ``--pool-limit 1000`` fails the three spread runs.

A link beyond ±100 ppm is no bad input for this design. A probe case with
links at +300, +300, -300 and -300 ppm and link 3 2.7 us late, written to the
build folder and not kept, passed with the same buffer marks, 1,145 pool
words and no drop, repeat or loss. Its links drifted 12.4 ns apart, which
stays inside the 99 ns margin.

Not checked
-----------

- Idle words repeated or deleted between frames change no register and no
  frame. The buffer writes and reads every word by design, and the writer's
  count stayed at 3, but no word-by-word scoreboard of the buffer was run.
- Only the RTL was simulated. No gate-level netlist ran these cases.
- The sections here are at most 24 PRBs long. Full-carrier sections with
  one link 2.7 us late and the others at ±100 ppm are the ``spread`` run's
  (1,201 pool words in verification-1). MAC back-pressure was not combined
  with the ppm extremes, and no spread beyond 2.7 us was run.
