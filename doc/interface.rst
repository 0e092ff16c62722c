Interface specification
=======================

Parquetry-ULC takes four 25GBASE-R receive streams that carry the same O-RAN uplink sections from four radio units, and sends one combined stream to the DU-facing MAC. This page fixes what is seen at the ports and in the registers of both levels, the data formats, and the outcome wherever two requests meet on one resource. The floorplan, clocking and budgets are derived in the plan.

Byte order on every 64-bit bus is the XGMII one: byte k of a beat is ``data[8k+7:8k]`` and byte 0 is first on the wire. Multi-byte header fields are big-endian on the wire, as in the eCPRI and O-RAN documents.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.10592 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - recovered clock of link N, 390.625 MHz ±100 ppm
   * - ``rx_rst0_n`` .. ``rx_rst3_n``
     - in
     - 1
     - async
     - reset of link N's receive domain
   * - ``pcsN_data``
     - in
     - 64
     - rx_clkN
     - one 25GBASE-R word per cycle, XGMII style
   * - ``pcsN_ctrl``
     - in
     - 8
     - rx_clkN
     - ``pcsN_ctrl[k]`` marks byte k as a control character
   * - ``mac_data``
     - out
     - 64
     - core_clk
     - output frame bytes
   * - ``mac_keep``
     - out
     - 8
     - core_clk
     - valid bytes, contiguous from byte 0; not all ones only on a last beat
   * - ``mac_last``
     - out
     - 1
     - core_clk
     - last beat of a frame
   * - ``mac_valid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``mac_ready``
     - in
     - 1
     - core_clk
     - MAC accepts the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - 200 MHz configuration ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring symbol
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - marks the first symbol of a ring packet
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring symbol
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - framing bit
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk at every clock root and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 14
     - scan_clk
     - chain inputs: ``3N+k`` is lane N's chain k, 12 the top's core_clk chain, 13 its ring_clk chain
   * - ``scan_out``
     - out
     - 14
     - scan_clk
     - chain outputs, numbered as ``scan_in``

``mac_valid``, ``mac_data``, ``mac_keep`` and ``mac_last`` follow the usual valid/ready rule: a beat moves in a cycle where ``mac_valid`` and ``mac_ready`` are both high, and once ``mac_valid`` is high the beat holds until it moves. ``mac_valid`` may fall between two beats of one frame, because sections are sent as their PRBs complete. The MAC must buffer a frame or accept gaps. ``mac_valid`` does not wait for ``mac_ready``.

Lane ports
----------

Every lane port is driven from or captured by a flip-flop inside the lane. The top connects lane N's ports to its own flops, to the top's port buffers (``pcs``, ``rx_clk``, ``rx_rst_n``), or to its neighbours in the ring.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``rx_clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks; in shift mode all three carry scan_clk
   * - ``core_rst_n``, ``rx_rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - raw resets, each synchronized inside the lane
   * - ``pcs_data``, ``pcs_ctrl``
     - in
     - 64, 8
     - rx_clk
     - as at the top
   * - ``smp_valid``
     - out
     - 1
     - core_clk
     - a beat of two weighted REs
   * - ``smp_data``
     - out
     - 64
     - core_clk
     - ``[15:0]`` RE 0 I, ``[31:16]`` RE 0 Q, ``[47:32]`` RE 1 I, ``[63:48]`` RE 1 Q, two's complement
   * - ``smp_prb_first``, ``smp_prb_last``
     - out
     - 1
     - core_clk
     - first and last of the six beats of a PRB
   * - ``smp_sec_last``
     - out
     - 1
     - core_clk
     - last beat of a section
   * - ``sec_valid``
     - out
     - 1
     - core_clk
     - section descriptor
   * - ``sec_frame``, ``sec_subframe``, ``sec_slot``, ``sec_symbol``
     - out
     - 8, 4, 6, 6
     - core_clk
     - frameId, subframeId, slotId and the section's symbol (symbolId after symInc)
   * - ``sec_filter``
     - out
     - 4
     - core_clk
     - filterIndex
   * - ``sec_eaxc``
     - out
     - 3
     - core_clk
     - eAxC index, ``ecpriPcid[2:0]``
   * - ``sec_section_id``, ``sec_rb``, ``sec_sym_inc``
     - out
     - 12, 1, 1
     - core_clk
     - sectionId, rb, symInc
   * - ``sec_start_prb``, ``sec_num_prb``
     - out
     - 10, 9
     - core_clk
     - startPrbu, PRB count (numPrbu, with 0 decoded to the carrier width)
   * - ``sec_comp_hdr``
     - out
     - 8
     - core_clk
     - udCompHdr as received
   * - ``wreq_valid``, ``wreq_eaxc``, ``wreq_prb``
     - out
     - 1, 3, 9
     - core_clk
     - weight request for one eAxC and PRB
   * - ``wrsp_valid``, ``wrsp_weight``
     - in
     - 1, 16
     - core_clk
     - weight response, in request order
   * - ``meas_valid``, ``meas_eaxc``, ``meas_prb``
     - out
     - 1, 3, 9
     - core_clk
     - noise measurement of one eAxC and PRB
   * - ``meas_power``, ``meas_kind``
     - out
     - 16, 1
     - core_clk
     - measured power; kind 1 for a guard PRB, 0 for DMRS pilot differences
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - ring from the previous node (west edge)
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - ring to the next node (east edge)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - scan_clk
     - chain 0 core_clk, 1 rx_clk, 2 ring_clk

The lane-to-top interface has no back-pressure. The top takes every beat, descriptor, request and measurement in the cycle it is valid. ``sec_valid`` comes at least one cycle before the first ``smp_`` beat of its section and after the last beat of the previous section, so the top pairs beats with descriptors by order alone. After each descriptor the lane sends exactly six beats for every PRB of the section.

