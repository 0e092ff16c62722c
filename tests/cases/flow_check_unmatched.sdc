# Lane constraints with two faults for the CI gate: an output without its
# delay, and an exception that names a port the lane does not have.
source [file join [file dirname [info script]] .. .. sdc ulc_lane.func.sdc]
unset_output_delay -clock core_clk [get_ports smp_valid]
# Deliberately names no port.
set_false_path -from [get_ports no_such_port]
