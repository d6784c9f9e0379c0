patience = 4
include = ["signoff/kanpur_sf.limits.toml", "signoff/kanpur_sf_chip.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/spares/flow/final.odb"
gds = "build/spares/flow/final.gds"

# Release 1.2 adds spare cells to the 1.1 base and keeps all else. Fillers
# and antenna diodes are not counted by the check, as in 1.1.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare groups are new cells whose outputs drive nothing, and their flip-flops are new sinks on clock leaves"

# Bounds from the spare plan before the first run: 87 groups of 18 cells,
# one tie net for each tie cell (435) and 101 clock leaves that gain a spare
# flip-flop.
[[goal]]
figure = "cells_added"
min = 1566
max = 1566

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
max = 536
