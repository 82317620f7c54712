include = "signoff/dm_partition.common.toml"
design = "designs/dm_partition.json"

[files]
synth = "build/synth_partition/dm_partition.v"
def = "build/partition/8_finish.def"
gds = "build/partition/dm_partition.gds"
