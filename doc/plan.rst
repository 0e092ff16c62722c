Parquetry-ULC plan
==================

Parquetry-ULC combines the uplink of one cell that four radio units receive. Each radio unit's 25GBASE-R stream enters a lane of its own, which brings it into core_clk, parses the eCPRI-carried O-RAN U-plane sections, expands the 9-bit block floating point IQ, measures noise per PRB and scales every RE by its PRB's weight. The top aligns the four weighted streams section by section, adds them per eAxC and PRB, recompresses the sum to 9-bit BFP and sends one frame per section to the DU-facing MAC. The top also keeps a noise estimate for every radio unit, eAxC and PRB, and forms each weight as the reciprocal of its estimate. The chip carries three of these blocks, one for each such cell.

What is seen at the ports and in the registers is fixed in the interface specification. Here we derive the sizes, margins, floorplan and clocking that follow from it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 20 28

   * - level
     - module
     - instances
     - planned cells (estimate)
     - cells after trial synthesis
   * - lane partition
     - ``ulc_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - set by trial synthesis, see runs/
   * - top
     - ``ulc_top``
     - the block
     - 16,000 of its own planned, about 69,000 synthesized at RTL freeze (the deskew pool, below), plus 16 SRAMs
     - set by trial synthesis, see runs/; the size check's ceiling of 138,000 is twice the frozen RTL's synthesis

The lane is hardened once and placed four times, with no parameter override. Each level is signed off under its module name. Every SRAM is the kit's ``fakeram_256x128`` (single port, 256 words of 128 bits, 16.72 by 84 um, every pin on its left edge on M4) behind ``ulc_sram_256x128``. Clock gates, clock muxes, synchronizers and reset synchronizers sit behind ``ulc_clock_gate``, ``ulc_clock_mux``, ``ulc_sync`` and ``ulc_reset_sync``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 14 18 14

   * - clock
     - frequency
     - period in the constraints
     - setup uncertainty
     - where
     - reset
   * - ``core_clk``
     - 1.10592 GHz (36 times 30.72 MHz), chip PLL
     - 904.224 ps
     - 27.1 ps
     - both levels
     - ``core_rst_n``
   * - ``rx_clk0`` to ``rx_clk3`` (lane pin ``rx_clk``)
     - 390.625 MHz ±100 ppm, recovered by each PCS
     - 2,559.744 ps, the +100 ppm edge
     - 76.8 ps
     - lane N and the strip under it
     - ``rx_rst0_n`` to ``rx_rst3_n``
   * - ``ring_clk``
     - 200 MHz
     - 5,000 ps
     - 150 ps
     - both levels
     - ``ring_rst_n``
   * - ``scan_clk``
     - 100 MHz
     - 10,000 ps
     - 300 ps
     - shift mode only, at every clock root
     - none

All clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Setup must be met at SS, 0.63 V and 100 C with 5% OCV, and hold there and at FF. The two modes are ``func`` and ``shift``, with one constraint file per mode and level. In shift mode ``scan_mode`` selects scan_clk at the ``ulc_clock_mux`` on every root of the top (core_clk, each rx_clk and ring_clk), so the lanes see scan_clk on all three clock pins and their shift constraints create one clock on them.

Every raw reset is asserted asynchronously and released by a ``ulc_reset_sync`` on each clock that uses it. Behind the synchronizer all resets are synchronous, because ASAP7 scan flops have no asynchronous reset, and only control state is reset. The synchronizers are bypassed by ``scan_mode`` and are not scanned. At the top the synchronized core reset is copied into one register per region, because a single net to the top's 5,700 reset registers missed core_clk by 390 ps after global route in top run 3. What each reset does alone is specified in the interface specification, section Resets.

