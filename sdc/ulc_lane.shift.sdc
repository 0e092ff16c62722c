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

# Every port but the raw resets on scan_clk
# The rest of the chip shifts on the same clock, so each port keeps 40% of the
# period for the other side.
set scan [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match *rst*_n [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Raw resets
# With scan_mode at 1 each ulc_reset_sync passes its raw reset straight to
# its domain, and with scan_en at 1 every scan flop takes its scan input, so
# the raw resets reach only the synchronizers' own stages, whose outputs the
# bypass ignores, and scan flops' D pins, which shift does not select. The
# tester holds them still through shift, and the scan shift simulation
# (scripts/sim_scan_shift.sh) changes them at random on every shift cycle
# and still sees every chain intact. So they are bounded as in functional
# mode: 700 ps from the port for their release, and no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
# Through each synchronizer's bypass they reach only D pins that shift does
# not select, which the scan shift simulation shows, so those paths are false.
set_false_path -from [get_ports {core_rst_n rx_rst_n ring_rst_n}] -through [get_pins -hierarchical *u_bypass/A?]
