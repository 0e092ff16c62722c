# Lane partition (ulc_lane): the specification's limits.
# Port budgets of the partition are derived from the top's and kept with the implementation.
kind = "block"
kit = "asap7"
cells = 52000                       # ceiling: twice the planned 26,000

[timing]
max_delay_ns = 0.7                  # elastic-buffer pointer buses; every other crossing fits the same bound

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.904224                # 1.10592 GHz
uncertainty_ns = [0.008, 0.027127]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["rx_clk"]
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

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% static limit; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 58% placed utilization of the lane's core
[[goal]]
figure = "die_area_um2"
max = 7800
