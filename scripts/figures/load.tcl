# Flat view of both levels, loaded by each timing figure

set failures 0
set corners [expr {[info exists ::env(FIGURE_CORNERS)] ? $::env(FIGURE_CORNERS) : "slow typ fast"}]
set mode [expr {[info exists ::env(FIGURE_MODE)] ? $::env(FIGURE_MODE) : "func"}]

proc judge {ok name text} {
  if {$ok} {
    puts "pass $name $text"
  } else {
    puts "FAIL $name $text"
    incr ::failures
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

proc finish {} {
  if {$::failures} {
    puts "FIGURES FAIL $::failures"
    exit 1
  }
  puts "FIGURES PASS"
  exit 0
}

# The timer's arrival report of a pin as text
proc arrival_report {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Earliest and latest arrival in ps of a rising edge of the clock at the pin,
# over both transitions there
proc arrival {pin clock corner} {
  set text [arrival_report $pin $corner]
  set earlies {}
  set lates {}
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] != 0} continue
    foreach {whole early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
      lappend earlies $early
      lappend lates $late
    }
  }
  if {![llength $earlies]} {
    error "no arrival of $clock at [get_full_name $pin] in: $text"
  }
  list [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]
}

# Clocks whose rising edge reaches the pin
proc clocks_at {pin corner} {
  set text [arrival_report $pin $corner]
  set clocks {}
  foreach {whole clock} [regexp -all -inline -line {^\((\S+) \^\)} $text] {
    lappend clocks $clock
  }
  lsort -unique $clocks
}

# Standard cells by corner: every flavour of the kit's five groups
set platform $::env(PLATFORM_DIR)
set kit_corner {slow SS typ TT fast FF}
set groups {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group $groups {
      set name [format $group "${flavour}_[dict get $kit_corner $corner]_nldm"]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAM has only a typical view; the constraints derate it at every corner.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Both netlists, the lane linked in place of its abstract
puts "input top_netlist $::env(FIGURE_TOP_NETLIST)"
puts "input lane_netlist $::env(FIGURE_LANE_NETLIST)"
read_verilog $::env(FIGURE_LANE_NETLIST)
read_verilog $::env(FIGURE_TOP_NETLIST)
link_design ulc_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == ulc_lane" *] {get_full_name $cell}]]
puts "lanes $lanes"
if {![llength $lanes]} {
  error "no instance of ulc_lane in $::env(FIGURE_TOP_NETLIST)"
}

# A cell without a timing view would leave its paths out
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "" && ![string match TAPCELL* $master]} {
    lappend unknown [get_full_name $cell]
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] cells without a timing view, such as [lrange $unknown 0 2]"
}

# Parasitics: the lane's SPEF under each lane instance, the top's at the root.
# While the levels are only placed, SPEF is optional and the output says so.
foreach {level file} [list top $::env(FIGURE_TOP_SPEF) lane $::env(FIGURE_LANE_SPEF)] {
  if {$file eq ""} {
    puts "note: no SPEF for the $level, its nets are timed without wires"
    continue
  }
  puts "input ${level}_spef $file"
  foreach corner $corners {
    if {$level eq "top"} {
      read_spef -corner $corner $file
    } else {
      foreach lane $lanes {
        read_spef -corner $corner -path $lane $file
      }
    }
  }
}

# Constraints. With a built tree the port budgets follow its mean arrival,
# which only the flat timing needs and which takes minutes to find.
set propagated [expr {$::env(FIGURE_CLOCKS) eq "propagated"}]
if {$propagated && [info exists budgets_follow_tree]} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FIGURE_SDC) {
  puts "input sdc $sdc"
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
} else {
  puts "note: clocks ideal, as before the clock tree"
}
