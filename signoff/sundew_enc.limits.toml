# Sundew-ENC: the specification's limits for the one flat level
kind = "block"
kit = "asap7"
cells = 98000

# The specification's 3% is shared between the chip's path from the bumps and the block, whose drops add:
# 2% for the block, 1% for the chip (bump map, pad and redistribution metal)
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mac_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "bench_throughput_pct"
min = 100

# Outline fixed at RTL freeze: a 1.5:1 die of 298.08 x 200.34 um from 50% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 59720