Samples wait for their PRB's weight in a sample FIFO of 34 REs (17 beats), with a queue of four section descriptors. Legal traffic never fills either, because weights arrive within 12 cycles. Should the FIFO fill, the beats that do not fit are counted in ``SAMPLE_DROPS`` and sent as zero beats at the end of their section, so every section still has six beats per PRB. The section's kept beats move up to fill the gap, and each is weighted with the weight of the PRB whose place it takes. A descriptor that finds the queue full loses its whole section, nothing is sent for it, and its beats are counted in ``SAMPLE_DROPS`` too. Weights arrive within 12 cycles at every legal input rate, so ``SAMPLE_DROPS`` stays 0 for any traffic the links can carry, and the register is a fault indicator.

Weight requests are credited. A lane has at most four requests outstanding, sends at most one request in any six cycles, and sends a section's first request in the cycle after the section header is parsed. The top answers every request with exactly one response, in order. A lane sends at most one measurement in any six cycles.

Receive format
--------------

A frame on ``pcs_data`` starts with the start character (0xFB, control) in byte 0 or byte 4 of a word, followed by six preamble bytes (0x55) and the SFD (0xD5). It ends with the terminate character (0xFD, control) in any byte. The next frame may start at the first byte 0 or byte 4 after the terminate character, in the same word or the next, so frames need no idle byte between them. Idle (0x07) and error (0xFE) are the other control characters. Between start and terminate a frame carries:

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - accepted values
   * - destination and source address
     - 12
     - any
   * - VLAN tag (optional)
     - 4
     - TPID 0x8100, any TCI
   * - EtherType
     - 2
     - 0xAEFE (eCPRI)
   * - eCPRI common header
     - 4
     - revision 1 in the top nibble of the first byte, whose low nibble (reserved bits and the concatenation bit) is ignored, message type 0 (IQ data), payload size. Only the first eCPRI message of a frame is parsed.
   * - ecpriPcid, ecpriSeqid
     - 4
     - ``ecpriPcid[15:3]`` equal to the lane's ``PCID_MATCH``; ``ecpriPcid[2:0]`` is the eAxC index
   * - O-RAN U-plane common header
     - 4
     - dataDirection 0 (uplink), payloadVersion 1, filterIndex, frameId, subframeId, slotId, symbolId
   * - sections, each: section header
     - 6
     - sectionId, rb, symInc, startPrbu, numPrbu, udCompHdr 0x91 (9-bit BFP), one reserved byte
   * - sections, each: PRBs
     - 28 each
     - udCompParam (exponent in the low nibble), then 12 REs of 9-bit I and 9-bit Q, most significant bit first
   * - FCS
     - 4
     - CRC-32 of the frame from the destination address on

The layouts follow the eCPRI specification (section 3.2.4.1, IQ data) and the O-RAN Control, User and Synchronization Plane specification (section 6, U-plane messages, with the section header in its dynamic form, udCompHdr present). Sections follow one another until the eCPRI payload size is used up or the frame ends, whichever comes first, and a section cut by either is completed with zero samples. A PRB count of 0 stands for the carrier width ``CARRIER_PRB``. With rb 1 the section's PRBs are every other one, ``startPrbu + 2k``. Each section with symInc 1 adds one to its own symbol and to that of every later section of the frame.

A control character other than terminate ends a frame with no FCS check. The preamble bytes are not checked. Only the first section's udCompHdr is checked, and later sections are taken as 9-bit BFP. A payload size under 14 bytes drops the frame. A section that is both truncated and skipped is counted only as skipped. Because the parser is cut-through, the FCS bytes of a frame cut inside a section are taken as section bytes, and an RE that is not fully received is zero. The zero fill of a cut section runs at one beat a cycle and holds back the next frame meanwhile, so a cut early in a long section at line rate can overflow the elastic buffer and cut later frames too. A skipped section is not filled.

The carrier has at most 274 PRBs, numbered from 0, and ``CARRIER_PRB`` above 274 is taken as 274. A section with a PRB at or beyond ``CARRIER_PRB`` is skipped whole: its bytes are read and nothing is sent for it, and it is counted in ``SECTIONS_SKIPPED``. The frame's later sections are parsed as usual. A section of no PRBs (PRB count 0 with ``CARRIER_PRB`` 0) is skipped and counted the same way. A write to ``CARRIER_PRB`` takes effect from the next section header that the parser reads once the write has reached the core_clk domain (section Configuration ring).

A frame whose EtherType, eCPRI revision or message type, ``ecpriPcid`` match, dataDirection, payloadVersion or udCompHdr is wrong, or whose bytes (FCS included) end before its first section's udCompHdr, is dropped before its first section and counted in ``FRAMES_DROPPED``. The parser is cut-through, so a frame whose FCS is wrong has already passed on. It is counted in ``FCS_ERRORS`` and nothing else happens. A frame that ends inside a section (truncated, or cut by the elastic buffer's full check) completes that section with zero samples, which are weighted and measured like any others, and is counted in ``SECTIONS_TRUNCATED``.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - quantity
     - format
     - rule
   * - received mantissa
     - 9-bit two's complement
     - ``m``, with the PRB's exponent ``x`` (0 to 15)
   * - expanded sample
     - 16-bit two's complement
     - ``s = sat16(m * 2^x)``, so exponents above 7 can saturate
   * - noise estimate
     - 16-bit unsigned
     - estimated noise power of one eAxC and PRB, in the units of ``meas_power``
   * - weight
     - 16-bit unsigned
     - ``w = W(e)``, below
   * - weighted sample
     - 16-bit two's complement
     - ``floor((s * w + 2^15) / 2^16)``
   * - pool sum
     - 18-bit two's complement
     - sum of the weighted samples of the lanes that delivered the RE
   * - output mantissa
     - 9-bit two's complement
     - recompressed from the pool sums of one PRB, below

``sat16`` limits to -32768 and 32767. ``floor`` rounds towards minus infinity.

Noise measurement
-----------------

A lane measures noise on every symbol that its ``DMRS_MASK`` marks, once for each PRB of each section, and sends one ``meas_`` word per PRB when the PRB's last beat has passed. Nothing is measured on other symbols.

A guard PRB is one whose number ``p`` is below ``GUARD_LO`` or at least ``GUARD_HI``. Its power is the sum over its 12 REs of the expanded samples, ``G = sum(I^2 + Q^2)``, and ``meas_power = min(65535, floor(G / 2^MEAS_SHIFT))`` with ``meas_kind`` 1.

