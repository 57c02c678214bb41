# Kythnos-CPR top level limits
kind = "block"
kit = "asap7"

# twice the estimate of 12,000 cells for the top's own logic
cells = 24000

[limits]
# top share of the 3% drop per rail; the partition has the other 0.6%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# equalizer neighbor on the west edge
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# FEC neighbor on the east edge
[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# AHB-Lite register slave on the south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# tributary rate of one symbol per lane and cycle
[[goal]]
figure = "bench_lanes"
min = 6
max = 8

[[goal]]
figure = "lane_occupancy"
value = "bench_symbols_per_cycle / bench_lanes"
min = 0.99
