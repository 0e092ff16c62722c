# Self test of the pointer bus figure: 650 ps more wire delay on bit 1 of lane
# 2's write pointer, which must fail both its delay and its spread.
set pointer_bit [get_pins {u_lane2/u_front.u_elastic_buffer.write_gray\[1\]*/QN}]
set pointer_loads [get_pins -of_objects [get_nets -of_objects $pointer_bit] -filter "direction == input"]
set_assigned_delay -net -from $pointer_bit -to $pointer_loads 650
