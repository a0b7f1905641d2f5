include = ["signoff/sagebrush_red.limits.toml", "signoff/sagebrush_red.block.toml"]
# release 2.1: the patched copy of the design (make eco-design), whose RTL carries the verdict as a distance-3 code
design = "build/eco/design/design.json"
patience = 6

# the ECO's results after its supply stage, and release 2.0's routed database that the ECO starts from
[vars]
flow = "build/flow/results/ihp-sg13g2/sagebrush_red/eco_supply"
release = "build/flow/results/ihp-sg13g2/sagebrush_red/base"

# the netlist synthesised from the patched RTL (make eco-synth): equiv proves the ECO's netlist against it
[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# A functional change, so the logic is not frozen; the layout of release 2.0 is. The change script removes two
# cells of the old flag decode (the nand3 that drove flag_q's next state and a nand2 that fed only it), whose
# function the new decode takes over; they are the only cells of the start that may be missing.
[frozen]
start = "$release/6_final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["_39004_", "_38856_"]
reason = "the old flag decode's two gates, replaced by the new decode that sets the verdict only by a compare in the read and drain states"

# The ECO's own targets, the change list's counts (changes.rpt of the ECO stage): 277 new cells, the 2 removed, and
# 390 nets routed again, which are the 105 touched nets less the 2 that go with the removed cells, the 277 new nets
# and 10 neighbours released for room by the route's first round. Sign-off counts neither fill nor antenna diodes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_added"
max = 277

[[goal]]
figure = "nets_rerouted"
max = 390
