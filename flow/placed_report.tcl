# Placed design: timing per clock at the slow corner, area, and the DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set out [open $report w]
puts $out "clock setup_wns_ps setup_tns_ps endpoints"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  puts $out [format "%s %.1f %.1f %d" $name $worst $total $count]
}
close $out

# Threshold flavours and the scan enable tree
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
    incr cells
  }
}
set out [open $::env(REPORTS_DIR)/placed_cells.rpt w]
puts $out "cells $cells"
dict for {flavour count} $counts {
  puts $out [format "%sVT %d %.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}
set buffers 0
set widest 0
set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
puts $out "scan_en tree: $buffers buffers, at most $widest pins on one net"
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/placed_paths.rpt
report_design_area > $::env(REPORTS_DIR)/placed_area.rpt
write_def $::env(RESULTS_DIR)/3_place.def
