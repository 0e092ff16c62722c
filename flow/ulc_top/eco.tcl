# Setup ECO on the routed top: timing from the extracted wires, repair by
# sizing and threshold swaps on the failing paths, hold kept in both modes,
# then the changed nets routed again, a routed repair of the late nets, and
# SLVT cells with slack to spare turned back to LVT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)

# Both modes from the extracted wires
proc extracted_timing {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  set ::clock_tree_built 1
  set_mode func
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/5_route_eco.spef
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
  set_clock_uncertainty -hold 28 $sram_clocks
  set_mode shift
  if {![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set ::shift_scenes 1
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold 28 $sram_clocks
  read_spef $::env(RESULTS_DIR)/5_route_eco.spef
  set_mode func
}
proc report_both {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set_mode shift
  report_worst_slack -min -digits 1
  set_mode func
}
extracted_timing
report_both

# Routed wires stay where no pin moved: nets of every cell that changed or
# moved lose their wires and are routed again from fresh guides
set block [ord::get_db_block]
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
proc route_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 970 "[dict size $touched] nets routed again"
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set before [cell_places]
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/ulc_top/shift_legs.tcl

# Slew and load from the extracted wires, which sign-off limits at every
# corner: in fix-1c one net of six loads left 8.5 ps over the 320 ps limit
repair_design -slew_margin 10 -cap_margin 10 -verbose

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -verbose

# Hold with both modes loaded, so that no repair breaks the other mode
set_mode shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_mode func

detailed_placement
check_placement -verbose
route_changed $before

# Repair on the routed wires, rounds of repair, routing and extraction
source $::env(PROJECT_ROOT)/tools/routed_repair.tcl

# Slew and load once more, since the routed repair rebuilds logic cones
# whose new nets it judges by its own extraction, which reads these slews 3
# to 7% faster than sign-off's: in fix-1d five pins ended up to 4.8 ps over
# the 320 ps limit at SS
extracted_timing
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
check_placement -verbose
route_changed $before
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_timing
report_both

source $::env(FLOW_SCRIPTS)/ulc_top/vt_recovery.tcl
report_both
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
