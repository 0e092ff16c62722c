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

# Standard cells by corner: every flavour of the kit's five groups. Each
# corner becomes a scene once the constraints are read.
set platform $::env(PLATFORM_DIR)
set kit_corner {slow SS typ TT fast FF}
set groups {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz}
set libraries {}
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group $groups {
      set name [format $group "${flavour}_[dict get $kit_corner $corner]_nldm"]
      dict lappend libraries $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
foreach corner $corners {
  foreach file [dict get $libraries $corner] {
    read_liberty $file
  }
}
# The SRAM has only a typical view; the constraints derate it at every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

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

# Parasitics: the top's SPEF at the root and the lane's under each lane
# instance, appended under one name. Every corner uses the one extraction,
# since ASAP7 has one set of rules. While the levels are only placed, SPEF
# is optional and the output says so.
set parasitics ""
foreach {level file} [list top $::env(FIGURE_TOP_SPEF) lane $::env(FIGURE_LANE_SPEF)] {
  if {$file eq ""} {
    puts "note: no SPEF for the $level, its nets are timed without wires"
    continue
  }
  puts "input ${level}_spef $file"
  set parasitics flat
  if {$level eq "top"} {
    read_spef -name flat $file
  } else {
    foreach lane $lanes {
      read_spef -name flat -path $lane $file
    }
  }
}

# One scene a corner, each with the appended parasitics. The scenes come
# before the constraints, which annotate delays on them.
foreach corner $corners {
  set files [concat [dict get $libraries $corner] [list $platform/lib/NLDM/fakeram_256x128.lib]]
  if {$parasitics ne ""} {
    define_scene $corner -mode default -liberty $files -spef $parasitics
  } else {
    define_scene $corner -mode default -liberty $files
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

# A driver left without wires would be timed too fast. Outputs that drive
# nothing, such as an adder's unused carry, have no wires to annotate.
if {$parasitics ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $parasitics -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "parasitics: $unannotated loaded drivers without wires, $unloaded unloaded outputs"
  if {$unannotated > 0} {
    error "$unannotated drivers have no parasitics"
  }
}
