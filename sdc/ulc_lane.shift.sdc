# ulc_lane, scan shift mode
source [file join [file dirname [info script]] ulc_common.sdc]

# Clock
# In shift mode the top's clock muxes select scan_clk at every root, so the
# three clock pins of the lane carry one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