Every other PRB is measured from its six DMRS pilots, on subcarriers 0, 2, 4, 6, 8 and 10 (configuration type 1, CDM group 0). Pilot ``j`` of PRB ``p`` carries the QPSK symbol of index ``n = 6p + j`` of the sequence of the 3GPP specification *NR; Physical channels and modulation* (section 6.4.1.1.1.1, PUSCH without transform precoding), whose real and imaginary signs are ``a = 1 - 2c(2n)`` and ``b = 1 - 2c(2n+1)``. ``c`` is the Gold sequence of section 5.2.1 of that specification, with

``c_init = (2^17 * (14 * n_s + l + 1) * (2 * N_ID + 1) + 2 * N_ID + N_SCID) mod 2^31``

where ``n_s = 2 * subframeId + slotId`` (30 kHz), ``l`` is the section's symbol, and ``N_ID`` and ``N_SCID`` are the lane's registers. The cover is removed without scaling, ``z_j = (I a + Q b) + i (Q a - I b)``, adjacent pilots are differenced, ``d_j = z_(j+1) - z_j`` for ``j`` from 0 to 4, and

``P = sum over j of (Re(d_j)^2 + Im(d_j)^2)``

``Q = min(2^20 - 1, floor(P / 2^MEAS_SHIFT))``, ``meas_power = min(65535, floor(Q * 19661 / 2^15))``, with ``meas_kind`` 0.

The factor 19661/2^15 (0.6) brings the DMRS figure to the guard figure's scale. Both then read 12 times the per-RE noise power divided by ``2^MEAS_SHIFT``, because each difference carries four times the noise power of an RE and there are five of them. With a flat channel and no noise every difference is zero.

Estimates and weights
---------------------

The top keeps one estimate for every lane, eAxC and PRB. Each ``meas_`` word updates its entry by the first-order recursion

``e' = e + floor((m - e) / 2^ALPHA)``

with ``m`` the measured power and ``ALPHA`` the top's register. The weight is the reciprocal of the estimate, read from a 128-entry table:

- ``e`` of 0 is taken as 1, and ``n`` is the position of its leading one (0 to 15).
- ``f = floor(e * 2^7 / 2^n)``, from 128 to 255.
- ``T(f) = floor(2^22 / f)``.
- For ``n`` up to 7, ``W = min(65535, T(f) * 2^(8-n))``. For ``n`` of 8 or more, ``W = floor(T(f) / 2^(n-8))``.

So ``W(e)`` is about ``2^23 / e``, with an error under 0.8%, and every estimate below 128 gives 65535.

After a core reset every entry of every lane holds the initial estimate 4096 (weight 2048) before any request is served. The top writes it into all 137 words of all eight estimate SRAMs in parallel, which takes 137 cycles. In that time weight requests are answered with 2048 and measurements are discarded.

Each lane's entries live in two SRAMs: even PRBs in bank 0 and odd PRBs in bank 1, at word ``p/2`` (rounded down), with eAxC ``k`` in bits ``[16k+15:16k]``. A bank takes one operation a cycle. Where a weight read and an update read want the same bank in one cycle the update read goes first. An update's write-back waits in a one-word buffer for a cycle in which its bank is free. A read of the word in that buffer takes the buffered value. A weight request and a measurement of the same entry that arrive within 12 cycles of each other may be served in either order. Otherwise the later one sees the earlier one's outcome. A DMRS symbol's own measurements come after its weight requests, so it is weighted by the estimate from before its own update. Every operation completes within 12 cycles of its request (the plan derives the bound).

Combining and recompression
---------------------------

The top adds the weighted samples of every lane that delivers a section into one pool sum per RE. It sends each PRB once every expected lane has delivered it or has passed it (below), or once it has waited ``AGE_LIMIT`` cycles since its age stamp (below). A lane is expected while its bit in ``LANE_ENABLE`` is set and its receive domain is out of reset. ``LANE_ENABLE`` and each lane's ``CTRL`` are set together. A lane that is expected but sends nothing holds every PRB for ``AGE_LIMIT`` cycles.

The 24 pool sums ``v`` of a PRB (12 REs, I and Q) are recompressed with one exponent:

- ``u = v`` for ``v >= 0``, else ``u = -v - 1``. ``U`` is the bitwise OR of the 24 values of ``u``.
- ``x = max(0, L - 8)``, where ``L`` is the bit length of ``U`` (0 for ``U = 0``), so ``x`` is 0 to 9.
- Each mantissa is ``v`` for ``x = 0``, else ``floor((v + 2^(x-1)) / 2^x)``, limited to at most 255.

Rounding can reach 256 only from the positive side, so the limit is the only saturation needed and a mantissa of -256 occurs only where ``v`` is exactly ``-256 * 2^x``.

Output format
-------------

The top sends one frame on the MAC port for every section that it combines, without preamble and FCS, which the MAC adds. Each frame is a 32-byte header followed by the section's PRBs, so a frame of ``n`` PRBs is ``32 + 28n`` bytes and its last beat keeps ``(32 + 28n) mod 8`` bytes, or all eight.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0-5
     - destination address
     - ``DA``
   * - 6-11
     - source address
     - ``SA``
   * - 12-13
     - EtherType
     - 0xAEFE
   * - 14-17
     - eCPRI common header
     - 0x10, 0x00, payload size ``14 + 28n``
   * - 18-19
     - ecpriPcid
     - ``{PCID_BASE[15:3], eAxC index}``
   * - 20-21
     - ecpriSeqid
     - an 8-bit count per eAxC index from 0 after core reset, then 0x80 (E set, subsequence 0)
   * - 22-25
     - U-plane common header
     - dataDirection 0, payloadVersion 1, the section's filterIndex, frameId, subframeId, slotId and symbol
   * - 26-31
     - section header
     - sectionId, rb, symInc 0, startPrbu, numPrbu (0 for more than 255 PRBs), udCompHdr 0x91, reserved 0
   * - 32-
     - PRBs
     - per PRB the exponent byte (``x`` in the low nibble, 0 in the high nibble), then 12 REs of 9-bit I and Q, most significant bit first

The output carries symInc 0 because its symbol field already holds the section's own symbol.

