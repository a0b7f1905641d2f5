create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_fe -period 8.012 [get_ports clk_fe]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The block's own crossings are inside its model, and the stand-in flops of the two clocks never meet.
set_clock_groups -asynchronous -group clk_core -group clk_fe

# The tree builder has delayed the stand-in flops to the block's insertion delay, which its model gives.
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The resets assert asynchronously and the scan ports carry no functional data, so none of them is timed here.
set_false_path -from [get_ports {rst_core_n rst_fe_n scan_in*}]
set_false_path -to [get_ports scan_out*]
