# ulc_top pins: PCS under each lane, MAC and core clock at the north centre,
# ring and scan at the west
# Sourced by floorplan.tcl after the macros are placed.
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

# South: each PCS pin straight under the lane pin that it feeds, so the top
# needs only its port buffer between them
foreach index {0 1 2 3} {
  set lane [dict get $lanes $index]
  lassign [$lane getLocation] lane_origin_x
  foreach mterm [[$lane getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(pcs_data|pcs_ctrl|rx_clk|rx_rst_n)(\[[0-9]+\])?$} $name -> base bit]} continue
    switch $base {
      pcs_data { set port "pcs${index}_data$bit" }
      pcs_ctrl { set port "pcs${index}_ctrl$bit" }
      rx_clk { set port "rx_clk$index" }
      rx_rst_n { set port "rx_rst${index}_n" }
    }
    set box [$mterm getBBox]
    set x [expr {($lane_origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name $port -layer M5 -location [list $x $die_y0] -force_to_die_boundary
  }
}

# North: the MAC port around the core clock and reset
set middle [expr {($die_x0 + $die_x1) / 2}]
place_pin_row north [expr {$middle - 60}] [expr {$middle - 2}] [ports_in_order {mac_data*}]
place_pin_row north [expr {$middle - 1}] [expr {$middle + 1}] {core_clk core_rst_n}
place_pin_row north [expr {$middle + 2}] [expr {$middle + 20}] [ports_in_order {mac_keep* mac_last mac_valid mac_ready}]

# West: ring input level with lane 0's ring input, ring output, clock and
# reset above it, then scan
set ring_y {}
set lane0 [dict get $lanes 0]
lassign [$lane0 getLocation] lane0_x lane0_y
foreach mterm [[$lane0 getMaster] getMTerms] {
  if {[string match ring_in_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend ring_y [expr {($lane0_y + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
  }
}
set ring_low [tcl::mathfunc::min {*}$ring_y]
set ring_high [tcl::mathfunc::max {*}$ring_y]
place_pin_row west $ring_low $ring_high [ports_in_order {ring_in_*}]
place_pin_row west [expr {$ring_high + 2}] [expr {$ring_high + 10}] [ports_in_order {ring_out_*}]
place_pin_row west [expr {$ring_high + 11}] [expr {$ring_high + 12}] {ring_clk ring_rst_n}
place_pin_row west [expr {$ring_high + 15}] [expr {$ring_high + 45}] \
  [ports_in_order {scan_clk scan_mode scan_en scan_in* scan_out*}]

check_pins_placed
