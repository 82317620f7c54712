include = "signoff/vitoria_dm.limits.toml"

# Hardened partition, placed eight times
[[macro]]
name = "dm_partition"
lef = "build/partition/dm_partition.lef"
gds = "build/partition/dm_partition.gds"
lib = { slow = "build/partition/dm_partition_ss.lib", typical = "build/partition/dm_partition_tt.lib", fast = "build/partition/dm_partition_ff.lib" }

# PLL black box with the project's views
[[macro]]
name = "dm_pll"
lef = "views/pll/dm_pll.lef"
lib = { slow = "views/pll/dm_pll_ss.lib", typical = "views/pll/dm_pll_tt.lib", fast = "views/pll/dm_pll_ff.lib" }
model = ["views/pll/dm_pll_model.sv"]

# PLL views against a fresh run of their generator (make pll-views)
[[rebuilt]]
committed = "views/pll/*.lib"
built = "build/pll_views/*.lib"

[[rebuilt]]
committed = "views/pll/*.lef"
built = "build/pll_views/*.lef"

# SRAMs of the partitions, with writes that replace the word
[[macro]]
name = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vitoria_dm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitoria_dm_shift.sdc"]

[[timing.clock]]
name = "clk_ref"
modes = ["shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.030]

# Tester budgets of mode shift: the functional inputs change at least 100 ps after the scan clock, since no
# register captures them while the chains shift; the scan inputs may change at the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_ready", "u_pll.lock", "u_pll_control.accept_toggle", "u_pll_control.busy", "u_pll_control.core_hold", "u_pll_control.pll_bypass", "u_pll_control.pll_reset", "u_reg_port.request_toggle", "u_table_fifo.read_gray", "u_table_fifo.write_gray"]
reason = "flip-flop synchronizers in the receiving domain: three stages into clk_core for the table FIFO's write pointer and the PLL hold, bypass and lock, and two stages into clk_ref and clk_reg for the FIFO's read pointer, the PLL control handshake, the PLL status and lock, and core ready"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clock_reset.u_sync_register_reset.stage1", "u_pll_control.u_sync_reset.stage1"]
reason = "asynchronous reset pin, synchronized into the register and reference domains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_sync_core_reset.stage1", "u_reg_port.u_sync_status.stage1"]
reason = "asynchronous reset pin, synchronized into the core domain and into the register port's status"

[[crossing]]
scheme = "qualified"
from = ["u_table_fifo.storage"]
to = ["u_table_loader.load_addr", "u_table_loader.load_data"]
reason = "table FIFO words, read once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_value"]
to = ["u_pll_control.target_bypass", "u_pll_control.target_fb_div", "u_pll_control.target_ref_div", "u_pll_control.target_reset"]
reason = "PLL settings held in the register domain while their request toggle crosses through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_realign_sender.request", "u_reg_port.realign_ack"]
reason = "realignment handshake: the request and its acknowledge are levels held until the other side answers, the request through two stages into clk_reg and the acknowledge through three into clk_core"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register but the synchronizer stages and the PLL control for a scan flip-flop, and stitches 16 chains through the spine and the partitions' chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock branch, open while the launching clock is low"

