# Timing of a level at the corner in CORNERS: slack by clock, the clock
# trees, and the worst paths. REPORT_STAGE names the database (6_final by
# default); a routed one is extracted, an earlier one estimated.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]
set routed [string match {[56]_*} $stage]

# Routed wires are extracted before the constraints are read, so the port
# budgets count from the extracted tree.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  write_spef $spef
}
set ::clock_tree_built 1
set_mode func
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Slack by clock at register data pins and output ports
set report [open $::env(REPORTS_DIR)/${stage}_timing_$corner.rpt w]
puts $report "clock setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_failing latency_min_ps latency_max_ps skew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup_worst 1e30
  set setup_total 0.0
  set setup_failing 0
  set hold_worst 1e30
  set hold_failing 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e20} {
      set setup_worst [expr {min($setup_worst, $slack)}]
      if {$slack < 0} {
        set setup_total [expr {$setup_total + $slack}]
        incr setup_failing
      }
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e20} {
      set hold_worst [expr {min($hold_worst, $slack)}]
      if {$slack < 0} {
        incr hold_failing
      }
    }
  }

  # Clock arrival at the register clock pins
  set earliest 1e30
  set latest -1e30
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} continue
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts $report [format "%s %.1f %.1f %d %.1f %d %.1f %.1f %.1f" $name $setup_worst $setup_total $setup_failing \
    $hold_worst $hold_failing $earliest $latest [expr {$latest - $earliest}]]
}

# Elastic buffer pointer buses, each a source register and its
# synchronizer: the delay of every bit from its source's clock pin, and the
# spread of their arrivals with the source clock's own latency added
if {[info exists ::env(POINTER_BUSES)]} {
  puts $report "\nbus bits delay_max_ps spread_ps"
  foreach bus $::env(POINTER_BUSES) {
    lassign [split $bus :] source sync
    set delays {}
    set arrivals {}
    foreach pin [get_pins $sync.stage1*/D] {
      set path [find_timing_paths -from [get_cells $source*] -to $pin -path_delay max]
      set start [get_full_name [get_property $path startpoint]]
      set clock_pin [get_pins [regsub {/[^/]+$} $start /CLK]]
      lappend delays [get_property $path arrival]
      lappend arrivals [expr {[get_property $clock_pin arrival_max_rise] + [get_property $path arrival]}]
    }
    puts $report [format "%s %d %.1f %.1f" $source [llength $delays] [tcl::mathfunc::max {*}$delays] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
close $report

report_worst_slack -max > $::env(REPORTS_DIR)/${stage}_worst_$corner.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/${stage}_worst_$corner.rpt
report_tns >> $::env(REPORTS_DIR)/${stage}_worst_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/${stage}_worst_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_paths_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/${stage}_paths_$corner.rpt

# Shift mode: hold and removal on scan_clk, which drives all three trees
set_mode shift
define_scene shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
report_checks -path_delay min -scenes shift -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_shift_$corner.rpt
report_checks -path_delay max -scenes shift -group_path_count 5 -format end >> $::env(REPORTS_DIR)/${stage}_shift_$corner.rpt
