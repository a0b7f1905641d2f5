# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fe}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
# the Liberty fan-out limit, which repair keeps only when it is set
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers, which is the bare clock before the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]

# clk_fe: sample stream
set sample_inputs [get_ports {sample_valid sample_data* sample_last}]
set_input_delay {*}$fe -max $budget(sample_input) $sample_inputs
set_input_delay {*}$fe -min 0.0 $sample_inputs
set_output_delay {*}$fe -max $budget(sample_output) [get_ports sample_ready]
set_output_delay {*}$fe -min 0.0 [get_ports sample_ready]

# clk_core: tap and configuration stream
set tap_inputs [get_ports {tap_valid tap_data* tap_first}]
set_input_delay {*}$core -max $budget(tap_input) $tap_inputs
set_input_delay {*}$core -min 0.0 $tap_inputs
set_output_delay {*}$core -max $budget(tap_output) [get_ports tap_ready]
set_output_delay {*}$core -min 0.0 [get_ports tap_ready]

# clk_core: STS stream
set sts_inputs [get_ports {sts_valid sts_data* sts_last}]
set_input_delay {*}$core -max $budget(sts_input) $sts_inputs
set_input_delay {*}$core -min 0.0 $sts_inputs
set_output_delay {*}$core -max $budget(sts_output) [get_ports sts_ready]
set_output_delay {*}$core -min 0.0 [get_ports sts_ready]

# clk_core: result stream
set result_outputs [get_ports {result_valid result_data* result_last}]
set_input_delay {*}$core -max $budget(result_input) [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set_output_delay {*}$core -max $budget(result_output) $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# test ports
# Chains 0 to 7 shift on clk_core and chain 8 on clk_fe, and the enables reach registers of both clocks.
# In functional sign-off the scan ports carry no budget, because scan_en holds them idle.
if {[info exists test_share]} {
  set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set test_enables [get_ports {scan_en test_mode}]
  set core_test_budget [expr {$test_share * $core_period}]
  set fe_test_budget [expr {$test_share * $fe_period}]
  set_input_delay {*}$core -max $core_test_budget [concat $core_scan $test_enables]
  set_input_delay {*}$core -min 0.0 [concat $core_scan $test_enables]
  set_input_delay {*}$fe -max $fe_test_budget [get_ports {scan_in[8]}]
  set_input_delay {*}$fe -min 0.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$fe -max $fe_test_budget -add_delay $test_enables
  set_input_delay {*}$fe -min 0.0 -add_delay $test_enables
  set_output_delay {*}$core -max $core_test_budget $core_scan_out
  set_output_delay {*}$core -min 0.0 $core_scan_out
  set_output_delay {*}$fe -max $fe_test_budget [get_ports {scan_out[8]}]
  set_output_delay {*}$fe -min 0.0 [get_ports {scan_out[8]}]
}

# reset pins
# The registers whose asynchronous pins the reset pins reach: the reset synchronisers' stages, which the crossing
# exceptions of both modes leave to the reset constraints.
set reset_ports [get_ports {rst_core_n rst_fe_n}]
set clears [all_registers -async_pins]
set reset_stages {}
foreach pin [get_fanout -from $reset_ports -endpoints_only] {
  if {[lsearch -exact $clears $pin] >= 0} {
    lappend reset_stages [get_cells -of_objects $pin]
  }
}

# bound on crossings and asynchronous inputs
# Crossings, reset pins and scan inputs are bounded at 5.5 ns, below the 6.666 ns clk_core period, because a Gray
# pointer can step on consecutive edges and its bits must land within a period of each other. The 1.166 ns left
# covers the 0.6 ns skew limit and the 0.25 ns uncertainty, which the bound leaves out. Release 2.1's layout (run W1)
# used at most 3.6 ns of it at the slow corner: 0.82 ns on the pointers and clear handshake, 1.75 ns on the FIFO words
# and 3.6 ns on the pins, which count from the mean clock arrival.
set async_bound 5.5