Deskew pool
-----------

The eight deskew SRAMs form one pool of 2,048 words of 128 bits, interleaved by word across the SRAMs (word ``a`` is in SRAM ``a mod 8``, at address ``floor(a/8)``). The pool is a ring in the order in which sections first arrive at any expected lane, except that an insert takes its place at the head when it is claimed (below). A section takes a header word, which holds its descriptor and its place in the ring, and four data words per PRB, each holding three REs of 18-bit I and Q sums, the mask of lanes that have added to it and its age stamp. The stamp is the cycle in which the word's PRB was claimed, which is at most a few cycles before the word's own first sample. A word can therefore complete on age those few cycles early, which the 0.1 us margin of the reset ``AGE_LIMIT`` over the spread covers. Words are claimed when the first lane delivers them, one PRB at a time, and freed when they are sent. So a section of 273 PRBs needs only the words that some lane has delivered and some expected lane has not.

Each lane has a position in the ring. A lane whose position is at the head is the leading lane: its descriptor or PRB claims new words there. Every other lane compares its descriptor's key (frame, subframe, slot, symbol, eAxC index, sectionId, rb, startPrbu and PRB count) with the section at its position, and adds its PRBs to that section's data words. Where the keys differ, the lane looks at the next three sections too. On a match it moves there, and passes the sections in between, which no longer wait for it. With no match within four compares the lane joins or makes an insert, or walks on (below). A section that is dropped is counted in ``SECTION_DROPS`` of that lane, and the lane's position stays where it was. A match found in the cycle in which the lane's next descriptor arrives comes too late for the section's words: the section is counted in ``SECTION_DROPS``, the lane stands after it, and the new descriptor is compared from there.

Every section header carries a stamp, which tells a lane whose search finds nothing whether it lags the head or is level with it. The stamp is the core cycle (modulo 2^16) in which the claiming lane's descriptor arrived, less that lane's lag. A lane's lag is the cycle in which its descriptor arrived less the stamp of the section in which that descriptor placed it, measured at every placement by key (at its position, further on in a search or walk, in an insert, or in the cycle of its next descriptor). A lane forgets its lag 16,384 cycles after it last measured it or made a head claim other than an insert, whichever is later, and then counts as a lane without a lag (below). Its claims are still stamped with the forgotten lag until it takes a new one, and those of a lane that has entered the expected set with lag 0. A descriptor's expected stamp is its arrival cycle less the lane's lag: the stamp that its section carries if another lane claimed it. A stamp is later than the expected stamp where it exceeds it by more than 8 cycles. The 8 cycles cover the spread of a descriptor's arrival behind its link (word alignment and the clock crossing) and the drift of the links while a lag is kept (3.3 cycles in 16,384 cycles for links 200 ppm apart), and lie below the 12 cycles that a one-PRB section takes at line rate, so the next section of a link is always stamped later. The pool keeps the stamp of the last header claim that is not an insert for 16,384 cycles after that claim, and inserts do not restart that count. After that the pool has no last stamp, as after core reset. The pool also keeps a last mark, which is set where the last header claim that is not an insert, or a later entry insert, carries an entry mark (below). It does not age, and only core reset clears it without a claim.

Stamps are 16 bits, so a stamp 32,768 or more cycles old would read as a recent one. The pool is therefore old while the stamp of its tail section, which holds the oldest claim in the pool, is 16,384 or more cycles old (the cycle count less the stamp). When it turns old the pool records the head position. Once the tail has passed that position, the pool is no longer old where fewer than 12,288 cycles have passed since it was marked, and is otherwise marked again from the head position of that cycle. While the pool is old no lane uses a header's stamp: a compare gives no stamp evidence, only that of a later time of its eAxC, and a placement by key measures no lag. Only ``mac_ready`` can hold sections in the pool that long, because ``AGE_LIMIT`` is at most 4,095.

A search that compares a section stamped later than its expected stamp has passed the place of its own section, which is therefore missing from the pool, and the lane inserts it (below), unless one of its next two compares, which come before that evidence is acted on, finds its section. A search that reaches the head without a match inserts its section too where the last stamp is later than the expected stamp. Otherwise the lane is level with the head or ahead of it: its section is not in the pool, the sections that it passed are ones that its own link lost, and it claims a new header at the head. A lane whose descriptor's expected stamp is more than 8 cycles later than the last stamp, or that finds no last stamp, and that does not take the last mark as later (below), does not compare the sections before the head at all: it goes to the open head section (or the head) at once, because none of them can be its own, and the compare there catches a claim of its section made meanwhile. A lane that lost sections while it led is therefore placed again by its first section after the loss. A lane whose key is among the inserts joins that insert instead. In the first cycle of a descriptor every lane at the head waits, because the pool checks its key against the inserts, the latest claimed times and the sections sent a cycle later. A head claim is refused where the section's key is that of the last section claimed for its eAxC or of one of the last four sections sent (below). A lane whose position the tail has moved since its last placement claims only a section whose time is later than the latest claimed time of its eAxC and never inserts, so its section is dropped otherwise.

A lane that has just entered the expected set has no lag and is in deep search: each of its searches compares from the oldest section in the pool, with no limit of four compares, until its first placement other than an entry insert, its own or another lane's. A lane without a lag takes lag 0 with its first header claim. In deep search it claims at the head only a section whose time is later than the latest claimed time of its eAxC, or one whose time is not earlier where the search of that descriptor started at the lane's position, so compared every section in the pool, and passed no open head section other than an insert. Such a claim cannot repeat a section that is still in the pool. A lane that has forgotten its lag and not entered again since is not in deep search. It searches from its position with four compares and walks as a lane in step does, but it has no stamp evidence and does not go to the head at once. At the head it claims only where its first compare was at the head and it passed no open head section other than an insert, or where the section's time is later than the latest claimed time of its eAxC. Any other placement by key ends deep search, also one in an old pool that measures no lag.

