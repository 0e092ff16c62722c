# CI gate on a placed level, run in laypnr through the flow's run target
# with CHECK_SDC and CHECK_STAGE set. It prints one line a finding and
# FLOW CHECK PASS or FLOW CHECK FAIL. The make rule also fails on any
# constraint that the log shows matching nothing (STA-0351, STA-0363,
# STA-0366, STA-0471, STA-0473).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures 0

proc finding {ok text} {
  puts [expr {$ok ? "pass  $text" : "FAIL  $text"}]
  if {!$ok} {
    incr ::failures
  }
}

# Unconstrained endpoints
# check_setup also lists data pins that only a set_max_delay from an
# unclocked port reaches (scan_en in the functional mode). Those have a
# slack, so they are constrained and not counted.
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set objects [get_pins -quiet $name]
  if {![llength $objects]} {
    set objects [get_ports -quiet $name]
  }
  set slack [expr {[llength $objects] ? [get_property [lindex $objects 0] slack_max] : ""}]
  if {$slack eq "" || abs($slack) > 1e20} {
    lappend unconstrained $name
  }
}
set count [llength $unconstrained]
finding [expr {$count == 0}] "endpoints: $count unconstrained [lrange $unconstrained 0 9]"

# Macros: placed and fixed, inside the core, apart, in the floorplan's orientations
# (upright or mirrored about y, or either one flipped top to bottom)
set core [$block getCoreArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    lappend illegal "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
finding [expr {![llength $illegal]}] "macros: [llength $macros], [llength $illegal] illegal [lrange $illegal 0 4]"

# Placement legality of the cells
set failed [catch {check_placement -verbose} message]
finding [expr {!$failed}] "placement: check_placement [expr {$failed ? $message : "clean"}]"

# Supplies: every supply pin on a net, every supply net with a port and a
# connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
finding [expr {![llength $open]}] "supply pins: [llength $open] unconnected [lrange $open 0 4]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  finding [expr {$net ne "NULL" && [llength [$net getBTerms]]}] "supply net $name: has a port"
  if {$net ne "NULL"} {
    finding [expr {![catch {check_power_grid -net $name}]}] "supply net $name: grid connected"
  }
}

puts [expr {$failures ? "FLOW CHECK FAIL ($failures)" : "FLOW CHECK PASS"}]
