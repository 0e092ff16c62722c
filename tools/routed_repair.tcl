# Routed setup repair of ulc_top in laypnr's own command, sourced by
# flow/ulc_top/eco.tcl once the ECO's changed nets are routed again.
# The ECO's sizing alone left the first layout after top-8c at -36.9 ps
# (the pool lanes' offer compares, whose wires run 3 to 69 times the distance
# between their registers); this repair also lays late long nets again on
# faster layers and buffers them where they went round, routes and extracts
# after each round and takes back a round that loses. Hold is repaired by
# the ECO with both modes loaded, so it is skipped here. -all_gains stays
# off: at the end of a narrow miss it moves the clocks of late registers,
# and the specification allows useful skew on the tracker's SRAM loop only.
# The margin of 25 ps covers sign-off's extraction, which reads the pool's
# paths about 1 % (8 to 10 ps) slower than the flow's (run record top-10).
repair_routed_timing -rounds 6 -setup_margin 25 -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64]
