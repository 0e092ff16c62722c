# Self test of the flat timing figure: ring_clk loses almost its whole period
# to uncertainty, so its setup WNS must fail.
set_clock_uncertainty -setup 4900 [get_clocks ring_clk]
