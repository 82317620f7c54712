include = "signoff/vitoria_dm.common.toml"
design = "build/eco/id_01ff/vitoria_dm.json"

# Rehearsal of a metal-only ECO: ID 0x444D_01FF by moving bits 7 to 1 to the tie-high cell of their pair
# (make eco-id-synth eco-id-design eco-id_01ff). The design file names the patched RTL and bench copies.
[files]
synth = "build/eco/id_01ff/synth/vitoria_dm.v"
def = "build/eco/id_01ff/layout/eco.def"
gds = "build/eco/id_01ff/layout/vitoria_dm.gds"

[frozen]
start = "build/top/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the base's cells, places and fill, its ports, pins, pin order and outline stay, and only wires and vias change"
