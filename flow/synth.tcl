source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The sample store and the file and recorrelation cluster keep their hierarchy, so that all of their cells,
# the combinational ones too, keep their names for the placement regions.
setattr -mod -set keep_hierarchy 1 red_sample_store* red_residual_file* red_recorr_lane*

# Every register is kept as the RTL writes it. Merging equal registers took away the per-lane copies of the read
# selects, which the RTL makes for fan-out, and the RTL check of the routed netlist found 49 registers with no
# partner and 156 whose next state it could not match.
yosys proc
yosys flatten
setattr -set keep 1 t:\$*dff*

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
# clockgate ties the test enable low, and the scan step wires it to scan_en, which kept modules do not see.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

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
