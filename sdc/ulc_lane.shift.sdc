# ulc_lane, scan shift mode
source [file join [file dirname [info script]] ulc_common.sdc]

# Clock
# In shift mode the top's clock muxes select scan_clk at every root, so the
# three clock pins of the lane carry one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Pin skew from the top
# The top matches the scan legs of its clock muxes on the mean of SS and FF,
# and its trees scale apart with the corner, so the rx_clk and ring_clk pins
# may see scan_clk up to 40 ps before or after the core_clk pin (flat timing
# of top-7c: 36 ps at SS, 33 ps at FF). Paths between the pins are timed
# against that spread. Paths on one pin share its latency and get it back as
# reconvergence pessimism.
set_clock_latency -source -early -40 -clock [get_clocks scan_clk] [get_ports {rx_clk ring_clk}]
set_clock_latency -source -late 40 -clock [get_clocks scan_clk] [get_ports {rx_clk ring_clk}]

# Shift held on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk ring_clk}]
set_load 3 [all_outputs]

# Every port on scan_clk
# The rest of the chip shifts on the same clock, so each port keeps 40% of the
# period for the other side.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
