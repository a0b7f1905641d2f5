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
# Every scan flop and every clock gate that synthesis tied off takes scan_en.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_enable
    incr flops
    continue
  }
  set ties [lsearch -all -inline [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_tielo]
  if {[llength $ties]} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 900 "Scan flops: $flops, clock gates on scan_en: $gates, reset synchroniser stages left out: [llength $reset_stages]."
