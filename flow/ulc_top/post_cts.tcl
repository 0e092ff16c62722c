# ulc_top after the clock tree: SRAMs onto the register tree, port budgets
# against the tree, then setup and hold repair
set block [ord::get_db_block]

# Leaf nets of each tree: the nets at flop clock pins, with their drivers'
# places and their heads (tree_head comes from pre_cts.tcl)
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list [tree_head $net] $x $y]
}

# Each SRAM on the nearest leaf of its own tree
foreach {name head} $::sram_clock_heads {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e30
  dict for {leaf place} $leaves {
    lassign $place leaf_head x y
    if {$leaf_head ne $head} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "$name: no leaf of the tree from $head"
  }
  $pin connect [$block findNet $best]
  utl::info FLW 962 [format "%s clocked from %s, %.1f um away" $name $best [expr {$nearest / 1000.0}]]
}

# Port budgets against the tree
set ::clock_tree_built 1
set_mode func
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM has a typical view only, and its inputs all sit on one edge, where
# hold buffers are hard to add later: hold repair keeps 20 ps more in hand
# there than at the flops.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set_clock_uncertainty -hold 28 $sram_clocks

repair_timing_helper

# Shift mode
# scan_clk drives every tree, so the raw resets, the scan ports and the
# paths between functional domains get a hold check here. Hold is repaired
# with both modes loaded, so that no repair breaks the other mode.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 28 $sram_clocks
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_mode func

detailed_placement
check_placement -verbose
