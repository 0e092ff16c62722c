# Lane abstract for the top: the LEF and one Liberty view of the corner in
# CORNERS, from the database that ABSTRACT_SOURCE names
# Views are written from the level's SDC without its set_driving_cell lines,
# because a driving cell on the clock ports would be counted into every arc,
# and in a session with one corner, so no view takes another corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]
set views $::env(ABSTRACT_DIR)
file mkdir $views

# Routed wires are extracted before the constraints are read, so the port
# budgets count from the extracted tree.
set routed [string match 6_* $::env(ABSTRACT_SOURCE)]
set ::clock_tree_built [expr {$::env(ABSTRACT_SOURCE) ne "3_place"}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/abstract_$corner.spef
  write_spef $spef
}

# Constraints without driving cells
set sdc_file $::env(LEVEL_SDC)
set channel [open $sdc_file]
set lines {}
foreach line [split [read $channel] \n] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
close $channel
info script $sdc_file
eval [join $lines \n]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
