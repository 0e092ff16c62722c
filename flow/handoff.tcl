# Hand-off views of a routed level for the mode in HANDOFF_MODE: its SDC
# with every port budget resolved against the tree, and for the functional
# mode also the extracted SPEF and the pin order
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set level $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Extraction, ahead of the constraints so that port budgets count from the
# extracted tree
set spef $views/$level.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

set ::clock_tree_built 1
source [file join [file dirname $::env(LEVEL_SDC)] $level.$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef
write_sdc -no_timestamp $views/$level.$mode.sdc

# Pin order, written with the functional views: every signal pin by edge,
# counterclockwise from the south-west corner, with its layer and centre
if {$mode ne "func"} {
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] x0 y0 x1 y1
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gaps [list [expr {$y - $y0}] south [expr {$x1 - $x}] east [expr {$y1 - $y}] north [expr {$x - $x0}] west]
  set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set along [dict get [dict create south $x east $y north [expr {-$x}] west [expr {-$y}]] $edge]
  lappend rows [list [lsearch {south east north west} $edge] $along $edge [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set out [open $views/$level.pins.csv w]
puts $out "edge,order,pin,layer,x_um,y_um"
set current ""
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row - - edge name layer x y
  if {$edge ne $current} {
    set order 0
    set current $edge
  }
  incr order
  puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
}
close $out