Data crosses between domains only at these points:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - elastic buffer write pointer, rx_clk to core_clk, and read pointer back
     - Gray code through ``ulc_sync``, bus delay at most 700 ps and bit-to-bit spread at most 150 ps
   * - elastic buffer words
     - held data, read only once the synchronized write pointer shows them
   * - lane enable into the receive domain
     - level signal through ``ulc_sync``
   * - configuration registers, ring_clk to core_clk
     - held block with a toggle handshake through ``ulc_sync``
   * - status snapshot, core_clk to ring_clk
     - held block with a toggle handshake through ``ulc_sync``
   * - raw resets
     - ``ulc_reset_sync`` in every domain that uses them

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` of at most 700 ps and ``set_false_path -hold``. A two-domain structure is reset as a whole. Each side takes the other side's reset through its own ``ulc_reset_sync`` and shows empty or not ready until both sides are out of reset, so a reset of one domain never moves a Gray pointer by more than one code and never turns a toggle.

Lane pipeline
-------------

Data flows north through the lane. The receive domain and the write side of the elastic buffer are at the south edge, and the weighting and the top interface at the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - unit
     - job
     - cells (estimate)
   * - rx input
     - registers ``pcs_data`` and ``pcs_ctrl`` on rx_clk
     - 300
   * - elastic buffer
     - dual-clock FIFO of ``EB_DEPTH`` words of 72 bits with Gray pointers and two-flop synchronizers, full check that cuts a frame
     - 3,000
   * - framer and parser
     - frame boundaries from the control flags, Ethernet with optional VLAN, eCPRI IQ data header, U-plane common and section headers, FCS check, a weight request per PRB from the section header on
     - 4,000
   * - unpacker and expander
     - aligns the byte stream, takes each PRB's exponent and two 9-bit I and Q pairs a cycle, expands them to 16 bits
     - 3,500
   * - DMRS cover
     - Gold sequence state at PRB 0 of each DMRS symbol computed ahead, reloaded at every section header and jumped to the start PRB by fixed step matrices
     - 2,500
   * - noise meter
     - removes the QPSK cover, differences adjacent pilots, sums squares per PRB, sums guard PRB power
     - 4,500
   * - sample FIFO and weighting
     - holds at least 32 REs until their weight arrives, so the parser never waits, then multiplies and rounds
     - 5,000
   * - lane output
     - section descriptors, sample and measurement ports
     - 1,200
   * - ring node
     - ring stage, configuration and status registers and their crossings
     - 2,000
   * - total
     -
     - 26,000

Lane and top exchange data on core_clk only, register to register, with a flop on each side of the boundary.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - unit
     - job
     - cells (estimate)
   * - deskew pool
     - adds each lane's weighted REs into the pool words of their section, tracks lane positions, completes words by mask or age, sends in ring order with the final sum forwarded
     - 4,600
   * - recompressor
     - one exponent per PRB from its 24 sums, 24 rounding shifts to 9 bits, saturation at +255
     - 3,000
   * - MAC formatter
     - output headers and PRBs packed on the 64-bit valid/ready port, skid buffer
     - 2,000
   * - trackers and reciprocal
     - one tracker per lane on its two estimate SRAMs, recursion on DMRS measurements, weights by table, estimate initialization after core reset
     - 4,000
   * - ring node
     - as in the lane
     - 1,500
   * - port buffers, clock muxes and reset synchronizers
     - a buffer at every switching port, the scan muxes at each clock root
     - 900
   * - total
     -
     - 16,000

The deskew pool as built is far above its estimate. Synthesized alone at the slow corner it takes 47,825 cells with 9,015 registers (commit of the pool's area changes, after 57,056 cells in the first version that met the clock). Most of it is in four places: each lane's word FIFO of six slots with its search state and header caches (about 24,600 cells over the four lanes), the four access pipes with their word stages (about 17,900), the tail (2,500) and the claim logic (6,500). The estimate counted the SRAM words and one adder stage, and left out the per-lane buffering that the spread and the look-ahead need and the four pipes that line-rate traffic needs once the lanes are spread, because two pipes would have to serve about two operations a cycle. The top therefore takes about 69,000 cells of its own in synthesis of the frozen RTL (68,422 in the sign-off size check of top-6l, buffers and ties aside) against the 16,000 planned, and the size check's ceiling follows that synthesis. The header-claim fix (a reserved section, and a lane that stands after a section it sat out) takes the pool to 50,646 cells with 9,076 registers and 18,128.0 um2 in its own synthesis, 2,821 cells and 263 um2 more than before it, and the top to 67,281 cells of its own in synthesis (top-7j). The word buffer's six slots are derived in section Pool lane word buffer, so cutting further needs one shared header cache and merged pipe stages.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - SRAMs
     - count
     - contents
     - organization
   * - deskew
     - 8, one pool
     - header words (descriptor and ring link) and data words (three REs of 18-bit I and Q sums, a 4-bit lane mask and the time of first arrival)
     - 2,048 words, word ``a`` in SRAM ``a mod 8``
   * - estimates
     - 2 per lane
     - 16-bit estimates of eight eAxCs a word, one word per PRB
     - even PRBs in bank 0 and odd PRBs in bank 1, 137 and 136 words used, 2,184 entries a lane

The sums of a data word take 108 bits and its mask 4, which leaves 16 bits for the arrival time. Ages up to 65,535 cycles (59 us) can then be told apart, far beyond the largest ``AGE_LIMIT`` of 4,095 cycles.

Sizes and margins
-----------------

Rates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - quantity
     - derivation
     - value
   * - RE rate at line rate
     - 25 Gb/s over 28 bytes per 12 REs, headers ignored
     - 1.34 G RE/s
   * - RE rate of the carrier
     - 273 PRBs of 12 REs, 28,000 symbols a second (30 kHz), eight eAxCs
     - 734 M RE/s
   * - lane capacity
     - two REs a core cycle
     - 2.21 G RE/s, 1.65 times line rate
   * - elastic buffer fill
     - 390.664 MHz (+100 ppm) over 1,105.92 MHz
     - 0.353 words a core cycle
   * - one-PRB section at line rate
     - 34 bytes (section header and PRB) at 3.125 GB/s
     - 12.0 core cycles

The carrier uses 13.7 Gb/s of each 25 Gb/s link, so line-rate bursts are the case that sizes the lane.

Elastic buffer
~~~~~~~~~~~~~~

The buffer is written in every rx_clk cycle, idle words included, and read in every core cycle in which it holds a word. Nothing downstream stops the reader, because weights are requested from the section header on and samples wait in the sample FIFO. The reader is 2.8 times faster than the writer, so the buffer holds only the words in flight. A word written at an rx_clk edge is seen by the reader within 700 ps and two core_clk edges (2.5 ns) and read in that cycle. Its read pointer then needs a core_clk edge, 700 ps and two rx_clk edges (6.7 ns more) to reach the writer. The writer therefore counts each word for at most 9.2 ns, under four rx_clk cycles, and never sees more than five words held. The full check of the smallest accepted depth, 8, is never reached by legal traffic at ±100 ppm.

No word is ever deleted or repeated, because the core side is faster than every link and the parser drops idle words itself. So the buffer never slips. Depth changes the lane's size and nothing else. Any even depth from 8 to 24 works, 16 is planned, and trial synthesis settles the figure against the lane outline. The value of ``EB_DEPTH`` is set by trial synthesis, see runs/.

Deskew pool
~~~~~~~~~~~

A partial sum holds every lane's share of one RE, so the pool needs room only for REs that some expected lane has delivered and another has not. The worst case is one link 2.7 us behind the others at line rate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - use
     - words
   * - data, 3,616 REs of 2.7 us at 1.34 G RE/s, three REs a word
     - 1,206
   * - headers, one a section and at most one section per PRB (302 PRBs)
     - 302
   * - free, 1,620 REs or 1.2 us of MAC back-pressure at line rate
     - 540
   * - total
     - 2,048

At the carrier's 734 M RE/s the same spread needs only 661 data words. Words are claimed one PRB at a time when the first lane delivers them and freed when they are sent. Claiming a whole section at its header would not fit. Three full-carrier sections (273 PRBs, 2.45 us each) are in flight at once with a 2.7 us spread, and they would hold 3,279 words.

A section's words must follow its header in one run, so a header claim that meets the head section while a lane is still delivering it reserves the rest of that section and places the new header after it. The run of ``4u`` words for ``u`` unclaimed PRBs comes out of the free words at that claim and must leave 256 for headers, so it needs ``4u + 257``. In the worst case above 540 words are free, enough for 70 PRBs, and one-PRB sections never leave more than one PRB to reserve. Full-carrier sections back to back at line rate with the 2.7 us spread (1,209 words in use) leave room for 145 of 273 PRBs, and a longer rest makes the header claim wait. The run takes only words that the section would have claimed later, but PRBs that its lanes leave unclaimed hold their words until the tail sends them as zeros. One section is reserved at a time.

Each data word ages from its own first arrival. The reset ``AGE_LIMIT`` of 3,100 cycles is 2.80 us, which is 0.1 us more than the spread. A lane is matched to its section by key and not by time. Two links at ±100 ppm differ by at most 200 ppm, which moves arrivals by under 1 ns over 2.7 us, and the radio units send on the air interface's timing, so the spread does not grow. The deskew therefore never slips, as long as no lane's word buffer overflows (below). MAC back-pressure beyond 1.2 us at line rate fills the pool, and PRBs are then sent as zeros and counted in ``LOST_PRBS``.

Pool lane word buffer
~~~~~~~~~~~~~~~~~~~~~

Each pool lane keeps its finished words in a FIFO of six slots and offers the oldest one to the pipe of its address. A lane finishes a word at beats 1, 2, 4 and 5 of each six-beat PRB, so at most two words in any three cycles, and consecutive words of a section go to consecutive pipes. A word is in its slot in the cycle after it is finished and in the offer register a cycle later, so a lane whose oldest word is never refused holds two words. The buffer therefore only has to cover the cycles in which the oldest word cannot go, and the words behind it wait too, even for pipes that are idle.

These are the causes, with the longest run of cycles that each can refuse the oldest word:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - cause
     - cycles
     - bound
   * - claim of the word's PRB, leading lane only
     - 2
     - at the start of a section the header claim comes first and PRB claims pause in the cycle after it; a header claim that waits longer is the case of the sit-out rule
   * - header write
     - 2
     - a claim writes the new header and may rewrite the one it closes; the next claim follows the leading lane's next descriptor, at least seven cycles later
   * - flush
     - 2
     - a flush stays offered until its clear takes effect, a cycle after it was chosen
   * - delayed write into the word's bank
     - 4
     - a run of delayed writes needs a write result for that bank in every cycle, and no add or read starts on the bank meanwhile, so the run ends with the results of the operations chosen in the three cycles before it
   * - add of a lane ranked ahead
     - 3
     - one for each other lane, which then offers its next word to another pipe
   * - header read
     - 4 in 5 cycles
     - one per lane every five cycles, and all four lanes may read headers from one pipe
   * - tail read
     - no bound
     - a probe and a final read of each word of the PRB being sent; after MAC back-pressure every word of a PRB is read, a pipe pair at a time, as fast as the recompressor takes PRBs

In the release's order (header write, flush, header read, tail read, then the adds) the oldest word waits behind all of them. Header and tail reads have no bound tied to the lane's word rate, so no depth follows from that order. In the overflow found in verification of release 1.0 the oldest word of lane 1 waited six cycles (three adds of other lanes, a header read and a delayed write) while the lane finished four more words on top of three.

So a lane that holds three or more words is ranked first, and its add goes ahead of header and tail reads. The rank is registered from the lane's count register, so the pipes see it a cycle after the lane reaches three words (two cycles before, through a registered flag). Only the first five rows above can then hold back its oldest word. Counting from the cycle in which the lane reaches three words, with a word finished in that cycle and in the one before, its next words can come in cycles 2, 3 and 5. With the oldest word refused in cycles 1 to 3 the lane holds 6 words in cycle 4 and its head is taken then, so the word of cycle 5 finds a free slot. With one more refused cycle that word finds the buffer full. Six slots thus absorb three refused cycles in a row at the fastest word rate, seven would absorb four and eight six.

Six slots do not cover every legal run. A bounded model check of four unmodified pipes, with four lanes modelled cycle for cycle from the lane's count and offer registers, beats into each lane at most five in eight cycles with a burst of up to 16 after a stall of the lane's sample FIFO, and at most one header write per pipe in 12 cycles, lost a word 11 cycles from idle. In that trace a tail read on the bank of the lane's head word, in the cycle in which the lane reaches three words, starts a run of three delayed writes (a header word and the adds of two lanes to one word a cycle apart), and then another nearly full lane nearer the tail goes first. Without a burst six slots lose a word after 14 cycles. Seven and eight slots, ranking from two words, and ranking the fullest lane or the oldest head word first fail the same way within 14 cycles, because the lanes nearer the tail come back to the pipe every four words and go ahead again. One pass of every cause is 11 refused cycles, which would need about 11 slots under an order that keeps the oldest head word first. That is an estimate, not a bound, and at about 2,500 cells a slot it was not built. The bench runs and the 332 traffic runs of run record buffer-1 never lost a word with six slots, but the pool does not guarantee it. A lane whose word finds the buffer full sits out the rest of its section and counts it, as the interface specification states (section Deskew pool). The model check ran from a scratch folder and is not in the repository (run record pool-2).

The same buffer also holds a searching lane's words, which wait unplaced until the search ends, so the search must end within about 15 cycles of the lane's first beat. A lane in step whose link lost one to three sections finds its section at the second to fourth compare. Before the header lookahead it read those headers from the SRAMs one at a time, six cycles a read, and a lane whose position was the tail's section read three of them. In the ``buffer_overflow_ppm`` traffic (links at up to 100 ppm, spreads up to 265 words, ``mac_ready`` 600 to 950 per mille, now and then a single frame lost on the most lagging link) six of the seven seeds out of 600 that lost a word did so this way. The lane therefore keeps the headers of its position and of the next three sections at hand between searches: those in the head, tail and reserved registers as they are, the others in a cache of three headers that a lookahead fills one read at a time. Its four compares then need no read, or one where none of the four headers is in a register. The seventh seed (506) is a pipe-order case, in which the leading lane's oldest word is refused for six of eight cycles (a tail read, another lane's add and four delayed writes). With the lookahead all 600 seeds pass, 506 among them, because its lanes then meet the pipes at other cycles, but the pipe order still has no proven bound (run record pool-4). With two entries a lane whose position is in the SRAMs still read its fourth compare, and ``loss`` then lost a section. The caches, lookahead and early walk read took the synthesized top from 80,797 to 87,972 cells, and its placement density went from 0.42 to 0.46 to keep the header claim loop within the period (run record pool-4).

Estimate banks and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~

At two REs a cycle a PRB passes a lane in 6 cycles. Even and odd PRBs alternate between the lane's two banks, so each bank meets one PRB every 12 cycles and serves one weight read and one update for it. Each operation must therefore finish within 12 cycles. Weight reads run ahead of the samples and updates follow them, so the two meet a bank at every offset. An update read goes first, and its write-back waits in a one-word buffer for a free cycle. A section with rb set uses one bank only and brings a PRB to it every 6 cycles. That is three accesses in six cycles, and ``sim_tracker_bound`` runs this case too.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - update
     - weight read
   * - request
     - 1
     - 1
   * - SRAM address
     - 1
     - 1
   * - SRAM read
     - 1
     - 1
   * - read data
     - 1
     - 1
   * - entry select
     - 1
     - 1
   * - recursion
     - 2
     -
   * - reciprocal table
     -
     - 3
   * - word merge
     - 1
     -
   * - write-back
     - 1
     -
   * - wait for the bank, at most
     - 3
     - 4
   * - total, against 12
     - 12
     - 12

Combine latency
~~~~~~~~~~~~~~~

Combine latency is counted with the lanes aligned, from a PRB's last RE leaving the latest elastic buffer to the MAC beat that carries the PRB's last byte with ``mac_ready`` high. An output frame has a 32-byte header and 28 bytes per PRB, so every even-numbered PRB of a section ends four bytes into a beat. The rest of that beat starts with the next PRB's exponent, which needs all of the next PRB. That PRB's last RE leaves the buffer at most four PCS words later (11.3 cycles at the slowest link), plus a synchronizer cycle, so the wait is at most 13 cycles. This leaves 19 cycles for the PRB's own pipeline and its beat, and the plan uses 17.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - elastic buffer read to unpacker output
     - 3
   * - expander
     - 1
   * - sample FIFO and weighting, weight present
     - 3
   * - lane to top boundary
     - 1
   * - pool add with the final sum forwarded
     - 3
   * - recompressor
     - 3
   * - MAC formatter
     - 2
   * - own pipeline
     - 16
   * - wait for the next PRB, at most
     - 13
   * - output beat
     - 1
   * - total, against 32
     - 30

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - clock
     - insertion limit
     - inside a lane
     - above the lane
     - skew
   * - ``core_clk``
     - 600 ps
     - 250 ps
     - 300 ps
     - 100 ps across both levels
   * - ``rx_clkN``
     - 600 ps
     - the rest of the 600 ps
     - port buffer and scan mux in the strip
     - 80 ps

The 600 ps limit lets the PCS and MAC blocks balance with us. For core_clk the split leaves 50 ps spare. The measured insertion and skew of each clock are set by the routed runs, see runs/.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static drop is limited to 3% per rail. A lane's cells see the drop of the top's grid and their own added together, so the limit is split between the levels.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - share
     - counted
   * - lane
     - 1%
     - the lane's own grid from its M6 supply pins, at the workload's power
   * - top
     - 2%
     - from the chip's straps to the lane pins and the top's cells, with each SRAM at 1.5 mW (24 mW for 16)

Pointer buses
~~~~~~~~~~~~~

Every elastic buffer pointer bus has a delay of at most 700 ps and a bit-to-bit arrival spread of at most 150 ps. The read pointer moves at most once per core cycle, so successive changes leave their flops at least 904 ps apart. A delay of at most 700 ps means each change has reached the synchronizer before the next one leaves, and a spread of at most 150 ps keeps the window in which bits of one change are in flight short. A capture edge then sees at most one bit moving and takes the old code or the new one, never a mix of two changes. The write pointer moves only once per 2,560 ps, so its margin is wider. The same 700 ps bound serves every other crossing.

Floorplan
---------

The die is a rectangle about twice as wide as tall. Its size follows from trial synthesis at 58% utilization in the lanes and 52% at the top, where the top's figure counts its own cells and the 16 SRAMs over the die less the four lane footprints. The die size is set by trial synthesis, see runs/. Two fixed shapes bound it. The SRAM band of eight pairs is at least 340 um wide (eight times two 16.72 um SRAMs and a 9 um channel), and the height must hold the seven-row strip (1.9 um), a lane and an 84 um SRAM.

The four lanes sit side by side on the south edge, each over its ``pcs`` pins, with channels of at most 12 um between them. Each lane is 1.5 times taller than wide, sized for 58% utilization. The lane outline is set by trial synthesis, see runs/. A strip of about seven rows runs along the south edge under the lanes. It holds the top's buffers for the 74 switching ports of each lane (``pcsN_data``, ``pcsN_ctrl``, ``rx_clkN`` and ``rx_rstN_n``) and the rx_clk scan muxes.

Above the lanes the 16 SRAMs stand upright (R0 and MY) in facing pairs around vertical channels of about 9 um, so their M4 pins are entered along M4's direction. Each lane's estimate pair sits as close above its lane as the columns allow, with the lane's tracker in the pair's channel. The four deskew pairs sit in the middle of the band with the pool logic in their channels. The recompressor and MAC formatter sit between the deskew pairs, under the ``mac_`` pins and ``core_clk`` at the north centre. The top's ring node and scan control sit at the west edge, where the ring and scan ports enter.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - level
     - edge
     - pins
   * - top
     - south
     - ``pcsN_data``, ``pcsN_ctrl``, ``rx_clkN`` and ``rx_rstN_n`` under lane N
   * - top
     - north, centre
     - ``mac_``, ``core_clk``, ``core_rst_n``
   * - top
     - west
     - ``ring_``, ``ring_clk``, ``ring_rst_n`` and ``scan_``
   * - lane
     - south
     - ``pcs_data`` and ``pcs_ctrl`` by byte, each control flag beside its byte, ``rx_clk`` and ``rx_rst_n`` in the middle
   * - lane
     - north
     - ``smp_`` and ``sec_`` to the west, ``core_clk`` and ``core_rst_n`` in the middle, ``wreq_``, ``wrsp_`` and ``meas_`` to the east
   * - lane
     - west
     - ``ring_in_``, ``ring_clk``, ``ring_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``
   * - lane
     - east
     - ``ring_out_`` at the height of ``ring_in_``, ``scan_out``

Lanes route on M1 to M6. The top routes up to M7, where one track in three over the whole die is left free for the chip's route-over. M7 runs north and south, so no top wire crosses a lane sideways. East-west top wiring runs on M5 and M6 over the SRAM band (the SRAMs block M1 to M4 only), in the south strip and in the channels.

Lanes carry the kit's cell rails on M1 and M2 with straps on M5 and M6, and their supply pins are the M6 straps. The top has the same rails and straps in its own rows and adds M7 straps on tracks outside the chip's third. These join the lanes' M6 pins and, through M5 and M6, the SRAMs' M4 supply stripes, which run across the upright SRAMs at right angles to M7. The chip feeds the block where its M8 straps cross the top's M7 straps.

Clock trees
-----------

core_clk enters at the north centre. A trunk on M5 to M7 feeds the four lane pins, the 16 SRAMs and the top's registers. Each lane's tree is built first, and the top's tree balances to the clock latency that the lane's timing view gives. SRAM clock pins are taken off the macro tree, because the tree builder otherwise clocks the SRAMs well ahead of the flops around them and hold repair then needs many buffers. Each SRAM then gets a leaf buffer of its own beside its clock pin, a twin of the nearest leaf buffer of the register tree and on the same net, so that it is clocked with that leaf's flops and its pin and wire do not slow that leaf's edges past the 60 ps clock slew limit.

scan_clk reaches the six clock muxes through six chains of its own from one root buffer at its west-edge port, kept from repair. In functional mode scan_clk is held low, so repair would otherwise treat its net as data and string slew buffers on it (the core mux was reached 640 ps after the ring mux in top run 6d). A shorter chain takes more, closer stages, so that all six muxes see scan_clk within about 50 ps of each other.

Below the muxes the trees differ. In top-6l each lane's rx_clk pin saw scan_clk about 260 ps before its core_clk pin at SS, and its ring_clk pin about 60 ps after it, while the lane's shift constraints take its three clock pins as one clock. Flat timing then found hold misses of up to 205.5 ps at the lanes' write-pointer synchronizers. The routed ECO therefore puts a chain of delay buffers on the scan leg of each early mux, ahead of its scan input, until every lane's three clock pins see scan_clk together on the extracted wires. The functional trees are left as they are. The legs are matched on the mean of the slow and the fast corner, because a buffer chain scales with the corner more than a tree with its wires does, and the pins then stay up to about 35 ps apart at SS and FF (top-7c). A leg keeps a buffer only if it brings the pins nearer: in top-7l the ring leg took one for a gap of 0.7 ps, ended 18.6 ps late, and flat shift timing missed hold by 17.7 ps at FF behind it. The lane's hold repair in shift mode reads that spread as 55 ps of source latency, early and late, on its rx_clk and ring_clk pins (flow only, ``flow/ulc_lane/shift_skew.sdc``), so paths between its clock pins keep that much hold in hand. The lane's own shift constraints still take its three pins as one clock, and flat timing checks the combination.

Each rx_clk enters at the south edge under its lane, passes a port buffer and its scan mux in the strip, and has its whole tree inside the lane. ring_clk enters at the west edge and feeds the ring_clk pin of every lane and the top's ring node.

Useful skew is allowed only on the tracker's SRAM loop (address register, SRAM, read data register, recursion and write-back), at most 60 ps a flop. Clock skew scheduling is described in Latch/Register Scheduling for Process Variation, sections I and V.A. The elastic buffers get none. Every offset applied is listed here.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - flop
     - offset
   * - none
     - none used

No offset is used, because the loop has time to spare in cycles and in picoseconds. The tracker bound script measures at most 7 cycles for a weight read and 6 for an update against the 12 that each bank allows (verification 1, and again in the own checks at e34da9b). On the routed top the worst setup slack at SS of a path through a tracker SRAM's pins is +296.5 ps (read data of ``u_tracker1.u_bank0`` into ``weight_estimate[12]``), +342.0 ps into the SRAMs, and the worst path between two flops of one tracker has +94.6 ps (top-6l, flat timing of both routed levels). Every one of these exceeds the 60 ps that an offset could move. The SRAM figures rest on its typical-only timing view and are estimates.

Threshold voltages and scan
---------------------------

LVT is the base flavour and gives the flops and clock buffers. RVT serves non-critical logic and hold buffers, and SLVT is used on critical paths up to 32% of cells.

The repairs turn cells to SLVT wherever that mends a path, and nothing turns them back when later steps leave the path with slack to spare. The top's routed ECO therefore ends with a threshold recovery. SLVT cells that keep at least 50 ps of setup slack on every path through them, in both modes and at both corners, go back to their LVT twins, the most slack first, until SLVT is 30% of the top's cells. A swap is taken back if it leaves hold through the cell or its input drivers under the flow's 10 ps margin, or its output slew within 10% of the limit. LVT and SLVT cells of the kit differ only in their implant layers, so no wire moves. Registers and clock cells keep their flavour, since their clock pins load the balanced tree. The 50 ps covers the 8 to 10 ps by which sign-off has read the top's long pool paths worse than the flow (top-10), so that a path slowed by the recovery stays about as far from failing as the layout's worst end.

Scan flops are SDFH, which has only an inverted output. Each chain stays within one clock domain and one level, never ends on the first stage of a synchronizer, and runs from the level's ``scan_in`` to its ``scan_out``. Chains shift at 100 MHz with scan_clk on every root. The top has no rx_clk flops of its own, because each ``pcs`` bus goes through port buffers straight to its lane's input registers.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - chain
     - domain
   * - lane
     - 0
     - core_clk
   * - lane
     - 1
     - rx_clk
   * - lane
     - 2
     - ring_clk
   * - top
     - ``3N + k``
     - lane N's chain k, through the top's ports
   * - top
     - 12
     - the top's core_clk flops
   * - top
     - 13
     - the top's ring_clk flops

Chain lengths are set by trial synthesis, see runs/.

Physical design derivations
---------------------------

These are the numbers that the layout scripts in ``flow/`` and the constraints in ``sdc/`` use. Figures marked as measured name the run that made them.

Lane outline
~~~~~~~~~~~~

The lane is sized so that its placed cells fill 58% of the core, with the
core 1.5 times taller than wide. Placement adds to the synthesized cells the
scan flops' extra area, the port buffers, the scan enable tree, repair
buffers and taps, so we size from a placed trial. In the trial lane run the
synthesized cells took 3,854 um2 and the placed ones 4,489 um2 (the scan swap
alone adds 0.073 um2 to each of 6,345 flops, 463 um2). A core of
4,489 / 0.58 = 7,740 um2 at 1.5 to 1 is 71.8 by 107.7 um. We round the width
to 0.432 um (eight sites, nine M4 and M5 tracks) and the height to whole rows
(0.27 um), so a lane placed on the top's 0.432 by 2.16 um grid keeps every
pin on a track. The die adds four sites on each side and one row at the
bottom and top:

.. list-table::
   :header-rows: 1

   * - outline
     - size
   * - lane die
     - 72.144 x 108.0 um
   * - lane core
     - 71.712 x 107.46 um, 7,706 um2
   * - placed utilization, trial lane run
     - 58.3%

The elastic buffer sits in an exclusive fence across the lane, sixteen rows
above the south edge. The rows below it hold the receive registers and the
port buffers of the PCS pins. The fence is sized in the floorplan script so
that the buffer's cells fill 65% of it, each flop counted as its scan flop
(1,246 cells and 453 um2 in the trial lane run, 36 rows).

Top outline
~~~~~~~~~~~

The top is built around fixed shapes. From south to north:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - core margin
     - 0.27 um
     - one row
   * - strip
     - 1.89 um
     - seven rows for the PCS port buffers and the rx_clk scan muxes
   * - lanes
     - 108.0 um
     - four lanes, 11.664 um channels between them
   * - interface band
     - 41.04 um (19 steps of the 2.16 um grid)
     - the top's flops at the lanes' north pins, the pool's lane front ends
       and its wiring from the lanes to the pipes
   * - SRAMs
     - 84 um
     - eight facing pairs
   * - north margin
     - 3.75 um and one row
     - the MAC formatter's two-entry output buffer, port multiplexer and read-pointer copies, under the ``mac_`` pins

The channel between lanes is 11.664 um (27 times 0.432 um), under the 12 um
limit, so the lanes stay on the grid. The SRAM band is eight pairs of two
16.72 um SRAMs around a 9 um channel, with 2.592 um between pairs, 357.7 um
in all. The lane row is 4 x 72.144 + 3 x 11.664 = 323.6 um. Both are
centred, and the room beside them holds the top's own logic.

The interface band is sized for the pool's east-west wiring. Over the SRAMs
only M6 runs east-west, so the pool's traffic between the lanes and the four
pipes in the deskew channels crosses in the band. Each lane's front end feeds
all four pipes with 138 bits a pipe (a 96-bit contribution with its address,
base, index, valid and take, and the header read request), 552 bits a lane.
With the front ends over their lanes, the cut at the west edge of the deskew
pairs carries lanes 0 and 1, about 1,100 wires, and the cut at the east edge
the same for lanes 2 and 3. In the band M4 gives 20.8 tracks a micron and M6
about 13 once its straps are taken out, and M2 is left to the cells, so the
band holds about 34 east-west tracks a micron. A band of 41.04 um has 1,395
tracks, so that traffic fills 79% of them. Where placement moves the front
ends next to the pipes the same cut carries only the 141 ``smp_`` and
``sec_`` bits of each lane, and the rows left over hold pool logic.

The top's utilization counts its own cells and the SRAMs against the die
less the four lane footprints, with the cells as placed, before the clock
tree, hold buffers and fill. For a band of B um the die is 0.27 + 1.89 +
108 + B + 84 + 4.02 um tall, and for A um2 of the top's placed cells its
width is W = (4 x 7,791.6 + (A + 22,472) / 0.52) / H. The top's placed cells
came to A = 11,200 to 11,900 um2 once placement no longer buffered against
crosstalk (runs top-5d to top-6g), which gives W of about 421 um and a band
of about 32 um. Three dies ran through detailed route with the same scripts
(runs/top-6.rst):

.. list-table::
   :header-rows: 1

   * - die (um)
     - band
     - placed utilization
     - core_clk, routed
   * - 443.664 x 237.06
     - 38.88 um
     - 46.2%
     - +39.9 ps
   * - 432.432 x 234.9
     - 36.72 um
     - 48.8%
     - +35.0 ps
   * - 421.2 x 230.58
     - 32.4 um
     - 52.1%
     - -30.2 ps

On the smallest die the pool's lane offers and tail reads missed core_clk
in top-6f, with the lane-to-pipe wiring at 100% of the band's tracks. The
setup repair after placement, the routed ECO and the SRAM clock leaves
came after that run, and with them the same die met core_clk from top-7a
on (+32.7 ps in the flow's timing of the routed layout, runs/top-7.rst).
The outline was therefore 421.2 by 230.58 um (975 steps of 0.432 um), 97,120
um2, 1.83 times as wide as tall, within 1 point of the 52% target (51.9% in
top-7e, 52.4% in release 1.0).

The pool's repairs after release 1.0 (sections already sent refused at the
head, claims by time, the header cache and the word buffer's order) took the
top's placed cells and SRAMs to 35,680 um2, 54.1% of that die outside the
lanes (run fix-1b), and a die of 427.68 by 232.74 um put them at 52.3%
(run fix-1c). The walk and the inserts then took them to 53.9% of that die
(run pool-2a). The die is therefore 434.16 by 234.9 um (1,005 steps of
0.432 um), 101,984 um2, with a band of 36.72 um, 1.85 times as wide as tall,
at 51.7% placed (run pool-2b). The lanes and the SRAM columns stay centred,
so the extra width goes to the margins east and west of them, and the extra
height to the band, where the pool's lane logic sits. The stamp and lag lifetimes and the entry inserts then took the placed cells
and SRAMs to 53.3% of that die (run pool-6c), so the band grows by two grid
steps to 41.04 um and the die is 434.16 by 239.22 um, 103,860 um2 (72,694 um2
outside the lanes), at 51.6% placed (run pool-6d). The SRAMs start at
y = 151.224 um.

Macros
~~~~~~

Lane N is the lane whose ``pcs_data[0]`` comes from port ``pcsN_data[0]``, so
the macro script finds the lanes by connectivity. SRAMs are found by instance
name: the two banks of tracker N form lane N's estimate pair, and bank k of
pool pipe k forms deskew pair k. From west to east the columns are the
estimate pairs of lanes 0 and 1, the four deskew pairs, and the estimate
pairs of lanes 2 and 3. The left SRAM of each pair is mirrored (MY),
so both face the channel with their M4 pins. The four deskew pairs are also
flipped top to bottom (R180 on the left, MX on the right), which brings
their address, enable and clock pins down to the band, beside the pool
lanes' compare logic. Upright, these pins drew the offer registers to the
die's north edge, and the compare paths missed setup (run record top-10).
Every macro sits on the 0.432 by 2.16 um grid, except that the flipped
SRAMs stand 0.024 um higher, because flipped pins land half an M4 pitch off
the tracks. Rows keep 0.5 um away from every macro.

Pins
~~~~

Pins are placed by script in a fixed order, so the order is part of the
hand-off. The lane's PCS pins run by byte, each control flag beside its byte,
with ``rx_clk`` and ``rx_rst_n`` in the middle. The top's PCS pins sit
exactly under the lane pins that they feed. The lane's ring input and output
sit at the same heights on the west and east edges, so each hop runs straight
across a channel. Vertical edges take M4 pins, horizontal edges M5.

Routing layers and the kept M7 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route M1 to M6 and the top M1 to M7. M7 tracks are 0.064 um apart. The
chip keeps one in three, at x = 0.144 + 0.192k um. The top's floorplan
removes those tracks, so the router cannot use them.

Power grid
~~~~~~~~~~

Lanes have the cell rails on M1 and M2, 0.12 um M5 straps and 0.288 um M6
straps at a 4.32 um pitch, and the M6 straps are their supply pins. The top
has the same rails and straps in its own rows and over the SRAMs, whose M4
stripes meet the M5 straps. Its M7 straps are single 0.032 um tracks, VDD and
VSS on the two free tracks of one group of three, repeated every 2.88 um. A
wider M7 wire would cover a kept track, because the kit's wide-wire spacing
is 0.072 um. The M6 to M7 vias are spaced 0.34 by 0.08 um.

Constraints
~~~~~~~~~~~

Times are in ps and loads in fF. Every clock has the specification's period
and setup uncertainty of 3%, and 8 ps of hold uncertainty. Cells and nets are
derated 5% early and late. The SRAM has only a typical view, so its delays
are derated 10% each way and its setup checks 10%.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget
     - reason
   * - top
     - ``pcsN_*``
     - input 1,150 ps after rx_clkN
     - specification
   * - top
     - ``mac_*`` outputs, ``mac_ready``
     - output 450 ps, input 400 ps
     - specification
   * - both
     - ``ring_in_*``, ``ring_out_*``
     - input and output 2,250 ps
     - specification; a lane hop is register to register, and 2,250 ps each way leaves 500 ps of 5,000
   * - lane
     - ``pcs_*``
     - input 1,150 ps
     - the top adds only its port buffer, and the lane's rx_clk pin sees the same buffer and scan mux delay
   * - lane
     - ``smp_*``, ``sec_*``, ``wreq_*``, ``meas_*``
     - output 542 ps
     - register to register with the top: the lane keeps 40% of the period
   * - lane
     - ``wrsp_*``
     - input 362 ps
     - the top's register and wire take 40%, the lane keeps 60%
   * - lane
     - ``scan_in``, ``scan_out``
     - input 362 ps, output 542 ps, each on its chain's clock
     - as the top interface
   * - lane
     - ``scan_en``
     - at most 380 ps from the pin to the flops, setup included, no hold check
     - held low in functional mode and changed only on the way into or out of shift, so it is bounded like a raw reset; the lane's share of the 700 ps from the top's port (below)
   * - top
     - ``scan_en``, ``scan_in``, ``scan_out``
     - input and output 100 ps, each on its chain's clock
     - they carry no data in this mode, and the wires to the far lanes take most of the period

Every budget counts from the mean clock arrival at the registers
(``at_mean_arrival``). Inputs are driven by BUFx4 and clock ports by BUFx8.
Outputs carry 3 fF in the lane (one flop or buffer of the top and about 20 um
of wire) and 10 fF at the top.

Every crossing between clocks has ``set_max_delay -ignore_clock_latency
700`` and ``set_false_path -hold``, and so do the raw resets from their ports.
In the lane these are rx_clk to core_clk (the write pointer and the buffer
words), core_clk to rx_clk (the read pointer and the lane enable), ring_clk to
core_clk (configuration and its toggle) and core_clk to ring_clk (status).
At the top they are ring_clk and core_clk both ways, and core_clk to each
rx_clkN. ``scan_en`` is bounded the same way in functional mode, 700 ps
from the top's port to every flop of both levels. The top's share is its
wire from the west edge to lane 3's pin, about 330 um through four
repeaters, which took 302 ps in the flat timing of top-6l. The lane keeps
the other 380 ps from its pin, setup included, for its tree to 6,345 scan
enables, and its own constraints carry that bound. The top's constraints
keep the 700 ps bound through each lane's timing view. That view's setup
arc counts from the lane's clock pin, so the top cannot state its share on
the lane pin itself, and the sum of both shares is checked by flat timing.

In functional mode ``scan_mode`` and (at the top) ``scan_clk`` are held low.
In shift mode ``scan_mode`` and ``scan_en`` are held high and one clock,
scan_clk at 10 ns, reaches every register: at the top from its port through
the clock muxes, in the lane on all three clock pins. At the top the
functional clock ports are held low in shift mode too. Synthesis builds each
clock mux with a third term that keeps it from glitching, and through that
term a functional clock would otherwise be timed as data into scan_clk's
network. Every other port has 4,000 ps each way on scan_clk.

The raw resets are bounded in shift mode as in functional mode, 700 ps from
the port with no hold check, and their paths through each synchronizer's
bypass are false there. With ``scan_mode`` high each ``ulc_reset_sync``
passes its raw reset straight to its domain, and with ``scan_en`` high every
scan flop takes its scan input, so a raw reset reaches only the
synchronizers' own stages, whose outputs the bypass ignores, and, through
the bypass, scan flops' D pins, which shift does not select. The scan shift
simulation changes every raw reset at random on each shift cycle and sees
every chain intact at both levels, and it fails on a lane copy whose rx_clk
chain hangs on ``rx_rst_n``. Before, the lane's hold repair met removal of
each raw reset against scan_clk with 55 ps of pin skew, from an input delay
of 0 at its pin: it put 14 buffers on the ring reset and took lane 3's path
to its ring synchronizers to 520 ps, and with the top's 279 ps that missed
the 700 ps recovery bound by 67 ps in flat timing (top-7l).

Scan
~~~~

After the floorplan every DFFHQN becomes the SDFH of the same drive and
flavour, keeps its name and group, and has its scan enable on ``scan_en``.
After global placement the flops of each clock are stitched into one chain
from ``scan_in[k]`` to ``scan_out[k]``, in a serpentine over horizontal bands
that starts at the scan input's side. The number of bands follows from the
flop count, and an even count ends the chain on the side where it began. A
flop whose output feeds only the next flop's data pin, through at most two
gates, is kept directly ahead of that flop. That keeps every synchronizer's
stages together in order, so no chain ends on a first stage and no first
stage drives anything but its second. The reset synchronizers use flops with
an asynchronous reset, which have no scan twin and stay off the chains.
``scan_en`` reaches the flops through the buffer tree that placement repair
builds.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` holds a placed level to these targets:
outline and aspect ratio, utilization within 1 point of the target, macros
inside the core and apart, no cell within 0.5 um of a macro, every pin on its
edge and no higher than the level's top layer, supply pins on that layer, at
the top the lane row, channels, SRAM pairs and the free M7 tracks, and for
every chain its length, its single clock, its synchronizers kept in order and
its end at ``scan_out``. Utilization is counted as in the figures: a lane's
cells over its core, and the top's own cells and SRAMs over its die less the
four lane footprints. The check fails on a lane DEF in which one PCS pin has
moved to the north edge, and on one crowded to 60%.

