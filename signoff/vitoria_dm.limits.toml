# vitoria_dm limits
kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# FEC input
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# output to the client framer
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# static drop share of this level
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power from the specification
[power.macro_mw]
dm_pll = 2.8

# sustained workload
[[goal]]
figure = "bench_amplitudes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_latency_cycles"
max = 44

# near-square outline of the eight partitions and the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 188000
