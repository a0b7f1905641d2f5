source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse
set adders "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -run :fine {*}$adders

# Registers marked fsm_encoding "none" keep their codes, so merging equal bits must not reduce the Hamming distance.
setattr -set keep 1 a:fsm_encoding=none %ci1 t:\$*dff* %i

synth -top $::env(DESIGN_NAME) -run fine: {*}$adders
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# The gate's test enable is tied off by clockgate and then wired to scan_en, so shift reaches every gated register.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  connect -port [lindex [split $gate /] 1] SCE \\scan_en
}
yosys cd

# cells
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
