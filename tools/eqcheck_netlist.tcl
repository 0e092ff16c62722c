# Placed netlist for eqcheck, run in laypnr through the flow's run target
# with EQ_STAGE and EQ_NETLIST set. The scan outputs and the tap cells are
# taken out, because the RTL drives scan_out with constants and has no taps.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(EQ_STAGE).odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(EQ_NETLIST)
