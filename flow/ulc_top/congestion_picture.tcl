# Picture of the global route's congestion: openroad -gui -exit congestion_picture.tcl,
# with PICTURE_LEFS, PICTURE_DEF, PICTURE_CONGESTION (the router's congestion
# report) and PICTURE_PNG set. Each gcell edge over capacity is drawn as a
# marker over the placed cells and macros.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_CONGESTION)]
utl::info FLW 970 "[$category getMarkerCount] congested gcell edges"
gui::select_marker_category $category

set options {}
foreach control {"Nets/*" "Misc/Instances/Names" "Misc/Instances/Blockages"} {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 {*}$options $::env(PICTURE_PNG)