The CI gate in ``tools/flow_check.tcl`` reads each mode's SDC on the placed
lane and fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. It fails on
``tests/cases/flow_check_unmatched.sdc``. The equivalence checker then proves the placed lane
equal to the RTL, with ``scan_en`` held low and the scan outputs left out.

Open points
~~~~~~~~~~~

These were seen in the trial and top runs. All but the last are settled:

- The reset synchronizer's scan bypass and the clock mux were first built by
  synthesis as glitch-free OA222 gates with a third, consensus term, which
  case analysis on ``scan_mode`` cannot cut. Both are now built from explicit
  AO22 and inverter cells in their wrappers, as the clock gate wrapper does
  with its ICG, so the raw resets and functional clocks stop at them.
- ``scan_en`` crosses the top from the west edge to lane 3, about 330 um.
  With 700 ps from the port at both levels its flat delay was 733 ps in
  top-6l, since the lane's tree took 431 ps. The bound is now split as
  above, 380 ps in the lane.
- The deskew pool's compare and adder paths need sizing and buffering before
  they come near the period, so the top repairs setup right after detailed
  placement, before the tree. Its placed timing is read after that repair.
- Synthesis warns that reads of the pool lane's six-slot arrays
  (``entry_valid``, ``entry_resolved``, ``entry_base``, ``entry_index``,
  ``entry_contrib``) can pass their end. Every index is ``fifo_head``,
  ``fifo_tail`` or ``offer_from``, or ``slot_plus`` of one of them, which
  wraps below 6. The two pointers are reset to 0 and only ever take
  ``slot_plus`` of themselves, and ``offer_from`` loads ``fifo_head`` or the
  slot after it, so no index reaches 6 or 7. An assertion in
  ``ulc_pool_lane`` checks all three in simulation, and it fired on a
  copy whose slot wrap was taken out (run one_prb).
