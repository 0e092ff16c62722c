# Synthesis of one level: gatesyn tools/synth.tcl
# Reads SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_BLACKBOXES,
# SYNTH_MACRO_LIBS and SYNTH_THREADS from the environment.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Slow corner libraries
# LVT comes first, so it sets the units (ps, fF) and is the base flavour.
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]
}
foreach lib [split [string trim $env(SYNTH_MACRO_LIBS)]] {
  read_liberty $lib
}
set_thread_count $env(SYNTH_THREADS)

# Cells kept out
# DFFHQx4 is the only flop with a Q output and has no scan twin, so every
# register must map to DFFHQN for the later swap to SDFH. Flops are LVT only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Design
read_rtl -top $top -unit_per_file -ignore_assertions {*}$env(SYNTH_FILES)
foreach box [split [string trim $env(SYNTH_BLACKBOXES)]] {
  read_rtl -blackbox $box
}

# Register policy
# Registers keep their names and their polarity, so the scan swap, the
# equivalence proof and sign-off's register check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/netlist.v
