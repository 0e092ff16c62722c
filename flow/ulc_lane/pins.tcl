# ulc_lane pins: PCS at the south, top interface at the north, ring across
source $::env(FLOW_SCRIPTS)/pin_rows.tcl
lassign [ord::get_die_area] x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2}]

# South: PCS byte lanes, each control flag beside its byte, with the receive
# clock and reset in the middle
set south {}
for {set byte 0} {$byte < 8} {incr byte} {
  if {$byte == 4} {
    lappend south rx_clk rx_rst_n
  }
  lappend south "pcs_ctrl\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend south "pcs_data\[$bit\]"
  }
}
place_pin_row south 4 [expr {$x1 - 4}] $south

# North: samples and sections to the west of the core clock, weights and
# measurements to the east
place_pin_row north 3 [expr {$middle - 2}] [ports_in_order {smp_* sec_*}]
place_pin_row north [expr {$middle - 1}] [expr {$middle + 1}] {core_clk core_rst_n}
place_pin_row north [expr {$middle + 2}] [expr {$x1 - 3}] [ports_in_order {wreq_* wrsp_* meas_*}]

# West and east: the ring input and output at the same heights, so that each
# hop to the next lane runs straight across the channel
set ring_low [expr {($y0 + $y1) / 2 - 4}]
set ring_high [expr {($y0 + $y1) / 2 + 4}]
place_pin_row west $ring_low $ring_high [ports_in_order {ring_in_*}]
place_pin_row east $ring_low $ring_high [ports_in_order {ring_out_*}]
place_pin_row west [expr {$ring_high + 2}] [expr {$ring_high + 3}] {ring_clk ring_rst_n}

# Scan enters at the west and leaves at the east
place_pin_row west [expr {$ring_high + 6}] [expr {$ring_high + 11}] [ports_in_order {scan_mode scan_en scan_in*}]
place_pin_row east [expr {$ring_high + 6}] [expr {$ring_high + 8}] [ports_in_order {scan_out*}]

check_pins_placed
