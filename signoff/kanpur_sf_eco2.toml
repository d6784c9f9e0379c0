patience = 4
include = ["signoff/kanpur_sf.limits.toml", "signoff/kanpur_sf_chip.toml"]
design = "eco/design_1_3.json"

[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

# Release 1.3 connects spare cells of the 1.2 database by new wires and keeps
# every base layer: no cell is added, removed, moved or resized, and fill
# and fillers stay. The top metals carry no changed net.
[frozen]
start = "build/spares/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

# Goals from the patch script before the first run: no cell changes, and
# 17 nets routed again: the five new nets, the six nets of the 1.1 logic and
# the reset tree that gain or lose a pin, and the six tie nets that lose a
# load.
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

[[goal]]
figure = "nets_rerouted"
max = 17
