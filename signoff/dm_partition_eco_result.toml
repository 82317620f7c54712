include = "signoff/dm_partition.common.toml"
design = "designs/dm_partition.json"

# Rehearsal of a metal-only ECO: the result valid register and its next state rebuilt on spare cells (make eco-result)
[files]
synth = "build/synth_partition/dm_partition.v"
def = "build/eco/result/layout/eco.def"
gds = "build/eco/result/layout/dm_partition.gds"

[frozen]
start = "build/partition/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the base's cells, places and fill, its ports, pins, pin order and outline stay, and only wires and vias change"

