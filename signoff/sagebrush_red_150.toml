include = ["signoff/sagebrush_red_150.limits.toml", "signoff/sagebrush_red.block.toml"]
design = "design_150.json"
patience = 6

# the flow's results folder, so that a run can judge another build with -D flow=...
[vars]
flow = "build/flow/results/ihp-sg13g2/sagebrush_red/base"

# the 150 MHz grade, for which the layout is built
[[mode]]
name = "func"
sdc = ["constraints/sagebrush_red_func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/sagebrush_red_shift.sdc"]

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
