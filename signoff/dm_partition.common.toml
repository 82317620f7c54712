include = "signoff/dm_partition.limits.toml"

# SRAMs, with writes that replace the word
[[macro]]
name = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64.sv"]

# PLL of the top, which the bench needs around the partition
[[macro]]
name = "dm_pll"
lef = "views/pll/dm_pll.lef"
lib = { slow = "views/pll/dm_pll_ss.lib", typical = "views/pll/dm_pll_tt.lib", fast = "views/pll/dm_pll_ff.lib" }
model = ["views/pll/dm_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dm_partition_shift.sdc"]

# Port budgets of the specification, one set for all eight copies
[[timing.port]]
name = "*"
input_ns = [0.05, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register but the synchronizer stages for a scan flip-flop and stitches four chains"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# The 1.25 GHz grade: clk_core at 0.8 ns, the bench and power at that period
[[goal]]
figure = "period_ns"
max = 0.8
