include = ["signoff/sagebrush_red.limits.toml", "signoff/sagebrush_red.block.toml"]
design = "design.json"
patience = 6

# the ECO's results after its supply stage, and the release's routed database that the ECO starts from
[vars]
flow = "build/flow/results/ihp-sg13g2/sagebrush_red/eco_supply"
release = "build/flow/results/ihp-sg13g2/sagebrush_red/base"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[frozen]
start = "$release/6_final.odb"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# The ECO's own targets. Sign-off counts neither fill nor antenna diodes, so no cell of the start may move or go, and
# only the change list's 69 buffers are added. The change list touches 138 nets: each port's net and its inner net.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 138

[[goal]]
figure = "cells_added"
max = 69
