# Repair settings of ulc_top in laypnr's own options, sourced by
# flow/ulc_top/post_floorplan.tcl; the program keeps them in the database.
# Setup repair goes by the worst end, and while the pool misses by far it
# never reaches the rest of the top, whose long nets then keep the strings of
# BUFx2 cells that slew repair lays every 40 um. So repair also closes the
# ends within reach, and may choose any buffer size.
set_opt_config -close_reachable 1 -disable_buffer_pruning 1

# Repair after global route also buffers against crosstalk, which no limit
# asks for. At the top that added 135,754 buffers (run top-5a) and the reroute
# then failed on congestion, so it stays off.
set_signoff_parts -noise_cures 0
