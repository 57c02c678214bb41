# Kythnos-CPR tributary partition limits
kind = "block"
kit = "asap7"

# twice the estimate of 30,000 cells
cells = 60000

[limits]
# partition share of the 3% drop per rail; the top has the other 2.4%
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "dsp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# tributary rate of one symbol per lane and cycle
[[goal]]
figure = "bench_lanes"
min = 6
max = 8

[[goal]]
figure = "lane_occupancy"
value = "bench_symbols_per_cycle / bench_lanes"
min = 0.99

# outline at 53% starting utilization of the frozen netlist (cells and SRAMs),
# 1.6:1, within about 1.5 points of utilization
[[goal]]
figure = "die_area_um2"
min = 25000
max = 26600
