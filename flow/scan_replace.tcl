# The reset synchroniser stages stay out of the chains, so that leaving test mode resets the block.
set clears [all_registers -async_pins]
set reset_stages {}
foreach pin [get_fanout -from [get_ports {rst_core_n rst_fe_n}] -endpoints_only] {
  if {[lsearch -exact $clears $pin] >= 0} {
    lappend reset_stages [get_cells -of_objects $pin]
  }
}
set_dont_touch $reset_stages

# Scan flops go in before the power grid, because scan_replace crashes on IHP once the grid is built.
set_dft_config -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
scan_replace
unset_dont_touch $reset_stages

# scan_replace rebuilds the registers, which drops them from the exceptions and leaves those too wide.
# Deleting the clocks deletes every exception that names one, and the constraints are read again.
delete_clock [all_clocks]
read_sdc $::env(FLOW_SDC)

# scan enable
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr replaced
  }
}
utl::info FLW 900 "Scan flops: $replaced, reset synchroniser stages left out: [llength $reset_stages]."
