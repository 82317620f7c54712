# dm_partition limits
kind = "block"
kit = "asap7"
# twice the planned size from the first synthesis
cells = 22000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# static drop share of this level
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# macro power from the specification
[power.macro_mw]
fakeram_256x128 = 1.6
fakeram7_64x256 = 1.4
fakeram_256x64 = 0.9

# outline at 53% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 18400
