Floorplan, clocking and constraints: derivations
================================================

This draft derives the numbers that the layout scripts in ``flow/`` and the
constraints in ``sdc/`` use. Figures marked as measured name the run that made
them.

Lane outline
------------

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
-----------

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
   * - interface rows
     - 6.48 um (at least 5.4 um, up to the 2.16 um grid)
     - the top's flops at the lanes' north pins
   * - SRAMs
     - 84 um
     - eight facing pairs
   * - north margin
     - 3.75 um and one row
     - the MAC formatter's output flops, under the ``mac_`` pins

The channel between lanes is 11.664 um (27 times 0.432 um), under the 12 um
limit, so the lanes stay on the grid. The SRAM band is eight pairs of two
16.72 um SRAMs around a 9 um channel, with 2.592 um between pairs, 357.7 um
in all. The lane row is 4 x 72.144 + 3 x 11.664 = 323.6 um. Both are
centred, and the room beside them holds the top's own logic.

The top's utilization counts its own cells and the SRAMs against the die
less the four lane footprints. With the bands above and a 108 um lane the die
is 204.66 um tall, and the width follows from the top's cells. One trial top
synthesis gave 7,235 um2 of the top's own cells, 7,935 um2 with scan flops,
and the SRAMs take 22,472 um2. At 52% that needs 58,475 um2 besides the lanes
(4 x 7,792 um2), so the die is 438.048 by 204.66 um, 2.14 times as wide as
tall. The latest trial top run (7,843 um2 of own cells and 10,158 scan flops)
comes to 53.1% on the same die.

The top's RTL still misses core_clk by 573 ps in synthesis, and placement
repair then doubles its cells, so the placed utilization (63.8% in the latest
trial top run) says more about the RTL than about the outline. The outline is
derived again once the top meets its clock in synthesis.

Macros
------

Lane N is the lane whose ``pcs_data[0]`` comes from port ``pcsN_data[0]``, so
the macro script finds the lanes by connectivity. SRAMs are found by instance
name: the two banks of tracker N form lane N's estimate pair, and bank k of
both pool pipes forms deskew pair k. From west to east the columns are the
estimate pairs of lanes 0 and 1, the four deskew pairs, and the estimate
pairs of lanes 2 and 3. The left SRAM of each pair is mirrored (MY),
so both face the channel with their M4 pins. Every macro sits on the 0.432 by
2.16 um grid. Rows keep 0.5 um away from every macro.

Pins
----

Pins are placed by script in a fixed order, so the order is part of the
hand-off. The lane's PCS pins run by byte, each control flag beside its byte,
with ``rx_clk`` and ``rx_rst_n`` in the middle. The top's PCS pins sit
exactly under the lane pins that they feed. The lane's ring input and output
sit at the same heights on the west and east edges, so each hop runs straight
across a channel. Vertical edges take M4 pins, horizontal edges M5.

Routing layers and the kept M7 tracks
-------------------------------------

Lanes route M1 to M6 and the top M1 to M7. M7 tracks are 0.064 um apart. The
chip keeps one in three, at x = 0.144 + 0.192k um. The top's floorplan
removes those tracks, so the router cannot use them.

Power grid
----------

Lanes have the cell rails on M1 and M2, 0.12 um M5 straps and 0.288 um M6
straps at a 4.32 um pitch, and the M6 straps are their supply pins. The top
has the same rails and straps in its own rows and over the SRAMs, whose M4
stripes meet the M5 straps. Its M7 straps are single 0.032 um tracks, VDD and
VSS on the two free tracks of one group of three, repeated every 2.88 um. A
wider M7 wire would cover a kept track, because the kit's wide-wire spacing
is 0.072 um. The M6 to M7 vias are spaced 0.34 by 0.08 um.

Constraints
-----------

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
     - ``scan_en``, ``scan_in``, ``scan_out``
     - input 362 ps, output 542 ps, each on its chain's clock
     - as the top interface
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
rx_clkN. ``scan_en`` is timed on core_clk in functional mode, and these
bounds cover its paths into the other domains.

In functional mode ``scan_mode`` and (at the top) ``scan_clk`` are held low.
In shift mode ``scan_mode`` and ``scan_en`` are held high and one clock,
scan_clk at 10 ns, reaches every register: at the top from its port through
the clock muxes, in the lane on all three clock pins. At the top the
functional clock ports are held low in shift mode too. Synthesis builds each
clock mux with a third term that keeps it from glitching, and through that
term a functional clock would otherwise be timed as data into scan_clk's
network. Every other port has 4,000 ps each way on scan_clk.

Scan
----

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
------

``scripts/check_floorplan.tcl`` holds a placed level to these targets:
outline and aspect ratio, utilization within 4 points of the target, macros
inside the core and apart, no cell within 0.5 um of a macro, every pin on its
edge and no higher than the level's top layer, supply pins on that layer, at
the top the lane row, channels, SRAM pairs and the free M7 tracks, and for
every chain its length, its single clock, its synchronizers kept in order and
its end at ``scan_out``. It fails on a lane DEF in which one PCS pin has
moved to the north edge.

The CI gate in ``tools/flow_check.tcl`` reads each mode's SDC on the placed
lane and fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. It fails on
``tests/cases/flow_check_unmatched.sdc``. The equivalence checker then proves the placed lane
equal to the RTL, with ``scan_en`` held low and the scan outputs left out.

Open points
-----------

These were seen in the trial runs and are not settled:

- Synthesis builds the reset synchronizer's scan bypass as a glitch-free
  OA222 with a third, consensus term. Case analysis on ``scan_mode`` cannot
  cut the raw reset through that term, so in functional mode the raw resets
  show paths to data pins. The lane meets them inside its 700 ps bound, but
  its timing view then asks 580 to 650 ps of setup at its reset pins, which
  leaves the top about 100 ps to reach the far lanes. Keeping the module
  apart in synthesis did not help and broke the equivalence proof's register
  pairing. Building the bypass from explicit AO22 and inverter cells in the
  wrapper, as the clock gate wrapper does with its ICG, would let case
  analysis cut it. The clock mux has the same third term.
- ``scan_en`` crosses the top from the west edge to lane 3, about 330 um,
  inside the 700 ps bound, and the lane's view asks 230 to 380 ps of setup at
  its ``scan_en`` pin. It missed by up to 1 ns after placement, before any
  timing repair.
- The top misses core_clk by 573 ps in synthesis, in the deskew pool. Timing
  placement then buffers those paths, which more than doubles the top's cells
  and raises its SLVT share. The top's placed figures wait for that RTL.
