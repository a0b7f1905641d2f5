set core_period 40.0
set fe_period 40.0

# Test mode holds the reset synchronisers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# The chains shift, with every scan flop taking its scan input.
set_case_analysis 1 [get_ports scan_en]

# Every port gets a quarter of the shift period.
array set budget {
  sample_input 10.0
  sample_output 10.0
  tap_input 10.0
  tap_output 10.0
  sts_input 10.0
  sts_output 10.0
  result_input 10.0
  result_output 10.0
}
set test_share 0.25
source constraints/sagebrush_red_common.sdc

# reset pins
# In test mode the reset pins drive the registers directly, so they are timed like the scan inputs.
set_input_delay {*}$core -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe -max 10.0 [get_ports rst_fe_n]
set_input_delay {*}$fe -min 0.0 [get_ports rst_fe_n]

# sample FIFO crossings, the same in both modes
source constraints/sagebrush_red_crossings.sdc
