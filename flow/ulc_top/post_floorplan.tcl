# ulc_top after the floorplan: scan flops, then the lane branches of the
# static control nets
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Repair settings, in the place-and-route program's own options
source $::env(PROJECT_ROOT)/tools/top_repair.tcl

# scan_en and the raw resets have 700 ps from the port to every register they
# reach, and a lane keeps 380 ps of that for scan_en inside.
# Left as one net with the top's own loads, repair strings the far lanes
# behind the top's reset synchronizers and scan enable tree. So each lane pin
# gets a buffer of its own beside it, and the lane buffers hang on a trunk of
# their own: a chain with one stage a lane, which placement moves to the rows
# between the lanes and the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_cell BUFx4f_ASAP7_75t_L
set trunk_cell BUFx12f_ASAP7_75t_L

# A point 1.5 um outside the lane edge that holds the pin
proc beside_pin {iterm dbu} {
  set box [$iterm getBBox]
  set lane [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set step 1.5
  if {[$box xMin] <= [$lane xMin]} {
    set x [expr {$x - $step}]
  } elseif {[$box xMax] >= [$lane xMax]} {
    set x [expr {$x + $step}]
  } elseif {[$box yMax] >= [$lane yMax]} {
    set y [expr {$y + $step}]
  } else {
    set y [expr {$y - $step}]
  }
  list $x $y
}

proc output_net {block buffer} {
  [[$block findInst [get_full_name $buffer]] findITerm Y] getNet
}

# Buffers are kept from repair once all are in, since a buffer under
# dont_touch can't take another one ahead of it. The nets of the chains are
# kept too: their stages are sized for the wire from one lane to the next,
# and repair would otherwise string weak buffers on them while it chases
# core_clk paths.
set kept {}
set kept_nets {}
set branched 0
foreach port {scan_en core_rst_n ring_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # One buffer beside each lane pin, lanes from west to east
  set lane_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ulc_lane"} {
      lappend lane_pins [list [lindex [$inst getLocation] 0] $iterm]
    }
  }
  if {![llength $lane_pins]} {
    utl::error FLW 950 "$port reaches no lane"
  }
  set inputs {}
  set lane_x {}
  set outputs {}
  foreach entry [lsort -integer -index 0 $lane_pins] {
    lassign $entry x iterm
    set lane_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $branch_cell \
      -load_pins [get_pins $lane_name/$pin_name] -location [beside_pin $iterm $dbu] \
      -buffer_name ${lane_name}_${pin_name}_ -net_name ${lane_name}_${pin_name}_]
    lappend kept $buffer
    lappend inputs [get_pins [get_full_name $buffer]/A]
    lappend lane_x $x
    lappend outputs [output_net $block $buffer]
    incr branched
  }
  if {[llength $inputs] == 1} {
    set heads $inputs
  } else {
    # Trunk: a chain of one stage a lane, from the port outwards. A port on the
    # west edge has one arm, a port on the north edge one to each side.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
      set arms [list [list west $inputs]]
    } else {
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set west_arm {}
      set east_arm {}
      foreach input $inputs x $lane_x {
        if {$x < $port_x} {
          set west_arm [linsert $west_arm 0 $input]
        } else {
          lappend east_arm $input
        }
      }
      set arms [list [list west $west_arm] [list east $east_arm]]
    }
    set heads {}
    foreach arm $arms {
      lassign $arm side loads
      set stage 0
      while {[llength $loads]} {
        set trunk [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
          -buffer_name ${port}_${side}${stage}_ -net_name ${port}_${side}${stage}_]
        lappend kept $trunk
        lappend outputs [output_net $block $trunk]
        if {$stage == 0} {
          lappend heads [get_pins [get_full_name $trunk]/A]
        }
        set loads [lrange $loads 1 end]
        incr stage
      }
    }

    # A root buffer at the port drives the heads of the arms
    set root [insert_buffer -buffer_cell $trunk_cell -load_pins $heads \
      -buffer_name ${port}_root_ -net_name ${port}_root_]
    lappend kept $root
    lappend outputs [output_net $block $root]
    set heads [list [get_pins [get_full_name $root]/A]]
  }

  # The top's own loads get a buffer of their own, which stands at the port
  # after global placement with the root, so the port's net stays a few
  # microns long.
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_full_name [get_pins [string map {\\ {}} [$iterm getName]]]] ni [lmap pin $heads {get_full_name $pin}]} {
      lappend own [get_pins [string map {\\ {}} [$iterm getName]]]
    }
  }
  if {[llength $own] && $port ne "scan_en"} {
    lappend kept [insert_buffer -buffer_cell $branch_cell -load_pins $own \
      -buffer_name ${port}_top_ -net_name ${port}_top_]
  }
  lappend kept_nets {*}$outputs
}

# The scan enables of the top's own flops are bounded the same way, 700 ps
# from the port. Its ring_clk and core_clk groups each get a buffer of their
# own, so the port drives only the lane trunk and these two.
set ring_enables {}
foreach cell [all_registers -clock [get_clocks ring_clk] -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ring_enables [get_pins [get_full_name $cell]/SE]
  }
}
set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $ring_enables \
  -buffer_name scan_en_ring_ -net_name scan_en_ring_]
lappend kept $buffer

set core_enables {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match scan_en_* [$inst getName]] && ![$iterm isOutputSignal]} {
    lappend core_enables [get_pins [string map {\\ {}} [$iterm getName]]]
  }
}
set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $core_enables \
  -buffer_name scan_en_core_ -net_name scan_en_core_]
lappend kept $buffer
foreach buffer $kept {
  set_dont_touch $buffer
}
foreach net $kept_nets {
  set_dont_touch [get_nets [$net getName]]
}

utl::info FLW 951 "$branched lane pins of scan_en and the raw resets on branches of their own"
