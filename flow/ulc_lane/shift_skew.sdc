# Pin skew from the top, for hold repair in shift mode
# The top matches the scan legs of its clock muxes on the mean of SS and FF,
# and its trees scale apart with the corner. Each lane's rx_clk leg is
# matched to that lane's core_clk pin, so its rx_clk pin may see scan_clk up
# to 55 ps before or after the core_clk pin (flat timing of top-7c found
# 36 ps at SS and 33 ps at FF, and with 40 ps top-7e still missed hold by
# 5.5 ps at FF on a write-pointer synchronizer). The ring_clk leg is one for
# all four lanes and is matched on their mean, so a lane whose core_clk pin
# hangs on a late leaf of the top's tree sees its ring_clk pin earlier: in
# layout pool-5i lane 1's core_clk pin came 83 ps after its ring_clk pin at
# FF, and flat shift timing missed hold on the ring node's handshake by
# 20.6 ps. The ring_clk pin may therefore come up to 100 ps early. The lane's
# own shift constraints take the three pins as one clock, so hold repair
# reads this as well, and paths between the pins get that much more hold in
# hand. Paths on one pin share its latency and get it back as reconvergence
# pessimism.
set_clock_latency -source -early -55 -clock [get_clocks scan_clk] [get_ports rx_clk]
set_clock_latency -source -early -100 -clock [get_clocks scan_clk] [get_ports ring_clk]
set_clock_latency -source -late 55 -clock [get_clocks scan_clk] [get_ports {rx_clk ring_clk}]
