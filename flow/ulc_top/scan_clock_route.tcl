# scan_clk routes from the port to the clock muxes, shared by the placement
# and clock tree hooks. A route goes east of the port to the column west of
# the first lane, along it, then to its mux. A mux in a channel between
# lanes is reached from the rows above or below the lane row, whichever is
# nearer, since the lanes take no cells.

# Stage delay in ps for a stage that drives s um of wire
proc scan_stage_delay {s} {
  expr {24.0 + 0.3 * $s + 0.0035 * $s * $s}
}

proc polyline_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# The point at distance d along a polyline
proc polyline_point {points d} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$d <= $step || $b eq [lindex $points end]} {
      set t [expr {$step > 0 ? min(1.0, $d / $step) : 0.0}]
      return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                   [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set d [expr {$d - $step}]
  }
}

# Route points in um from a mux pin's point to the scan_clk port
proc scan_route {block pin_point} {
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                       [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
  set west_lane ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ulc_lane"} continue
    if {$west_lane eq "" || [[$inst getBBox] xMin] < [[$west_lane getBBox] xMin]} {
      set west_lane $inst
    }
  }
  set column_x [expr {[[$west_lane getBBox] xMin] / double($dbu) - 4.0}]
  set lane_bottom [expr {[[$west_lane getBBox] yMin] / double($dbu)}]
  set lane_top [expr {[[$west_lane getBBox] yMax] / double($dbu)}]
  lassign $pin_point pin_x pin_y
  set points [list $pin_point]
  if {$pin_x > $column_x && $pin_y > $lane_bottom && $pin_y < $lane_top} {
    if {$lane_top - $pin_y < $pin_y - $lane_bottom} {
      set pin_y [expr {$lane_top + 3.24}]
    } else {
      set pin_y [expr {$lane_bottom / 2.0}]
    }
    lappend points [list $pin_x $pin_y]
  }
  lappend points [list $column_x $pin_y] [list $column_x [lindex $port_point 1]] $port_point
}