Where another expected lane has a lag, a lane without a lag claims its first such section at the head as an insert instead, its entry insert, and an insert that it makes on a later time of its eAxC is an entry insert too. It keeps its position, stays without a lag (and in deep search), and its next search starts at its position again. The entry insert's header carries the lane's entry mark and sets the last mark. It does not set the last stamp or restart its count, because its stamp is the lane's own count, which would read as later than the expected stamps of a leading lane whose lag is not 0. Its stamp has no lag, so a placement in a listed entry insert, by a join or by a compare that matches its header, measures none. A lane that entered behind the others then finds its next section by key and measures its real lag, and a lane that entered ahead of them finds nothing again and claims at the head. A lane makes one entry insert until it next measures a lag, forgets its lag or enters the expected set again. A lane without a lag whose search reaches the head with its key among the inserts joins that insert. A lane in deep search that is placed in another lane's listed entry insert, by a join or by a compare, takes it as its own entry insert: it stays in deep search, its entry insert is counted and its next search starts at its position. Where two lanes in deep search ask for the entry insert of one section in the same cycle, both are granted it in the same way. A search in deep search starts where the previous one was cut off by the next descriptor, and at the lane's position again after a search that reached the head and was refused there, or that ended in an entry insert. Where another expected lane has a lag, the new lane may run ahead of it with timing of its own, so its claims carry an entry mark for 4,096 cycles from its first claim, or until it first measures a lag. A lane has a mark pending from a granted marked claim or entry insert of another lane until its own next placement by key, header claim or granted insert. While it has one and the last mark is set, it takes the last stamp as later than any expected stamp, also where the pool has no last stamp, and it does not go to the head at once. The lanes behind an entering lane therefore insert the sections that they deliver before its entry insert, rather than claim them at the head past it, and a lane that leads inserts its next section after an entry insert and then claims again. The lanes behind a lane that entered ahead insert the sections that it lost, rather than pass its claims, and take over its timing as they find its sections by key.

Between searches a lane keeps the headers of its position and of the sections after it at hand, so that its four compares need no SRAM read. Headers in the head, tail and reserved-section registers are at hand already. The lane reads the others one at a time into a cache of three headers, up to the third section after its position or until the cache holds three of them, and a new header replaces the one furthest from the position. A lane whose link lost up to three sections then finds its next section within a few cycles of its descriptor, with one header read where its position and the next three sections are all outside those registers. A lane holds up to six finished words while it searches, while its header or PRB claim waits, and while its oldest word waits for its pipe (below). A lane whose words outgrow that buffer sits out its section, which is counted once in ``SECTION_DROPS``. A search whose buffer holds five words or more makes no claim and no insert, because the lane would sit out a section that it claims and close it empty, and its section is dropped. Where that happens during its search, the search claims no header and makes no insert, and where it still ends in a match the lane adds nothing to the section. Where it happens after the lane was placed, the word that found the buffer full and the rest of the section are not added. Its earlier words are still added where their PRB was already claimed, and the other waiting words are not, as for a lane that leaves the expected set in the middle of a section. Either way, once its copy of the section has ended the lane stands after the section, as a lane that delivered it does. Where two lanes at the head deliver descriptors in the same cycle, the lower-numbered lane claims first and the other lane then compares with the section just claimed.

A section's time is the 24-bit number {frameId, subframeId, slotId, symbol} of its key (8, 4, 6 and 6 bits). Time ``t`` is earlier than time ``u`` when ``u - t`` modulo 2^24 lies between 1 and 2^23 - 1, so the fields count in that order and a frameId 1 to 127 ahead is later. The pool keeps a latest claimed time for each of the eight eAxC indexes: the latest time of the header claims granted for that eAxC since core reset. It is kept per eAxC because a stream's time rises only within its eAxC, and a message with symInc can carry a later symbol than the next message of another eAxC. Beside it the pool keeps the sectionId, startPrbu and PRB count of the last section claimed for the eAxC, and a key counts as that of the last section claimed for its eAxC where its time equals the latest claimed time and these fields equal the ones kept. All eight are forgotten after 65,536 core cycles without a header claim. Until the first claim of an eAxC after core reset or after they are forgotten, every section's time of that eAxC counts as later. A section counts as sent when the pool starts to send its header, and core reset clears the keys of the last four. A claim that is refused or granted within 30 ns of another lane's header claim, or of the start of a section's send, may see the latest claimed time, the last claimed section and the last four sections sent from before or after it.

A lane that runs ahead of the others, because it entered the expected set or came back from a receive reset ahead of them, makes its entry insert of its first section with a later time than every time claimed for its eAxC and claims at the head from its next one. The other lanes join the entry insert, without measuring a lag there, and find its claims by key. Sections that it lost in its search, or on its link, are inserted by the lanes behind it, because its first claims carry the entry mark.

A data word is complete when every expected lane has added to it or has passed its section. A word that is older than ``AGE_LIMIT`` is complete too, and a lane that delivers into a word already sent has its samples dropped and counted in ``LATE_DROPS``. A PRB of the head section is claimed only while more than 256 words are free, so that the last 256 words are kept for section headers and a long MAC stall loses PRBs rather than whole sections. Where no word is free for the leading lane's next PRB, that PRB and the rest of its section are not stored. The section is still sent in full, its missing PRBs as zero mantissas with exponent 0, and every such PRB is counted in ``LOST_PRBS``.

The pool grants one claim a cycle, in this order: a PRB of the open head section, a PRB of the reserved section (below), then a header. A lane asks for a header claim or an insert from a register, a cycle after it decides on it, and withdraws the request with any decision that ends its search, so a leading lane's header is granted at the earliest two cycles after its descriptor. A header claim therefore waits in a cycle in which a PRB claim is granted. It also waits while the header write of an earlier claim has not been taken by its pipe, so never follows another header claim in the next cycle, and while it needs a reservation that does not fit (below). PRB claims pause in the cycle after a header claim, because the requests made in that cycle still name the section before it. At line rate a PRB takes about ten cycles on a link, so a header claim waits at most two cycles for PRB claims. The wait for the header write follows from the pipes' order (below). A lane whose header claim waits keeps its words in its buffer and sits out its section if they outgrow it. Where no word is free for the header the claim does not wait, and the section is dropped (see the rules below).

