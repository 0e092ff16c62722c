# Crossings inside the lanes, added to the top's constraints for flat timing.
# The top's own constraints cannot name them, because at the top the lanes
# are timed by their views and these paths do not exist there.

foreach lane {0 1 2 3} {
  # Elastic buffer write pointer and words, as in the lane's constraints
  set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Elastic buffer write pointer and words, no hold across domains
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

foreach lane {0 1 2 3} {
  # Elastic buffer read pointer and the lane enable, as in the lane's constraints
  set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