# Bump array: VDD and VSS at a 60 um pitch, VDD_PLL from the two sites nearest the PLL
[power]
sources.VDD = [["M9", 64.000, 73.808], ["M9", 58.000, 73.808], ["M9", 52.000, 73.808], ["M9", 64.000, 193.808], ["M9", 58.000, 193.808], ["M9", 52.000, 193.808], ["M9", 64.000, 313.808], ["M9", 58.000, 313.808], ["M9", 52.000, 313.808], ["M9", 64.000, 433.808], ["M9", 58.000, 433.808], ["M9", 52.000, 433.808], ["M9", 124.000, 13.808], ["M9", 118.000, 13.808], ["M9", 112.000, 13.808], ["M9", 124.000, 133.808], ["M9", 118.000, 133.808], ["M9", 112.000, 133.808], ["M9", 124.000, 253.808], ["M9", 118.000, 253.808], ["M9", 112.000, 253.808], ["M9", 124.000, 373.808], ["M9", 118.000, 373.808], ["M9", 112.000, 373.808], ["M9", 184.000, 73.808], ["M9", 178.000, 73.808], ["M9", 172.000, 73.808], ["M9", 184.000, 313.808], ["M9", 178.000, 313.808], ["M9", 172.000, 313.808], ["M9", 184.000, 433.808], ["M9", 178.000, 433.808], ["M9", 172.000, 433.808], ["M9", 244.000, 13.808], ["M9", 238.000, 13.808], ["M9", 232.000, 13.808], ["M9", 244.000, 133.808], ["M9", 238.000, 133.808], ["M9", 232.000, 133.808], ["M9", 244.000, 373.808], ["M9", 238.000, 373.808], ["M9", 232.000, 373.808], ["M9", 304.000, 73.808], ["M9", 298.000, 73.808], ["M9", 292.000, 73.808], ["M9", 304.000, 193.808], ["M9", 298.000, 193.808], ["M9", 292.000, 193.808], ["M9", 304.000, 313.808], ["M9", 298.000, 313.808], ["M9", 292.000, 313.808], ["M9", 304.000, 433.808], ["M9", 298.000, 433.808], ["M9", 292.000, 433.808], ["M9", 364.000, 13.808], ["M9", 358.000, 13.808], ["M9", 352.000, 13.808], ["M9", 364.000, 133.808], ["M9", 358.000, 133.808], ["M9", 352.000, 133.808], ["M9", 364.000, 253.808], ["M9", 358.000, 253.808], ["M9", 352.000, 253.808], ["M9", 364.000, 373.808], ["M9", 358.000, 373.808], ["M9", 352.000, 373.808]]
sources.VSS = [["M9", 67.000, 13.808], ["M9", 61.000, 13.808], ["M9", 55.000, 13.808], ["M9", 67.000, 133.808], ["M9", 61.000, 133.808], ["M9", 55.000, 133.808], ["M9", 67.000, 253.808], ["M9", 61.000, 253.808], ["M9", 55.000, 253.808], ["M9", 67.000, 373.808], ["M9", 61.000, 373.808], ["M9", 55.000, 373.808], ["M9", 127.000, 73.808], ["M9", 121.000, 73.808], ["M9", 115.000, 73.808], ["M9", 127.000, 193.808], ["M9", 121.000, 193.808], ["M9", 115.000, 193.808], ["M9", 127.000, 313.808], ["M9", 121.000, 313.808], ["M9", 115.000, 313.808], ["M9", 127.000, 433.808], ["M9", 121.000, 433.808], ["M9", 115.000, 433.808], ["M9", 187.000, 13.808], ["M9", 181.000, 13.808], ["M9", 175.000, 13.808], ["M9", 187.000, 133.808], ["M9", 181.000, 133.808], ["M9", 175.000, 133.808], ["M9", 187.000, 253.808], ["M9", 181.000, 253.808], ["M9", 175.000, 253.808], ["M9", 187.000, 373.808], ["M9", 181.000, 373.808], ["M9", 175.000, 373.808], ["M9", 247.000, 73.808], ["M9", 241.000, 73.808], ["M9", 235.000, 73.808], ["M9", 247.000, 193.808], ["M9", 241.000, 193.808], ["M9", 235.000, 193.808], ["M9", 247.000, 313.808], ["M9", 241.000, 313.808], ["M9", 235.000, 313.808], ["M9", 247.000, 433.808], ["M9", 241.000, 433.808], ["M9", 235.000, 433.808], ["M9", 307.000, 13.808], ["M9", 301.000, 13.808], ["M9", 295.000, 13.808], ["M9", 307.000, 133.808], ["M9", 301.000, 133.808], ["M9", 295.000, 133.808], ["M9", 307.000, 253.808], ["M9", 301.000, 253.808], ["M9", 295.000, 253.808], ["M9", 307.000, 373.808], ["M9", 301.000, 373.808], ["M9", 295.000, 373.808], ["M9", 367.000, 73.808], ["M9", 361.000, 73.808], ["M9", 355.000, 73.808], ["M9", 367.000, 193.808], ["M9", 361.000, 193.808], ["M9", 355.000, 193.808], ["M9", 367.000, 313.808], ["M9", 361.000, 313.808], ["M9", 355.000, 313.808], ["M9", 367.000, 433.808], ["M9", 361.000, 433.808], ["M9", 355.000, 433.808]]
sources.VDD_PLL = [["M9", 175.000, 193.808], ["M9", 181.000, 193.808], ["M9", 184.000, 193.808], ["M9", 187.000, 193.808], ["M9", 232.000, 253.808], ["M9", 235.000, 253.808], ["M9", 238.000, 253.808], ["M9", 241.000, 253.808], ["M9", 247.000, 253.808]]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# The 1.25 GHz grade: clk_core at 0.8 ns, the bench and power at that period
#   The top's first clock is the reference, whose period sign-off reports as period_ns; the bench and the
#   power run take clk_core from the PLL at fb_div 32 and ref_div 5, so it is the reference's period x 5/32
[[goal]]
figure = "core_period_ns"
value = "period_clk_ref_ns * 5 / 32"
max = 0.8
