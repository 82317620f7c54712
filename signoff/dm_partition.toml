include = "signoff/dm_partition.limits.toml"
design = "designs/dm_partition.json"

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
