# Macro placement of ulc_top: four lanes and sixteen SRAMs, all fixed
# Sourced by floorplan.tcl, which sets the geometry.

# Each lane goes over its own PCS pins, so lane N is the one whose
# pcs_data[0] comes from port pcsN_data[0].
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulc_lane"} continue
  set net [[$inst findITerm "pcs_data\[0\]"] getNet]
  set index ""
  foreach bterm [$net getBTerms] {
    regexp {^pcs([0-3])_data\[0\]$} [$bterm getName] -> index
  }
  if {$index eq ""} {
    utl::error FLW 930 "[$inst getName]: pcs_data\[0\] does not come from a pcsN_data\[0\] port"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 4} {
  utl::error FLW 931 "found [dict size $lanes] lanes, not four"
}
foreach index {0 1 2 3} {
  set x [expr {$lane_x0 + $index * ($lane_width + $channel)}]
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_y] -orientation R0 -exact
}

# SRAM columns from west to east: each lane's estimate pair over its side of
# the lane row, the four deskew pairs in the middle, one for each pipe of the
# pool with its logic in the pair's channel. The left SRAM of a pair is
# mirrored, so both face the channel with their pins.
#
# The deskew pairs are also flipped top to bottom. Their address, enable and
# clock pins sit at the top of the pin edge, and in R0 they pulled the pool
# lanes' offer registers to the die's north edge, 90 um from the compare
# logic in the band (run record top-10). Flipped pins land half an M4
# pitch off the tracks, so these SRAMs stand 0.024 um higher.
set columns {
  {estimate 0} {estimate 1} {deskew 0} {deskew 1} {deskew 2} {deskew 3} {estimate 2} {estimate 3}
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $::env(ESTIMATE_SRAM_PATTERN) $name -> lane bank]} {
    dict set srams [list estimate $lane] $bank $inst
  } elseif {[regexp $::env(DESKEW_SRAM_PATTERN) $name -> pair bank]} {
    dict set srams [list deskew $pair] $bank $inst
  } else {
    utl::error FLW 932 "SRAM $name is neither an estimate nor a deskew SRAM"
  }
}
set pair_index 0
foreach column $columns {
  if {![dict exists $srams $column] || [dict size [dict get $srams $column]] != 2} {
    utl::error FLW 933 "no SRAM pair for $column"
  }
  set banks [lsort [dict keys [dict get $srams $column]]]
  set left [dict get $srams $column [lindex $banks 0]]
  set right [dict get $srams $column [lindex $banks 1]]
  set left_x [expr {$sram_x0 + $pair_index * ($pair_width + $pair_gap)}]
  set right_x [on_grid [expr {$left_x + $sram_width + $sram_channel}] $grid_x]
  if {[lindex $column 0] eq "deskew"} {
    set y [expr {$sram_y + 0.024}]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation R180 -exact
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation MX -exact
  } else {
    place_macro -macro_name [$left getName] -location [list $left_x $sram_y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list $right_x $sram_y] -orientation R0 -exact
  }
  incr pair_index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
