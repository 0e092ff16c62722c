# Elastic buffer fence, just above the receive rows at the south edge
# The buffer's cells (the instances under EB_INSTANCE) go into an exclusive
# region across the lane, so the Gray pointers and the words between the two
# clock domains stay short. Its height gives the cells 65% of the rows, with
# each flop counted as the scan flop that replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match "$::env(EB_INSTANCE).*" [string map {\\ {}} [$inst getName]]]} continue
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend members $inst
}
if {![llength $members]} {
  utl::error FLW 940 "no instances under $::env(EB_INSTANCE)"
}

set row 0.27
set bottom [expr {$core_y0 + 8 * 2 * $row}]
set rows [expr {int(ceil($area / 0.65 / ($core_x1 - $core_x0) / $row))}]
set top [expr {$bottom + $rows * $row}]
set region [odb::dbRegion_create $block elastic_buffer]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region elastic_buffer]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 941 [format "elastic buffer fence: %d cells, %.0f um2, rows %.2f to %.2f um" [llength $members] $area $bottom $top]
