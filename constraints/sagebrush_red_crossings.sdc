# Crossings of the sample FIFO between clk_fe and clk_core, sourced by both modes' constraints after the common
# file (which gives reset_stages). No chain crosses between the clocks in shift mode (chains 0 to 7 shift on clk_core,
# chain 8 on clk_fe). Without these bounds the shift mode timed the two clocks as one and checked hold across them:
# 0.449 ns short on run R5's pointer synchronisers. In shift mode the reset pins reach every synchroniser, which then
# counts among reset_stages, so only the FIFO word bound below applies there, and the read pointer, clear request and
# alive level are timed as clk_core to clk_fe paths at the shift period.
proc synchroniser_inputs {clock reset_stages} {
  set clocked [all_registers -clock $clock -cells]
  set inputs {}
  foreach stage [get_cells -quiet *stage1_q*] {
    if {[lsearch -exact $clocked $stage] >= 0 && [lsearch -exact $reset_stages $stage] < 0} {
      lappend inputs [get_pins -of_objects $stage -filter "lib_pin_name == D"]
    }
  }
  return $inputs
}
set fe_to_core [synchroniser_inputs clk_core $reset_stages]
set core_to_fe [synchroniser_inputs clk_fe $reset_stages]
# The write pointer, in Gray code, the clear acknowledge and rst_fe_n reach clk_core through their synchronisers
# within the common bound.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_fe] -to $fe_to_core
# the synchroniser takes any phase, so no hold check
set_false_path -hold -from [get_clocks clk_fe] -to $fe_to_core
# The read pointer, in Gray code, and the clear request reach the write side through their synchronisers within the
# common bound.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_fe
# the synchroniser takes any phase, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fe

# FIFO words are written in clk_fe and read in clk_core only after the write pointer has crossed, which takes two core cycles.
set fifo_write_side [get_cells -quiet [all_registers -clock clk_fe -cells] -filter "full_name =~ u_sample_fifo*"]
set_max_delay $async_bound -ignore_clock_latency -from $fifo_write_side -to [get_clocks clk_core]
# the word is held until it is read, so no hold check
set_false_path -hold -from $fifo_write_side -to [get_clocks clk_core]