- The top exceeds its planned size, as the deskew pool section says.

Closure steps
~~~~~~~~~~~~~

After detailed route the top runs a scripted ECO on the extracted layout:
setup by sizing and threshold swaps, hold in both modes with both loaded,
and a new route for every net of a cell that changed or moved. The lanes are
closed without one. The top's M6 straps stop 0.5 um short of each lane, since
cut at the lane's edge they can end closer to a lane's M6 pin than the
spacing rule allows.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit a2acc49. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. One change
has been made since: the deskew pool's header-claim fix, because the
directed runs ``header_claim``, ``header_claim_gap`` and
``header_claim_wait`` failed on the frozen pool (17 PRBs sent as zeros, and
a lane that sat out a section shut out of the next seven). It touches only
``ulc_deskew_pool``, ``ulc_pool_lane`` and ``ulc_pool_tail``. A second
change fixes the pool lane's word buffer, because verification of release
1.0 found a lane's buffer overflowing in line-rate traffic with spread links,
and 9 of 332 traffic runs overflowed on the release (run record buffer-1).
It touches only ``ulc_deskew_pool``, ``ulc_pool_lane`` and
``ulc_pool_pipe``. With it come the other mends of the defects found in
verification of release 1.0, each with a directed run that fails on the
release: the pool refuses at the head a section already sent (``sent_twice``,
``late_lane``, ``late_lane_short_age``, ``claimed_time_forgotten``), a lane
may claim at the head with a section later than every time claimed for its
eAxC (``leader_lost_section``, ``lane_enters_ahead``, ``lane_returns_ahead``),
a lane's cached header is dropped once the tail has freed its section
(``cache_wrap``), and the lane's unpacker ends a skipped section cut short at
once (``skipped_cut``). They touch ``ulc_deskew_pool``, ``ulc_pool_lane``,
``ulc_pool_tail``, ``ulc_unpacker``, ``ulc_expander`` and
``ulc_lane_front``. A third change adds the walk and the inserts, because
the directed runs ``lost_frame``, ``lost_frames`` and ``leader_loss`` failed
on the pool (a lane shut out until the links paused, and sections lost on the
leading link dropped at every lane). It touches ``ulc_deskew_pool``,
``ulc_pool_lane`` and ``ulc_pool_tail``. A fourth change revises the head
claims, because six directed runs failed on the pool with the walk and the
inserts: a lagging lane claimed at the head and passed its own later sections
(``lagging_at_head``, ``lagging_walk_at_head``), one corrupt frameId or a
paused stream blocked its eAxC (``corrupt_frame_id``, ``paused_stream``), the
lagging lanes walked past their own sections after the leading link's receive
reset (``leader_rx_reset``), and a late lane sent sections of the latest time
again (``late_lane_one_time``). It touches ``ulc_deskew_pool`` and
``ulc_pool_lane`` (section Deskew pool: walk and inserts). A fifth change,
in ``ulc_pool_lane`` only, places a lane found in the cycle of its next
descriptor after that section, keeps the last word of a section placed a
beat before its end, shortens a walk step to five cycles, and adds the
header lookahead, because the directed runs ``lost_frame_backpressure`` and
``buffer_overflow_ppm`` failed (a lane left out of 78 sections after a lost
frame, a word dropped uncounted, and searches that outgrew the word buffer;
run record pool-4).

