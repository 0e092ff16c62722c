# Netlist and estimated parasitics of a placed level, for the figures

set platform $::env(PLATFORM_DIR)
foreach lef $::env(FIGURE_LEFS) {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(FIGURE_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(FIGURE_DEF)

write_verilog $::env(FIGURE_NETLIST)

# Wire estimate from the placement, as the flow times a placed level
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FIGURE_SPEF)
