include = ["signoff/baskunchak_fec.limits.toml", "signoff/baskunchak_fec.common.toml"]
# The patched copy's description, written by make from design.json and eco/id.patch
design = "build/id_eco/design.json"

[files]
synth = "build/id_synth/synth/baskunchak_fec.v"
def = "build/id_eco/baskunchak_fec.def"
gds = "build/id_eco/baskunchak_fec.gds"

# METAL-ONLY CHANGE
# The ID change is wired from spare and tie cells of the base; no cell is added, removed, moved
# or resized, and every net outside the patch keeps its wires.
[frozen]
start = "build/final/baskunchak_fec.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# Held layers: the supply straps on M8 and M9 and the V7 and V8 cuts that land on M8. M1 is not
# held here: a held layer covers every wire, via and fill shape on it, and a VIA12 has its bottom
# enclosure on M1, so wiring a spare, whose pins are all on M1, adds V1 cuts on M1 pins. The M1
# mask (the cells' M1 and the rails) is held by the XOR of the two GDS files (held_m1 in
# scripts/signoff.sh).
layers = ["M8", "M9"]
reason = "metal-only change on the base layers of the signed-off base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch's own nets (the ID change's patch_nets.txt): its 13 cells' output nets, the nets
# that gain one of their inputs, the read data flops' former D nets and the tie nets that give
# the inputs up
[[goal]]
figure = "nets_rerouted"
max = 35
