patience = 4
include = ["signoff/kanpur_sf.limits.toml", "signoff/kanpur_sf_chip.toml", "signoff/kanpur_sf_eco1_removed.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# The change starts from the signed-off 1.0 database and keeps its ports,
# pins, outline, clock tree and placement.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds on the change, from the cone before the first run: 241 logic cells
# in the 1.1 cone of the 32 changed endpoints, and 166 cells (and 28
# synthesis buffers) in their 1.0 cone, part of which still feeds unchanged
# logic. The allowances cover repair buffers and sizing (60), antenna
# diodes (20) and the 1.0 hold and repair buffers on the old cone (60).
# Nets routed again are the new ones, the 69 sources, the repair nets and
# the four clock trunk nets, with 100 more for neighbours that the router
# moves.
[[goal]]
figure = "cells_added"
max = 321

[[goal]]
figure = "cells_removed"
max = 254

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 500
