# Pin rows along the die edges of both levels.

# Bits of the ports that match the patterns, by name and then by index.
proc ports_in_order {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
        lappend found [list $bus $index $name]
      } else {
        lappend found [list $name -1 $name]
      }
    }
    foreach bit [lsort -index 1 -integer [lsort -index 0 -dictionary $found]] {
      lappend bits [lindex $bit 2]
    }
  }
  return $bits
}

# Spreads the ports evenly from one point of an edge to another (um along the
# edge), on the layer that runs across that edge.
proc place_pin_row {edge from to ports} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set at $from
  foreach port $ports {
    switch $edge {
      north { set location [list $at $y1] }
      south { set location [list $at $y0] }
      west  { set location [list $x0 $at] }
      east  { set location [list $x1 $at] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# Every port must have a pin from the rows above.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 900 "ports without a pin row: [lrange $missing 0 20]"
  }
}
