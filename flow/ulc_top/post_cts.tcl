# ulc_top after the clock tree: SRAMs onto the register tree, port budgets
# against the tree, then setup and hold repair
set block [ord::get_db_block]

# Clock mux selects
# The tree builder moves each clock mux's AO22 to the root of its tree, and
# leaves the select inverter where global placement put it: in run top-8c the
# ring_clk mux went 120 um from its inverter, and the one wire between them
# broke the slew limit at SS. Each inverter follows its AO22 again, and the
# detailed placement below makes it legal.
foreach inst [$block getInsts] {
  if {![regexp {^(u_\w+_clock_mux\d*)\.u_select_inv$} [$inst getName] -> mux]} continue
  set select [$block findInst $mux.u_select]
  lassign [$select getLocation] x y
  $inst setLocation [expr {$x + [[$select getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  utl::info FLW 963 [format "%s beside its AO22 at %.1f %.1f um" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# scan_clk chains to the muxes' new places
# Each chain was spread along its route to where global placement had its
# mux, and the tree builder has moved the mux since. In run top-10f the ring
# mux's last stage drove 79 ps of wire at FF (235 ps slew), a leg that
# scales with the corner far less than the buffered ones, so shift hold
# inside lane 2 missed by 5.2 ps at FF once the legs were matched on the
# mean of SS and FF. The stages are spread again along the route to the
# mux's new place; the detailed placement below makes them legal.
source $::env(FLOW_SCRIPTS)/ulc_top/scan_clock_route.tcl
foreach select [$block getInsts] {
  if {![regexp {^u_\w+_clock_mux\d*\.u_select$} [$select getName]]} continue
  set stages {}
  set net [[$select findITerm B1] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^scan_clk_\d+_} [[$driver getInst] getName]]} break
    lappend stages [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $stages]} {
    utl::error FLW 964 "no scan_clk chain at [$select getName]"
  }
  set box [[$select findITerm B1] getBBox]
  set points [scan_route $block [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]
  set length [polyline_length $points]
  set count [llength $stages]
  for {set stage 0} {$stage < $count} {incr stage} {
    lassign [polyline_point $points [expr {$length * $stage / double($count)}]] x y
    set inst [lindex $stages $stage]
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 965 [format "%s: %d scan_clk stages over %.1f um" [$select getName] $count $length]
}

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

  # A leaf buffer of its own, a twin of the nearest leaf's on the same net,
  # so that the SRAM is clocked with that leaf's flops and its pin and wire
  # don't slow the leaf's edges: on the leaf itself 135 flop clock pins
  # exceeded the 60 ps clock slew limit in run top-6e.
  set leaf_driver [[$block findNet $best] getFirstOutput]
  set leaf_buffer [$leaf_driver getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set twin_name [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $name] _]_clock_leaf
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] $twin_name]
  set twin_net [odb::dbNet_create $block clknet_$twin_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  $pin connect $twin_net
  set sram_box [$inst getBBox]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set twin_x [expr {[$sram_box xMin] - [[$twin getMaster] getWidth] - 1000}]
  } else {
    set twin_x [expr {[$sram_box xMax] + 1000}]
  }
  $twin setLocation $twin_x [expr {$pin_y - [[$twin getMaster] getHeight] / 2}]
  $twin setPlacementStatus PLACED
  utl::info FLW 962 [format "%s clocked from %s beside it, twin of %s %.1f um away" $name \
    [$twin getName] [$leaf_buffer getName] [expr {$nearest / 1000.0}]]
}
global_connect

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