A header claim does not close the open head section while a lane placed in it still delivers it. A lane delivers a section from its placement until the section's last beat or its next descriptor arrives, unless it sits the section out. Where the head section has ``u`` PRBs not yet claimed and such a lane exists, the claim reserves the section's remaining run of ``4u`` words (the PRB count is in its descriptor) and places the new header after the run in the same grant. The section becomes the reserved section. The lanes placed in it go on claiming its PRBs inside the run in PRB order, and these claims need no free word, because the run is reserved. A reservation needs at least ``4u + 1 + 256 + 4`` free words in the cycle before the claim (the 4 cover a PRB claim in that cycle) and no other reserved section, and otherwise the header claim waits. The reserved section is released when its last PRB is claimed. Where no lane delivers it any more before that, because each has finished or abandoned its copy or left the expected set, the section takes no more claims. Its PRBs that were never claimed are then sent as zeros with exponent 0 and counted in ``LOST_PRBS``. Their words stay reserved until the tail sends them, and the reserved section is released once the tail has sent it, so a reservation that is needed meanwhile waits. The ``AGE_LIMIT`` rule for unclaimed PRBs (below) applies to the reserved section as it does to the head section.

A header claim that meets the open head section when no lane placed in it still delivers it closes that section with the PRBs claimed so far. Its other PRBs are sent as zeros and counted in ``LOST_PRBS``.

Where the samples of several lanes for one word arrive in the same few cycles, they are added in front of the SRAMs in any order, and the outcome is their sum. Lanes that add to one word in any order give the same sum, because integer addition is exact here.

Each of the four pipes owns the two SRAMs of one word address modulo four and starts one operation a cycle. Where requests meet in one pipe it takes them in this order: a header write, a flush (the first write of a claimed word that no lane has added to yet), the data add of a lane whose buffer holds three or more words, a lane's header read, a tail read, then the other data adds. Among the data words the lanes whose buffers hold three or more words go first, then the others, each group with the lane furthest behind first and lanes in number order on a tie. A lane's rank follows the count of its buffer one cycle late. At two REs a cycle this order leaves a lane's buffer room for three cycles in a row in which its oldest word is refused after it reaches three words. Legal traffic can refuse it longer, for example through a run of delayed writes into its bank, and the lane then sits out its section as stated above (plan, section Pool lane word buffer). Every lane that offers the same word joins that add. The result of an add, a header write or a flush is written a cycle late where a read or an earlier delayed write uses its bank in that cycle, and no read or add starts on a bank while a delayed write goes in, so a header read that meets a pending header write of its word returns the written word. A lane has one header read outstanding. A walking lane asks for the next header in the cycle in which it compares the last one, four cycles after that read's grant, and any other lane asks a cycle later.

The pool sends in ring order, a section's header as soon as the previous section is sent, and each PRB once its four data words are complete.

These rules settle the cases where lanes come and go:

- The tail frees a section's header word when it starts to send the section and keeps its key until the last data word is sent, so that a lagging lane can still compare keys with it.
- When a section is freed, every lane whose position is at that section moves to the next one. A lane still delivering that section has the rest of its samples dropped and counted in ``LATE_DROPS``.
- A lane that enters the expected set (when its ``LANE_ENABLE`` bit is set or its receive reset ends) starts at the oldest section in the pool and finds its section by key.
- The pool ignores every beat and descriptor of a lane that is not expected. A lane that leaves the expected set in the middle of a section abandons it, and its earlier adds stay in the sums.
- A lane's add counts only for itself in the mask, so a word never completes on another lane's behalf.
- A PRB of a stored section that no lane has claimed within ``AGE_LIMIT`` cycles of the section's last stored word is sent with zero mantissas and exponent 0 and counted in ``LOST_PRBS``, and no later PRB of that section is stored. So a frame on the MAC port always ends.
- A lane later than ``AGE_LIMIT`` delivers sections that were sent already, and the tail has moved its position. Where its search reaches the head with one of them, the section is refused unless its time is later than the latest claimed time of its eAxC, and also where its key is that of the last section claimed for its eAxC or one of the last four sent.
- Where no word is free for a section's header, the section is not stored and is counted in ``SECTION_DROPS`` of the lane that tried to claim it.

A lane that lost sections walks. Where its four compares find no match, do not reach the head and give no cause for an insert (below), the lane compares its descriptor with the following sections one at a time towards the head, with no limit, as a lane that has just entered the expected set does. It passes nothing while it walks, so the sections at its position keep waiting for it. Where its next descriptor arrives before a match, its section is dropped and counted, the new descriptor is compared with the section at the lane's position, and with no match there the walk goes on from the section where it stopped. A match places the lane there. It passes the sections from its position to the match and is in step again. A walk that reaches the head inserts or claims there under the rules above for a search that reaches the head. Where it may do neither, its section is dropped and the walk waits at the head, so the lane's next descriptor is compared with the section at its position and then with the sections claimed since. A walking lane whose position the tail has moved since its last placement makes that compare only where the header at its position is at hand (in the head or tail register or among the headers that the lane keeps), since a header read there for every descriptor would halve the walk. When the tail moves a walking lane's position, the walk keeps its place, unless the tail has passed that too.

A walk reads a header every ``W`` cycles, 5 with the pipes free. A refused read, and a step to an insert or to where the walk stopped, add cycles, and in the runs with ``mac_ready`` high 750 cycles in 1,000 ``W`` averaged 5.35 to 5.54. The bound below is stated for ``W`` = 6. A lane that lost ``d`` sections in a row, while no other section is missing from the pool, and whose link then delivers a section every ``T`` cycles, is placed again by its ``k``-th section after the loss at the latest, with ``k = ceil((d + 4) W / (T - W)) + 1``, and adds to every section from there on. For ``W`` = 6, a lane that loses a frame of 43 one-PRB sections at line rate (``T`` = 12.4 cycles) is placed again by section 46 after the frame, and the sections at its position meanwhile wait about 1,100 cycles for it, less than ``AGE_LIMIT``. A header read waits behind the pipes' other work (see the order below), and in congested pipes ``W`` can exceed ``T``. The bound then does not hold (plan, section Deskew pool: walk and inserts).

