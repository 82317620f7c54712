include = "signoff/vitoria_dm.common.toml"
design = "designs/vitoria_dm.json"

# Rehearsal of a metal-only ECO: ERROR bit 3 and its set and clear rebuilt on spare cells (make eco-error3)
[files]
synth = "build/synth_top/vitoria_dm.v"
def = "build/eco/error3/layout/eco.def"
gds = "build/eco/error3/layout/vitoria_dm.gds"

[frozen]
start = "build/top/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the base's cells, places and fill, its ports, pins, pin order and outline stay, and only wires and vias change"

