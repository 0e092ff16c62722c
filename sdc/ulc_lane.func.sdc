# ulc_lane, functional mode
source [file join [file dirname [info script]] ulc_common.sdc]

# Clocks
create_clock -name core_clk -period 904.224 [get_ports core_clk]
create_clock -name rx_clk -period 2559.744 [get_ports rx_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27.127 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks rx_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# Every input is driven by a top-level port buffer or register. Outputs see one
# top-level buffer or flop and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk ring_clk}]
set_load 3 [all_outputs]

# PCS receive interface on rx_clk
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$rx -max 1150 [get_ports {pcs_data* pcs_ctrl*}]
set_input_delay {*}$rx -min 0 [get_ports {pcs_data* pcs_ctrl*}]

# Top interface on core_clk
# Register to register across the boundary: the lane keeps 40% of the period
# on its outputs and 60% on its inputs.
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 542 [get_ports {smp_* sec_* wreq_* meas_*}]
set_output_delay {*}$core -min 0 [get_ports {smp_* sec_* wreq_* meas_*}]
set_input_delay {*}$core -max 362 [get_ports {wrsp_*}]
set_input_delay {*}$core -min 0 [get_ports {wrsp_*}]

# Configuration ring on ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2250 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Scan ports, one chain per clock
set_input_delay {*}$core -max 362 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$rx -max 362 [get_ports {scan_in[1]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -max 362 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core -max 542 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$rx -max 542 [get_ports {scan_out[1]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -max 542 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]

# Raw resets
# Each reset is asserted asynchronously and released through its own
# ulc_reset_sync, so only a delay bound applies.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]

# Scan enable
# scan_en is held low in this mode and changes only on the way into or out
# of shift, so it is bounded like a raw reset. Of the 700 ps from the top's
# port to the flops, the lane keeps 380 ps from its pin, setup included, and
# the top's wire to lane 3 takes the rest.
set_max_delay 380 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Clock domain crossings
# Every crossing goes through ulc_sync, or is held data qualified by a
# synchronized pointer or toggle. The bound keeps successive Gray codes from
# overlapping at the synchronizers. Hold does not apply between unrelated clocks.

# Elastic buffer write pointer and words
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Elastic buffer write pointer and words, no hold across domains
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Elastic buffer read pointer and the lane enable
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Elastic buffer read pointer and the lane enable, no hold across domains
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Configuration registers and their toggle
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Configuration registers and their toggle, no hold across domains
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status registers and acknowledge toggle
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Status registers and acknowledge toggle, no hold across domains
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
