# Top level (ulc_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 138000                      # ceiling: twice the 69,000 own cells that synthesis of the frozen RTL gave

[timing]
max_delay_ns = 0.7                  # elastic-buffer pointer buses; every other crossing fits the same bound

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.904224                # 1.10592 GHz
uncertainty_ns = [0.008, 0.027127]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.559744                # 390.625 MHz at +100 ppm
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PCS receive data, 1,150 ps after rx_clk
[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 1.15]

# DU-facing MAC
[[timing.port]]
name = ["mac_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Configuration ring, 2.25 ns each way
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.25]

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static limit; each lane has 1%

[power]
macro_mw.fakeram_256x128 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained line-rate workload, combined REs at the MAC port in millions per second
[[goal]]
figure = "bench_mre_per_s"
min = 734

# The top's outline goal is locked again at the next RTL freeze, from the repaired pool's placed area at 52%.
