# Self test of the clock tree figure: 50 ns more wire delay to the clock pin of
# one deskew SRAM, which must then be the latest core_clk sink.
set sram_clock [get_pins {u_pool.g_pipe\[0\].g_bank\[0\].u_sram.u_ram/clk}]
set clock_driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set_assigned_delay -net -from $clock_driver -to $sram_clock 50000