A section that the leading link lost is inserted by the lagging lanes. A lane is in step unless it is in deep search, walks, or has had its position moved by the tail since its last placement. After each compare without a match, a lane in step looks for its key among the inserts in the pool and joins that insert on a match. Otherwise, where the section it has just compared is stamped later than its expected stamp (for a lane with a lag), or has the same eAxC as its descriptor and a later time, its section comes before that one on every link, so it is not in the pool, and the lane inserts it. With neither after four compares, the lane walks. A search that reaches the head inserts under the rules above. It claims a header for the section at the head, as a leading lane would, adds its PRBs there and keeps its own position. After its copy of the section the lane stands at its position again, and so does a lane that joined. An insert is refused, and its section dropped and counted, where its key is that of the last section claimed for its eAxC, of one of the last four sent or of the section just claimed at the head, where its time is earlier than the latest time of its eAxC among the sections sent in full, or where four inserts are already in the insert list. A section is sent in full when the pool starts the header of the next one. The pool keeps the latest time sent in full for each eAxC, and forgets it with the latest claimed time. An insert moves neither the latest claimed time nor the last section claimed of its eAxC. A search passes an insert whose key differs without counting it among its four compares, so a leading lane whose position is at an insert still leads. The pool keeps an insert in its list until every expected lane has inserted or joined it or has passed its anchor, or until the tail has sent the insert. The anchor of an insert is the section at which the inserting lane stood, and that of an entry insert is the insert itself. Where the tail frees the anchor of a listed insert, the insert itself becomes its anchor, because a lane a few cycles behind the inserting lane can still be on its way to it. The insert is sent where the head was when it was claimed, so it leaves the MAC port up to the lead of the leading lane over the inserting lane later than its place on the links. Two lanes that insert the same section in the same cycle share one insert.

For example, with lane 0 one microsecond ahead and sections A, X, B in a row on every link, a section X lost on lane 0 leaves B at the position of lane 1 once it has delivered A. B was stamped when lane 0 delivered it, about 1,100 cycles before lane 1 delivers B, and lane 1's lag is about 1,100 cycles, so B's stamp is later than the expected stamp of X by the time that B takes on the link behind X. Lane 1 inserts X at the head and keeps its position at B, and lanes 2 and 3 join the insert.

These cases are still lost or sent wrongly, and are known limitations of the rules:

- While four inserts are in the list, a further section lost on the leading link is refused at the lanes that meet the full list. This needs lagging lanes so far apart that the first of them inserts a fifth section before the last has joined the first insert. A lane that later finds room in the list inserts that section with its own samples.
- An insert whose inserting lane stood at an earlier insert counts a lane placed by key in that earlier insert as past its anchor. Where every other lane has joined the new insert before the tail frees the earlier one, the new insert leaves the list while that lane still has to deliver it, and its copy is refused as the section just claimed at the head, or inserted a second time.
- A copy whose key was corrupted on its link and that meets the conditions of an insert is sent as a section of its own, with that lane's samples. A corrupted time earlier than the latest time sent in full for its eAxC is refused.
- The bound above holds only while no other section is missing from the pool.
- A section that arrives again at the leading lane is refused only while it is the last section claimed for its eAxC or one of the last four sent, and at a lane that has just entered also where its time is earlier than the latest claimed time. Otherwise the lane claims it and it is sent a second time. This can happen where a link repeats a section after more than four others, for example of an eAxC that has several sections in one symbol.
- A lane whose search meets the buffer limit above drops its section. Where this is the first section after a return ahead of the others, the lanes behind insert it, and more than four such sections in a row are dropped at every lane.

Configuration ring
------------------

The ring passes one 8-bit symbol and a framing bit per ring_clk cycle through one register stage in each node. The nodes are, in ring order, lanes 0 to 3 and then the top. A packet is three symbols:

.. list-table::
   :header-rows: 1

   * - symbol
     - framing bit
     - contents
   * - 0
     - 1
     - ``[7:5]`` hop count, ``[4]`` write, ``[3]`` done, ``[2:0]`` zero
   * - 1
     - 0
     - register address
   * - 2
     - 0
     - write data, or read data on the way back

A node that sees a packet with done clear and a hop count above zero decrements the count and passes the packet on. With done clear and a count of zero the packet is for this node: a write takes symbol 2 into the addressed register, a read replaces symbol 2 with the register's value, and either sets done. A packet with done set passes unchanged. A packet that comes back with done clear found no node. A framing bit in the middle of a packet starts a new packet there. Symbols with the framing bit clear outside a packet are idle and pass unchanged. Packets may follow one another with no idle symbol between them. An address with no register reads 0 and ignores writes, and still sets done.

Registers are 8 bits, in the ring_clk domain. Every two-byte register other than ``PCID_MATCH`` and ``PCID_BASE`` has its low byte at the lower address, and a 9-bit value has bit 8 in bit 0 of the second byte. Configuration registers are copied to the core_clk domain as one block through a toggle handshake, after every write and after each core reset. Every configuration register takes effect only after this transfer, and only traffic that follows a write by the ring's transfer time has a defined outcome. A PRB measured during a ``GUARD_HI`` write, for example, can give a value of neither setting. Status registers are copied from core_clk to ring_clk as one snapshot, repeatedly, so a read returns a value at most about 100 ns old, and the two bytes of a 16-bit counter come from the same snapshot when the low byte is read first and no write comes in between. Counters are 16 bits, wrap, and clear on core reset.

