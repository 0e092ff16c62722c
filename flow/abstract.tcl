# Lane abstract for the top: the LEF and one Liberty view of the corner in
# CORNERS, from the placed lane.
# Views are written from the level's SDC without its set_driving_cell lines,
# because a driving cell on the clock ports would be counted into every arc,
# and in a session with one corner, so no view takes another corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set sdc_file $::env(SDC_FILE)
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

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views $::env(ABSTRACT_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
