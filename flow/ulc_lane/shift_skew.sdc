# Pin skew from the top, for hold repair in shift mode
# The top matches the scan legs of its clock muxes on the mean of SS and FF,
# and its trees scale apart with the corner, so the rx_clk and ring_clk pins
# may see scan_clk up to 55 ps before or after the core_clk pin. Flat timing
# of top-7c found 36 ps at SS and 33 ps at FF, and with 40 ps here top-7e
# still missed hold by 5.5 ps at FF on a write-pointer synchronizer. The lane's own shift constraints
# take the three pins as one clock, so hold repair reads this as well, and
# paths between the pins get that much more hold in hand. Paths on one pin
# share its latency and get it back as reconvergence pessimism.
set_clock_latency -source -early -55 -clock [get_clocks scan_clk] [get_ports {rx_clk ring_clk}]
set_clock_latency -source -late 55 -clock [get_clocks scan_clk] [get_ports {rx_clk ring_clk}]
