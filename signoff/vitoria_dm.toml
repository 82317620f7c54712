include = "signoff/vitoria_dm.common.toml"
design = "designs/vitoria_dm.json"

[files]
synth = "build/synth_top/vitoria_dm.v"
def = "build/top/8_finish.def"
gds = "build/top/vitoria_dm.gds"
