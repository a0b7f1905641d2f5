include = ["signoff/sagebrush_red.limits.toml", "signoff/sagebrush_red.block.toml"]
design = "design.json"
patience = 6

# the flow's results folder, so that a run can judge another build with -D flow=...
[vars]
flow = "build/flow/results/ihp-sg13g2/sagebrush_red/base"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
