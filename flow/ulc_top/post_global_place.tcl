# ulc_top after global placement: scan chains, then the lane branches of the
# static control nets back at their lanes
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement takes the straight line from each chain stage to its lane, across
# the lane beside it. The wire has to go round that lane instead, so each
# stage goes to the rows 3.24 um above the lanes, at the mouth of the channel
# west of its lane or above its pin, from where it reaches its lane and the
# next stage. The buffer of each lane pin goes back beside the pin.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulc_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set band_y [expr {[[[lindex $lanes 0] getBBox] yMax] + 3240}]

proc driver_of {iterm} {
  [[$iterm getNet] getFirstOutput] getInst
}

# Lower left corner of a cell 2 um outside the lane edge that holds the pin
proc beside {iterm cell} {
  set box [$iterm getBBox]
  set lane [[$iterm getInst] getBBox]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap 2000
  if {[$box xMin] <= [$lane xMin]} {
    list [expr {[$lane xMin] - $gap - $width}] [expr {$y - $height / 2}]
  } elseif {[$box xMax] >= [$lane xMax]} {
    list [expr {[$lane xMax] + $gap}] [expr {$y - $height / 2}]
  } elseif {[$box yMax] >= [$lane yMax]} {
    list [expr {$x - $width / 2}] [expr {[$lane yMax] + $gap}]
  } else {
    list [expr {$x - $width / 2}] [expr {[$lane yMin] - $gap - $height}]
  }
}

# The root of each chain, the buffers of the top's own loads and the buffers
# ahead of them back to the port stand 4 um inside their port. Timed
# placement adds buffers on the way to a root that it placed far away, and
# these would keep the detour.
proc inside_port {block port inst} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 4000), [$die xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 4000), [$die yMax] - 4000)}]
  $inst setLocation $x $y
}
foreach inst [$block getInsts] {
  if {![regexp {^(scan_en|core_rst_n|ring_rst_n|rx_rst\d_n)_(root|top|ring|core)_\d*$} [$inst getName] -> port]} continue
  inside_port $block $port $inst
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  while {$feed ne "NULL" && [regexp {^BUF} [[[$feed getInst] getMaster] getName]]} {
    inside_port $block $port [$feed getInst]
    set feed [[[[$feed getInst] findITerm A] getNet] getFirstOutput]
  }
}

foreach port {scan_en ring_rst_n core_rst_n} {
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    set lane [lindex $lanes $index]
    set pin [$lane findITerm $port]
    set branch [driver_of $pin]
    $branch setLocation {*}[beside $pin $branch]

    # The stage of a pin on the lane's west edge goes to the channel mouth
    # west of the lane (the first lane's 4 um west of it), that of a pin on
    # the north edge above the pin.
    set stage [driver_of [$branch findITerm A]]
    set box [$pin getBBox]
    if {[$box xMin] <= [[$lane getBBox] xMin] && $index == 0} {
      set x [expr {[[$lane getBBox] xMin] - 4000}]
    } elseif {[$box xMin] <= [[$lane getBBox] xMin]} {
      set x [expr {([[[lindex $lanes [expr {$index - 1}]] getBBox] xMax] + [[$lane getBBox] xMin]) / 2}]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    $stage setLocation $x $band_y
    utl::info FLW 955 [format "%s at %.1f %.1f um, ahead of %s" [$stage getName] \
      [expr {$x / 1000.0}] [expr {$band_y / 1000.0}] [$lane getName]]
  }
}

# Clock mux selects
# Each mux's select inverter goes beside its AO22. Placement put the ring_clk
# mux's inverter 160 um from it, next to the scan_mode port, and the one wire
# between the two hand-placed cells broke the slew limit at SS (top-7j).
foreach inst [$block getInsts] {
  if {![regexp {^(u_\w+_clock_mux\d*)\.u_select_inv$} [$inst getName] -> mux]} continue
  set select [$block findInst $mux.u_select]
  lassign [$select getLocation] x y
  $inst setLocation [expr {$x + [[$select getMaster] getWidth]}] $y
}

# scan_clk distribution
# In func mode scan_clk is held at its clock muxes, so repair treats its net
# as data and strings small slew buffers on it: run top-6c reached the core
# mux 640 ps after the ring mux, and shift mode then needed 9,000 hold
# buffers. Each mux gets a chain of its own from a root at the port, kept
# from repair. The chains go east of the port to the column west of the
# first lane, along it, then to their mux, and a shorter chain takes more,
# closer stages, so that scan_clk reaches every mux at about the same time.
set scan_stage_cell BUFx4f_ASAP7_75t_L
set scan_root_cell BUFx12f_ASAP7_75t_L

source $::env(FLOW_SCRIPTS)/ulc_top/scan_clock_route.tcl

set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_clk] getNet]
set routes {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [$iterm getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set points [scan_route $block $pin_point]
  lappend routes [list $iterm $points [polyline_length $points]]
}
if {[llength $routes] != 6} {
  utl::error FLW 956 "scan_clk reaches [llength $routes] pins, not the six clock muxes"
}

# The longest chain sets the delay: stages of about 60 um
set longest [tcl::mathfunc::max {*}[lmap route $routes {lindex $route 2}]]
set stages [expr {max(1, int(ceil($longest / 60.0)))}]
set target [expr {$stages * [scan_stage_delay [expr {$longest / $stages}]]}]

set kept {}
set heads {}
foreach route $routes {
  lassign $route iterm points length
  set count [expr {max(1, int(ceil($length / 60.0)))}]
  while {$count < 40 && [expr {($count + 1) * [scan_stage_delay [expr {$length / ($count + 1)}]]}] <= $target} {
    incr count
  }
  set loads [list [get_pins [string map {\\ {}} [$iterm getName]]]]
  set mux [[$iterm getInst] getName]
  for {set stage 0} {$stage < $count} {incr stage} {
    lassign [polyline_point $points [expr {$length * $stage / double($count)}]] x y
    set buffer [insert_buffer -buffer_cell $scan_stage_cell -load_pins $loads \
      -location [list $x $y] -buffer_name scan_clk_${stage}_ -net_name scan_clk_${stage}_]
    lappend kept $buffer
    set loads [list [get_pins [get_full_name $buffer]/A]]
  }
  lappend heads {*}$loads
  utl::info FLW 957 [format "scan_clk to %s: %d stages over %.1f um" $mux $count $length]
}
set root [insert_buffer -buffer_cell $scan_root_cell -load_pins $heads \
  -buffer_name scan_clk_root_ -net_name scan_clk_root_]
lappend kept $root
[$block findInst [get_full_name $root]] setLocation \
  [expr {int(([lindex $points end 0] + 2.0) * $dbu)}] [expr {int([lindex $points end 1] * $dbu)}]
foreach buffer $kept {
  set_dont_touch $buffer
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  set_dont_touch [get_nets [$net getName]]
}