Lane registers:

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00
     - bit 0 enables the lane
   * - 0x01, 0x02
     - ``PCID_MATCH``
     - RW
     - 0x00
     - ``ecpriPcid[15:8]``, then bits 7:3 of the second byte are ``ecpriPcid[7:3]``
   * - 0x03, 0x04
     - ``CARRIER_PRB``
     - RW
     - 273
     - carrier width in PRBs, 9 bits
   * - 0x05, 0x06
     - ``GUARD_LO``
     - RW
     - 0
     - first PRB that is not a low guard PRB
   * - 0x07, 0x08
     - ``GUARD_HI``
     - RW
     - 273
     - first high guard PRB
   * - 0x09, 0x0A
     - ``DMRS_MASK``
     - RW
     - 0x0804
     - bit ``l`` marks symbol ``l`` (0 to 13) as a DMRS symbol; bits 15:14 are ignored
   * - 0x0B, 0x0C
     - ``N_ID``
     - RW
     - 0
     - DMRS scrambling identity
   * - 0x0D
     - ``N_SCID``
     - RW
     - 0
     - bit 0
   * - 0x0E
     - ``MEAS_SHIFT``
     - RW
     - 8
     - bits 4:0
   * - 0x80, 0x81
     - ``FRAMES_OK``
     - RO
     - 0
     - frames accepted
   * - 0x82, 0x83
     - ``FCS_ERRORS``
     - RO
     - 0
     - accepted frames with a wrong FCS
   * - 0x84, 0x85
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames dropped before their first section
   * - 0x86, 0x87
     - ``SECTIONS``
     - RO
     - 0
     - section descriptors sent
   * - 0x88, 0x89
     - ``SECTIONS_TRUNCATED``
     - RO
     - 0
     - sections completed with zero samples
   * - 0x8A, 0x8B
     - ``EB_OVERFLOWS``
     - RO
     - 0
     - frames cut by the elastic buffer's full check
   * - 0x8C
     - ``EB_HIGH_WATER``
     - RO
     - 0
     - most words that the reader has found waiting in the elastic buffer since core reset, counted in core_clk. Words whose read has not yet reached the writer are not included, so the writer's own count can be up to two higher.
   * - 0x8E, 0x8F
     - ``SECTIONS_SKIPPED``
     - RO
     - 0
     - sections with a PRB beyond the carrier
   * - 0x90, 0x91
     - ``SAMPLE_DROPS``
     - RO
     - 0
     - beats lost to a full sample FIFO

Top registers:

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``LANE_ENABLE``
     - RW
     - 0x0
     - bit N: lane N is expected in the pool
   * - 0x01, 0x02
     - ``AGE_LIMIT``
     - RW
     - 3100
     - 12 bits, in core cycles
   * - 0x03
     - ``ALPHA``
     - RW
     - 3
     - bits 2:0, recursion shift, 0 taken as 1
   * - 0x04 .. 0x09
     - ``DA``
     - RW
     - 0
     - output destination address, first byte on the wire at 0x04
   * - 0x0A .. 0x0F
     - ``SA``
     - RW
     - 0
     - output source address
   * - 0x10, 0x11
     - ``PCID_BASE``
     - RW
     - 0
     - as ``PCID_MATCH``
   * - 0x80, 0x81
     - ``PRBS_SENT``
     - RO
     - 0
     - PRBs sent on the MAC port
   * - 0x82, 0x83
     - ``SECTIONS_SENT``
     - RO
     - 0
     - frames sent on the MAC port
   * - 0x84 .. 0x8B
     - ``SECTION_DROPS``
     - RO
     - 0
     - two bytes for each lane, lane 0 first
   * - 0x8C, 0x8D
     - ``LATE_DROPS``
     - RO
     - 0
     - data words delivered after their word was sent
   * - 0x8E, 0x8F
     - ``LOST_PRBS``
     - RO
     - 0
     - PRBs sent as zeros, because the pool was full or no lane claimed them (see Deskew pool)
   * - 0x90, 0x91
     - ``POOL_HIGH_WATER``
     - RO
     - 0
     - most pool words ever in use since core reset

Elastic buffer
--------------

Each lane's elastic buffer holds ``EB_DEPTH`` words of 72 bits (the PCS word and its control flags). It is written in every rx_clk cycle while the lane is enabled and neither domain is in reset, idle words included, and read whenever it holds a word. The write and read pointers cross in Gray code through two-flop synchronizers. A word is read only after the synchronized write pointer shows it, so the reader never sees a word that is being written. Where a write finds the buffer full, that word and the rest of its frame are not written and ``EB_OVERFLOWS`` counts it. The reader drains one word a core cycle, 2.8 times faster than the link fills it, so legal traffic never reaches the full check.

Resets
------

Each raw reset is asserted asynchronously and released synchronously by a ``ulc_reset_sync`` on every clock that uses it. Behind it every reset is synchronous. At the top the synchronized core reset reaches the units through one register copy per region (each lane's boundary and tracker, the pool, the output path, the ring node), so the top's core units enter and leave reset together, one core cycle after the lanes. ``mac_valid`` is cleared straight from the synchronizer and falls at the first core_clk edge after ``core_rst_n`` falls, so a beat can still move at that edge. A raw reset must stay asserted for at least one period of the slower clock of each two-domain structure it reaches, 5 ns for ``core_rst_n`` and ``ring_rst_n``, and 2.56 ns for ``rx_rstN_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - Clears the core_clk state of both levels: parser, expander, DMRS and noise units, sample FIFO, the elastic buffer as a whole, the pool, the trackers (which then load the initial estimates), the recompressor and the MAC formatter. ``mac_valid`` falls at the first core_clk edge after ``core_rst_n`` falls, so a beat can still move at that edge. The core copy of each node's configuration returns to its reset values and is reloaded from the ring registers once both domains are out of reset. The ring registers themselves keep their values.
   * - ``rx_rstN_n``
     - Clears lane N's rx_clk state and its elastic buffer as a whole. The lane's parser sees an empty buffer, so a frame in progress ends as a truncated one. The top takes lane N out of the expected set for as long as the reset lasts. Other lanes go on.
   * - ``ring_rst_n``
     - Clears every node's ring registers and handshake state to reset values. The core copies keep their values, so traffic goes on with the configuration it had. ``ring_out_frame`` is low during reset. The next write after the reset transfers the whole block again.

A two-domain structure (an elastic buffer, a ring handshake) is held in reset on both sides while either side is. Each side takes the other's reset through a ``ulc_reset_sync`` on its own clock and shows empty or not ready until both sides are out of reset. So a Gray pointer never moves by more than one code in a cycle, and a toggle never changes because of a reset. No port accepts a transfer while the logic behind it is in reset: ``pcs`` words are not written, a node in ring reset sends idle symbols and takes no packet, and the lanes send nothing on ``smp_``, ``sec_``, ``wreq_`` or ``meas_``. In the first cycle after a reset ends every port behaves as in normal operation.