A sixth change adds the header stamps and the lanes' lags, by which a lane
that finds nothing tells a section lost on the leading link (it inserts it)
from sections lost on its own link (it claims at the head), because nine
directed runs failed on the signed-off RTL of pool-4: a lane that had just
entered claimed a section still in the pool (``entering_lane_repeat``),
lagging lanes passed their own sections after one or two sections lost on
the leading link (``leader_loss_two``, ``leader_loss_pair_stream``,
``leader_loss_near``), a section lost on the leading link with no later
section of its eAxC among the compares was dropped at every lane
(``leader_loss_interleaved``), sections that the other lanes delivered were
lost or sent as zeros after the leading link's receive reset
(``leader_reset_gap``, ``leader_reset_start``), and a leading lane that lost a
frame stayed out of every later section under MAC back-pressure
(``leader_lost_frame_backpressure``, two seeds). With it, an open insert passed
at the head is followed until it settles, and two adders leave the header
claim's path (the head section's end and the room for a reservation are
taken a cycle ahead), the lanes ask for claims from a register, and a
lane waits in the first cycle after a descriptor, so the pool checks only the
lanes' key registers and no longer the incoming keys. The pool's insert list
is declared ahead of the lanes that read it, because the synthesis front end
read it there as an implicit one-bit net, so the synthesized lanes of every
earlier layout never saw an insert. It touches ``ulc_deskew_pool``,
``ulc_pool_lane``, ``ulc_pool_pipe`` and ``ulc_pool_tail`` (run record
pool-5).

