# ulc_top floorplan: lanes on the south strip, SRAM pairs above them, pins
# The script runs in the floorplan step, after the rows and tracks exist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Placement grid for macros: 0.432 um is a whole number of sites (0.054) and
# of M4 and M5 tracks (0.048), 2.16 um a whole number of rows (0.27) and of
# M4 tracks, so every macro pin sits on a track.
set grid_x 0.432
set grid_y 2.16
proc on_grid {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# Lanes: side by side over the strip of seven rows, 11.664 um apart
set lane_master [[ord::get_db] findMaster ulc_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel 11.664
set strip_rows 7
set lane_y [expr {$core_y0 + $strip_rows * 0.27}]
set row_width [expr {4 * $lane_width + 3 * $channel}]
set lane_x0 [expr {floor(($die_x0 + $die_x1 - $row_width) / 2 / $grid_x) * $grid_x}]

# SRAMs: eight facing pairs, 9 um channels, starting at least 5.4 um above
# the lanes
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_channel 9.0
set pair_gap 2.592
set sram_y [on_grid [expr {$lane_y + $lane_height + 5.4}] $grid_y]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set band_width [expr {8 * $pair_width + 7 * $pair_gap}]
set sram_x0 [expr {floor(($die_x0 + $die_x1 - $band_width) / 2 / $grid_x) * $grid_x}]

source $::env(FLOW_SCRIPTS)/ulc_top/tracks.tcl
source $::env(FLOW_SCRIPTS)/ulc_top/macros.tcl
source $::env(FLOW_SCRIPTS)/ulc_top/pins.tcl
