# ulc_top, functional mode
source [file join [file dirname [info script]] ulc_common.sdc]

# Clocks
create_clock -name core_clk -period 904.224 [get_ports core_clk]
create_clock -name rx_clk0 -period 2559.744 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 2559.744 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 2559.744 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 2559.744 [get_ports rx_clk3]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27.127 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
# scan_clk only shifts; in this mode it is held low at its clock muxes.
set_case_analysis 0 [get_ports scan_clk]

# SRAMs
# The SRAM has only a typical view, so its delays and its setup checks are
# derated 10% in place of the 5% that covers the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Drivers and loads
# Inputs come from chip-level buffers; outputs see a chip-level buffer and
# about 100 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk scan_clk}]
set_load 10 [all_outputs]

# PCS receive interfaces, each on its own recovered clock
foreach lane {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx -max 1150 [get_ports "pcs${lane}_*"]
  set_input_delay {*}$rx -min 0 [get_ports "pcs${lane}_*"]
}

# MAC interface on core_clk
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 450 [get_ports {mac_data* mac_keep* mac_last mac_valid}]
set_output_delay {*}$core -min 0 [get_ports {mac_data* mac_keep* mac_last mac_valid}]
set_input_delay {*}$core -max 400 [get_ports mac_ready]
set_input_delay {*}$core -min 0 [get_ports mac_ready]

# Configuration ring on ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2250 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Scan ports, each chain on its own clock
# Bit 3N+k is lane N's chain k (core_clk, rx_clkN, ring_clk), 12 is the top's
# core_clk chain and 13 its ring_clk chain. They carry no data in this mode,
# so they get a short budget that leaves the wires to the lanes most of the
# period.
set core_bits {scan_in[0] scan_in[3] scan_in[6] scan_in[9] scan_in[12]}
set ring_bits {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13]}
set_input_delay {*}$core -max 100 [get_ports $core_bits]
set_input_delay {*}$core -min 0 [get_ports $core_bits]
set_input_delay {*}$ring -max 100 [get_ports $ring_bits]
set_input_delay {*}$ring -min 0 [get_ports $ring_bits]
set_output_delay {*}$core -max 100 [get_ports [string map {scan_in scan_out} $core_bits]]
set_output_delay {*}$core -min 0 [get_ports [string map {scan_in scan_out} $core_bits]]
set_output_delay {*}$ring -max 100 [get_ports [string map {scan_in scan_out} $ring_bits]]
set_output_delay {*}$ring -min 0 [get_ports [string map {scan_in scan_out} $ring_bits]]
foreach lane {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$lane]
  set bit [expr {3 * $lane + 1}]
  set_input_delay {*}$rx -max 100 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$rx -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$rx -max 100 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$rx -min 0 [get_ports "scan_out\[$bit\]"]
}

# Raw resets
# Each reset is asserted asynchronously and released through a ulc_reset_sync
# in every domain that uses it, so only a delay bound applies.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst*_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst*_n ring_rst_n}]

# Scan enable
# scan_en is held low in this mode and changes only on the way into or out of
# shift, so it is bounded like a raw reset, as in the lanes. The bound runs
# from the port to the registers inside the lanes, through each lane's view.
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Clock domain crossings
# Every crossing goes through ulc_sync, or is held data qualified by a
# synchronized toggle. Hold does not apply between unrelated clocks.

# Configuration block and its toggle
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Configuration block and its toggle, no hold across domains
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status snapshot and its toggle
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Status snapshot and its toggle, no hold across domains
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
