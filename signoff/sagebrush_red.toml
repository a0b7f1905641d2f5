include = "signoff/sagebrush_red.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/sagebrush_red/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sagebrush_red/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sagebrush_red/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagebrush_red_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagebrush_red_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# sample stream beats cross from clk_fe through the Gray-coded FIFO
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fe_n"]
reason = "asynchronous reset pins, released through two-flop reset synchronisers"
