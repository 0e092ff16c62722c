# Scan legs of the clock muxes, matched at the lanes' clock pins
# In shift mode scan_clk reaches every root at about the same time, but the
# trees below the muxes differ: in run top-6l the lanes' rx_clk pins saw
# scan_clk about 260 ps before their core_clk pins, and the ring_clk pins
# 60 ps after them, while each lane's shift constraints take its three clock
# pins as one clock. Delay buffers on the scan leg of the early muxes bring
# every lane's three pins together, with the functional trees left as they
# are. The legs are matched on the extracted wires of the routed top, since
# at the tree the placement estimate put the core_clk mux 130 ps later than
# the routed layout did (run top-7b). Sourced by the routed ECO with both
# modes loaded; the new buffers are timed without wires until routed, which
# beside the mux is a few fF.
set block [ord::get_db_block]
set_mode shift
set leg_cell BUFx2_ASAP7_75t_L
set ::leg_scene shift_slow

# Latest arrival in ps of scan_clk at a pin, from the timer's arrival report
proc leg_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene $::leg_scene -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  set lates {}
  foreach line [split $text \n] {
    if {![string match "(scan_clk ^)*" $line]} continue
    foreach {whole early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
      lappend lates $late
    }
  }
  if {![llength $lates]} {
    utl::error FLW 970 "no arrival of scan_clk at $pin"
  }
  tcl::mathfunc::max {*}$lates
}

proc leg_mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Mean over the pins and over the slow and fast corners: a buffer chain
# scales with the corner more than a tree with its wires does, so a leg
# matched at SS alone left the rx_clk pins 30 ps early at FF.
proc leg_mean_arrival {pins} {
  set values {}
  foreach scene {shift_slow shift_fast} {
    set ::leg_scene $scene
    foreach pin $pins {
      lappend values [leg_arrival $pin]
    }
  }
  leg_mean $values
}

set lanes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ulc_lane" ? [$inst getName] : [continue]}
}]]

# Each leg and the lane pins it feeds, against the pins it is matched to: the
# core_clk pins to the ring_clk pins, then the ring_clk pins back to the
# core_clk pins (whichever came first gets the buffers), then each lane's
# rx_clk pin to its core_clk pin
set legs [list u_core_clock_mux [lmap lane $lanes {string cat $lane /core_clk}] \
  [lmap lane $lanes {string cat $lane /ring_clk}]]
lappend legs u_ring_clock_mux [lmap lane $lanes {string cat $lane /ring_clk}] \
  [lmap lane $lanes {string cat $lane /core_clk}]
foreach lane $lanes {
  regexp {(\d+)$} $lane -> index
  lappend legs u_rx_clock_mux$index [list $lane/rx_clk] [list $lane/core_clk]
}

# A leg takes buffers while its pins are earlier than the pins they are
# matched to, and keeps a buffer only if it brings the pins nearer: in run
# top-7l the ring leg took one buffer for a gap of 0.7 ps and was left
# 18.6 ps late, and flat shift timing missed hold by 17.7 ps at FF behind it.
# Its buffers then go to SLVT one at a time, each about 3 ps faster, until the
# pins are within 2 ps on that mean, since one buffer is about 20 ps and the
# lanes' own shift hold margins are a few ps.
set fast_cell BUFx2_ASAP7_75t_SL
foreach {mux pins references} $legs {
  set select [$block findInst $mux.u_select]
  if {$select eq "NULL"} {
    utl::error FLW 971 "no clock mux $mux.u_select"
  }
  set scan_pin [get_pins $mux.u_select/B1]
  set chain_net [get_nets -of_objects $scan_pin]
  unset_dont_touch $chain_net
  lassign [$select getLocation] x y
  set gap [expr {[leg_mean_arrival $references] - [leg_mean_arrival $pins]}]
  utl::info FLW 973 [format "%s: its lane pins %.1f ps ahead" $mux $gap]
  set buffers {}
  while {$gap > 0 && [llength $buffers] < 24} {
    set buffer [insert_buffer -buffer_cell $leg_cell -load_pins [list $scan_pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${mux}_scan_leg_ -net_name ${mux}_scan_leg_]
    set name [get_full_name $buffer]
    set after [expr {[leg_mean_arrival $references] - [leg_mean_arrival $pins]}]
    if {abs($after) >= abs($gap)} {
      # Taken back: remove_buffers with no match would strip every buffer
      if {$name eq "" || [$block findInst $name] eq "NULL"} {
        utl::error FLW 974 "leg buffer of $mux not found"
      }
      remove_buffers [get_cells $name]
      set after [expr {[leg_mean_arrival $references] - [leg_mean_arrival $pins]}]
      utl::info FLW 975 [format "%s: another buffer brings the pins no nearer, taken back; %.1f ps ahead" $mux $after]
      set gap $after
      break
    }
    lappend buffers [$block findInst $name]
    set gap $after
  }
  foreach buffer $buffers {
    if {$gap >= -2.0} break
    $buffer swapMaster [[ord::get_db] findMaster $fast_cell]
    set gap [expr {[leg_mean_arrival $references] - [leg_mean_arrival $pins]}]
  }
  set_dont_touch $chain_net
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  utl::info FLW 972 [format "%s: %d leg buffers, its lane pins %.1f ps ahead" $mux [llength $buffers] $gap]
}
set_mode func
