# The layout is built for the 150 MHz grade. The 133 MHz grade's sign-off names its own period.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 6.666
}
set fe_period 8.012

# Functional mode: the reset synchronisers run and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free so that the shift paths get hold repair too.
set scan_en_free [info exists ::env(FLOW_SCAN_EN_FREE)]
if {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

array set budget {
  sample_input 3.2
  sample_output 3.6
  tap_input 3.4
  tap_output 3.0
  sts_input 4.0
  sts_output 3.8
  result_input 3.0
  result_output 3.4
}
if {$scan_en_free} {
  set test_share 0.25
}
source constraints/sagebrush_red_common.sdc

# reset pins
# Both resets assert asynchronously and are released through their synchronisers, so only their way into the synchroniser stages is bounded, within the common bound and with no hold check.
set_max_delay $async_bound -ignore_clock_latency -from $reset_ports -to $reset_stages
# the release is resynchronised, so no hold check
set_false_path -hold -from $reset_ports -to $reset_stages
# The resets get a clock only so that the bound above has a start.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe 0.0 [get_ports rst_fe_n]

# sample FIFO crossings, the same in both modes
source constraints/sagebrush_red_crossings.sdc

# scan inputs in functional sign-off
# scan_en is low, so scan_in reaches only scan inputs that no register takes, and it has no port budget.
if {!$scan_en_free} {
  set_input_delay {*}$core 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$fe 0.0 [get_ports {scan_in[8]}]
  # The common bound keeps those paths timed without a budget.
  set_max_delay $async_bound -ignore_clock_latency -from [get_ports scan_in*]
  # the scan inputs are not taken in functional mode, so no hold check
  set_false_path -hold -from [get_ports scan_in*]
}

# scan enable in the flow
if {$scan_en_free} {
  # The tester drives scan_en against each clock for that clock's registers, so the pairs across the two clocks are not real.
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fe]
  # as above, for the registers of clk_core
  set_false_path -from [get_clocks clk_fe] -through [get_ports scan_en] -to [get_clocks clk_core]
}

# sample bank inputs in the flow
if {$scan_en_free} {
  # Flow only, for hold repair. The sample banks' inputs lose more hold to sign-off's extraction at the fast corner
  # than the flow's 0.1 ns margin covers: on run B2 repair left the FIFO head register to bank 0's A_DIN[38] at
  # +0.101 ns on global-route estimates, and sign-off read -0.009 ns (run R5: -0.072 ns on the same paths). Hold at
  # the four banks' clock pins is repaired 0.1 ns past the common uncertainty; sign-off reads the common 0.05 ns.
  set_clock_uncertainty -hold 0.15 [get_pins u_sample_store/*/A_CLK]
}