A seventh change keeps every stamp and lag that the pool compares within
16,384 cycles of its claim, gives a lane without a lag an entry insert, and
lets an insert leave the list once every lane has joined it, because eight
directed runs failed on the signed-off RTL of pool-5: after a pause of 32,768
to 65,535 cycles every claim was taken as an insert and sections were lost
(``pause_after_burst``, ``pause_after_burst_drift``, ``pause_after_stall``), a
lane that entered behind a section lost on the leading link sent sections
twice (``entering_behind_loss``), a frame of seven sections lost on the
leading link lost the last three (``leader_lost_long_frame``), and after a
pause of 115 us with links 200 ppm apart a section went out with the leading
lane alone (``drift_pause_loss`` with three seeds). It touches
``ulc_deskew_pool`` and ``ulc_pool_lane`` (run record pool-6).

The lane's outline is 72.144 by 108 um (7,791.6 um2). The top's die is
434.16 by 239.22 um (103,860 um2; 72,694 um2 outside the four lanes), with a
41.04 um band (section Top outline above).

Deskew pool: walk and inserts
-----------------------------

Two cases of the pool's first version are handled by a walk and by inserts (design review rows S3 and S2). The interface specification (section Deskew pool) gives the rules. This section gives the reasoning and the bound.

A lane that lost sections finds its next section beyond its four compares. It walks: the search goes on from the fourth compare, one header at a time, with no limit and without passing anything, and each new descriptor resumes it where the last one stopped, after one compare at the lane's position. That compare catches the lane's next section where the one before was missing from the pool. The sections at the lane's position wait for it meanwhile, as they did before. A walk that reaches the head waits there, so a walking lane a few cycles ahead of the lanes that claim its next sections still finds them. Once the tail has moved the lane's position, the lane makes that compare only where the header at its position is at hand (head or tail register, or one of the lane's kept headers). At positions that the tail moves, a header read for every descriptor would take half of the walk's reads, and a walk at line rate would then never catch up (``lost_frames``). The compare still catches a lane whose walk has run past its own next section, as after the leading link's receive reset, where the tail moves the three lagging lanes onto the section that they deliver next.

The walk reads a header every ``W`` cycles. From a grant in cycle ``g`` the pipe reads the SRAM and returns the header in ``g + 3``. The lane compares in ``g + 4`` and, where the compare steps on, asks for the next header in that same cycle from the header's PRB count, so the next grant comes in ``g + 5`` at the earliest. A step to where the walk stopped, past an insert or onto a header in the head or tail register asks a cycle later. In ``lost_frames`` ``W`` averaged 5.51 (382 reads, 8 at most), in ``lost_frame`` 5.37 and in ``lost_frame_backpressure`` 5.35 (run record pool-4). At six cycles a step, ``W`` averaged 6.1 to 6.2 in the back-pressure runs, and seed 24 of 48 missed the bound below by one section. A header read waits in its pipe behind header writes, flushes, the adds of nearly full lanes, delayed writes to its bank and the reads of walking lanes with a lower number. A bounded model check of the four pipes with data at line rate found waits of up to 11 cycles with one lane walking (``W`` = 16), and no upper bound was proven. A walk whose ``W`` exceeds the section interval ``T`` does not catch up. The bound below is stated for ``W`` = 6, which leaves every walk of the runs about half a cycle a step.

Counting the four sections compared before the walk starts, a lane that lost ``d`` sections and then receives one every ``T`` cycles compares its ``k``-th descriptor after the loss in time, with ``k = ceil((d + 4) W / (T - W)) + 1``. The bench asserts that the lane adds to every section from its ``k``-th on, and that those sections leave without waiting ``AGE_LIMIT`` for it:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 18 32

   * - run
     - ``d``
     - ``T`` (cycles)
     - ``k`` (``W`` = 6)
     - lane placed again at descriptor
   * - ``lost_frame``
     - 43
     - 12.4
     - 46
     - 33
   * - ``loss``
     - 46
     - 13.4
     - 42
     - 29
   * - ``lost_frames``
     - 215
     - 12.4
     - 207
     - 172
   * - ``lost_frame_backpressure``
     - 43
     - 12.3
     - 46
     - 33

A section that the leading link lost never enters the pool through that lane. A lane in step knows the order of its own link, and every link carries an eAxC's sections in time order. Where a compare shows a section of the lane's eAxC with a later time, the lane's section comes before that one on every link. The ring is in first-arrival order, so the lane's section is not at or after that section, it is not between the lane's position and that section (the lane compared them), and it is not before the lane's position, where the lane has passed everything. So it is missing, and the lane claims it at the head as an insert and keeps its position. The other lanes find it by key in a list of four inserts, which the pool compares with each lane's key, and join it. An entry stays until every expected lane has inserted or joined it, or has passed the section at which the inserting lane stood, so a lane that still has the section to deliver cannot make a second copy. The lagging lanes stand at one position for every section of a frame that the leading link lost, so without the joins no entry would leave the list before a fifth section of that frame was refused (``leader_lost_long_frame``). With them an entry leaves once the last lagging lane has joined it, a few cycles after the insert, and the list holds only the inserts that lanes are still to join. An insert earlier than the latest time of its eAxC among the sections sent in full is refused. That catches a copy whose time was corrupted to an earlier one, and a lane later than ``AGE_LIMIT``. A lane whose position the tail has moved makes no insert, since its position no longer tells what it has passed. Searches pass an insert without counting it, so a leading lane whose position fell on an insert still leads. The lane decides two cycles after each compare, from the key and stamp it registered and then from a registered result, so the time and stamp compares stay off the search's and the claim's paths, and an insert is claimed a few cycles after the descriptor while the lane still holds the section's first words.

The same-eAxC reasoning needs a later section of the lane's eAxC among its four compares, which eight eAxCs in symbol order seldom give, and it cannot judge a search that reaches the head. Stamps give the same proof for any section. Each header carries the cycle in which the claiming lane's descriptor arrived, less that lane's lag, so the stamps follow the timing of one link. A lane measures its lag at every placement by key, and its descriptor's expected stamp is then the stamp that its section carries if it is in the pool, to within the spread of a descriptor's arrival behind its link. Where the lane compares a section stamped more than 8 cycles later than that, the section came after its own on the stamping link. Every link carries the sections in one order, so the lane's own section would lie before that one in the ring, and the lane compared everything from its position: the section is missing, and the lane inserts it. A search that reaches the head where the last stamp is at most 8 cycles later than the expected stamp is level with the head or ahead of it. Its section is not in the pool yet, and the sections that it passed came before its own on its link, so it lost them, and it claims at the head and passes them. Where the expected stamp is more than 8 cycles later than the last stamp, this holds before the lane compares anything, so it goes to the head at once and a lane that lost a frame while it led is placed again by its first section after the loss, with no walk (``leader_lost_frame_backpressure``). It still compares the open head section, which another lane may have claimed with its key in the cycles that the last stamp takes to reach the lane. The band must exceed the arrival spread, which is a word (2.8 cycles) for the start character's place in the word and a cycle of the clock crossing, and the drift between placements, and stay below the time between two sections of a link (12.4 cycles for one-PRB sections at line rate). Eight cycles meet both. Links 200 ppm apart drift by 3.3 cycles in 16,384 cycles, so a lane forgets its lag 16,384 cycles after it was last measured or confirmed by a claim at the head, and after a longer pause it searches as a lane without a lag (below) until its first placement by key measures the lag again (``drift_pause_loss``).

Stamps and the cycle count are 16 bits wide, and a difference of two stamps is read as signed, so no stamp may be compared with another that is 32,768 cycles or more away. The last stamp is forgotten 16,384 cycles after the claim that set it, on a count of its own, because inserts restart the idle count of the claimed times without setting the last stamp (``pause_after_burst``). A header's stamp is read against the lane's expected stamp, which follows the cycle count within its lag of 4,095 cycles at most. Sections enter the ring in claim order and leave within ``AGE_LIMIT`` (at most 4,095 cycles) unless the MAC holds them, so the pool watches only its oldest one: while the tail section's stamp is 16,384 cycles old or more, the pool is old and the lanes use no header stamp, until the tail has passed every section claimed before that moment, and again from the head of that moment if that took 12,288 cycles or more. Every section left then was claimed less than 12,288 cycles ago, and its stamp is younger than 16,384 cycles even with the largest lag (``pause_after_stall``).

A lane that enters the expected set has no lag, and its timing may differ from the stamps by up to the 2.7 us spread. It claims at the head only a section that cannot be in the pool: one with a time later than every time claimed for its eAxC, or one whose time is not earlier where its search compared the whole pool from the oldest section. Its searches resume where the last one was cut off, so that a lane that enters ahead reaches the head, but start again from the oldest section after a search that reached the head and was refused there, because its next section may lie anywhere in the pool (``entering_lane_repeat``). Where another lane already has a lag, its first section that reaches the head is claimed as an insert, an entry insert: the lane keeps its position, stays without a lag, and its next search starts again from that position, which for a lane that has just entered is the oldest section. A lane that entered behind the leading link and whose first section the leading link lost then finds its next section in the pool by key and measures its real lag, where a first claim with lag 0 had sent it to the head past its own sections (``entering_behind_loss``). An entry insert is anchored at its own header, since the lane's position says nothing, and stays listed until the other lanes have joined or passed it. An insert whose anchor the tail has freed is anchored at its own header too, because a lagging lane a few cycles behind may still be on its way to it, and it leaves the list at the latest once the tail has sent it. A lane that entered ahead finds nothing with its next section either, and claims that one at the head. Its claim gives it lag 0, and, where another lane already has a lag, its claims and its entry insert carry an entry mark for 4,096 cycles or until it is placed by key. The entry insert marks the last claim, but its stamp, which is the lane's own count, does not become the last stamp, because it would read as later than every expected stamp of a leading lane whose lag is not 0. A lane that has just entered and is placed in another lane's entry insert goes on as after its own. A lane that has a mark pending, from a marked claim of another lane until its own next placement or claim, takes a marked last claim as later than its expected stamp. The lanes behind a lane that came back ahead therefore insert the sections that it lost rather than pass its claims (``leader_reset_start``, ``leader_reset_gap``), and their first placement on one of its sections takes over its timing. The mark is pending only until then or until the lane's own insert, because after that the lane's lag is measured on the new timing, and a lane that leads never sees its own marks. A leading lane that meets another lane's entry insert therefore inserts at most its next section and then claims as before. Marks count only at the head and not in the four compares, where a marked section that the lane passes on its way to its own would otherwise start an insert.

A time earlier than the latest claimed one does not prove that a section was sent. A single frameId corrupted to a later value (its FCS is wrong, but the frame has already passed on) makes the real sections of that eAxC look earlier until their time passes it, and a stream that pauses for more than 128 frames comes back with a time that counts as earlier. Times therefore refuse a head claim only for lanes that may carry a section sent already: a lane whose position the tail has moved, which is later than ``AGE_LIMIT``, and a lane that has just entered. A late lane's section with the latest claimed time was claimed by the other lanes first, so for such a lane an equal time is refused too, and two sections of one eAxC and time are no longer sent twice. A lane in step finds every section that is still in the pool, and the keys of the last section claimed for each eAxC and of the last four sent catch a link that repeats a section.

A search that outgrew the lane's word buffer adds nothing to its section. A header that it claimed got no samples from it, and its next claim closed that section with no PRB claimed, so a section that the other lanes still delivered went out as zeros. Such a search now claims nothing and drops its section, and so does a search whose buffer holds five words or more, because its words then overflow in the cycles before its first PRB claim resolves them, and it would sit out the section that it claimed. Where that lane was leading, the section then reaches the pool as the other lanes' insert (above).

The walk and the inserts take the top from 52,327 to 52,900 um2 in synthesis, and its placed cells from 53.9% of the 99,538 um2 die outside the lanes to 51.7% of the new die (run record pool-2). Directed runs check them, each failing on release 1.0: ``lost_frame`` and ``lost_frames`` (one and five frames of 43 one-PRB sections lost on one link), ``loss`` (a frame of 46), and ``leader_loss`` (every sixth frame lost on the leading link 1 us ahead, three inserts and six joins).

Verification plan
-----------------

The interface specification and a reference model come before the RTL. The self-checking testbench ``ulc_top_tb`` is written from the specification by someone other than the RTL's author, and tests each lane where it stands. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - traffic and checks
     - review rows
   * - ``workload``
     - line-rate traffic on all four links with arrival spread, prints ``FIGURE mre_per_s`` (at least 734) and gives the activity for power
     -
   * - ``spread``
     - one link 2.7 us late and the others at ±100 ppm, 10-PRB and full-carrier sections, no drops, ``POOL_HIGH_WATER`` read back
     - R1, R8, S1
   * - ``one_prb``
     - back-to-back one-PRB and two-PRB sections at line rate and +100 ppm, no overflow, ``EB_HIGH_WATER`` printed, frames cut so that they end on every byte of a word, skipped sections and status counters past 512
     - R2, R8
   * - ``fields``
     - sectionIds 17 and 42 on one eAxC and symbol, rb 1, numPrbu 0, symInc, VLAN tags, a DMRS symbol with eight eAxC sections at PRB 0 and one mid-band on a flat channel without noise, PRB maxima of ``2^(8+e) - 1`` for every exponent, ``CARRIER_PRB`` 300 with a numPrbu 0 section and ``MEAS_SHIFT`` 0
     - R3, R7, R10
   * - ``loss``
     - a section lost on one link and on the leading link, a lost frame of one-PRB sections, a reordered pair
     - R5, S2, S3
   * - ``backpressure``
     - ``mac_ready`` low for 10 us with 1 us of spread, counters against the scoreboard
     - R5
   * - ``rst_rx``
     - each rx reset alone in mid-traffic at every pointer value, ``rx_rst1_n`` held 100 us with the lane enabled, an access in the first cycle after release
     - R5, R6, S4
   * - ``rst_core``
     - core reset alone in mid-traffic, initial estimates, weight 2048 during initialization, an access in the first cycle after release
     - R6, S5
   * - ``rst_ring``
     - ring reset alone at both toggle parities, configuration kept, an access in the first cycle after release
     - R6
   * - ``ring``
     - reads and writes at every node, back-to-back packets, an address with no register, a packet that finds no node
     -
   * - ``bad_frames``
     - every rejected header field, bad FCS with a flipped frameId and a flipped startPrbu, truncated frames
     - R5
   * - ``random`` (seed 5)
     - random traffic on a second seed, mantissas of -256 counted against the model
     - R10

The project's own scripts cover what the bench and sign-off do not:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - script or run
     - figure
     - review rows
   * - ``sim_eb_depth``
     - the one-PRB traffic at ``EB_DEPTH`` 8 and 24, same output and no overflow
     - R2
   * - ``sim_latency``
     - combine latency over every PRB with the lanes aligned at line rate, frames starting in both halves of a word, with and without VLAN tags, maximum against 32
     - R4
   * - ``sim_tracker_bound``
     - weight reads and updates into one bank at every offset from 0 to 11 and sections of even PRBs only, worst operation against 12
     - R9
   * - detailed route of the top
     - global and detailed route of the whole top with its 16 SRAMs and their channel logic, pin access and router violations, then sign-off's drc, lvs and routing checks, recorded in runs/
     - R11
   * - trial top placement
     - top placement and global route with the lane abstracts, then sign-off's timing group, a buffer at every switching port and every rx_clk net routed, recorded in runs/
     - R12

Further scripts run a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, and flat timing across both levels. Others measure the targets that sign-off does not: SLVT share, insertion delay and skew across levels, pointer-bus spread and delay, utilization, channel widths, latency and the tracker bound. Sign-off runs at both levels with the specification's limits. Each of these has run, and runs/ records the result (verification-1, lane-signoff-5, top-6).
