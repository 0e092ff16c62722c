# ulc_top power grid: cell rails on M1 and M2, straps on M5 and M6 over the
# top's own rows and the SRAMs, and narrow M7 straps over the whole die that
# join the lanes' M6 pins and are the top's supply pins

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are single tracks: a wider M7 wire would cover tracks that the
# chip keeps for its route-over. VDD and VSS take the two router tracks of
# one group of three, so the third stays free: at an offset of 0.168 um each
# VSS strap came 0.016 um into a kept track's spacing (run top-6l).
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 2.88 -offset 0.184 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: their M6 pins meet the M7 straps. The top's M6 straps stop 0.5 um
# short of each lane: cut at the lane's edge, they ended 69 nm from lane 3's
# M6 pins on the east side of run top-6g's die, under the M6 spacing rule.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ulc_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 pins meet the M5 straps, which run over them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
