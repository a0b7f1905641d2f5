yosys -import

proc count {args} {
  scan [tee -q -s result.string select -count {*}$args] %d number
  return $number
}

set root [file dirname [file dirname [file normalize [info script]]]]
set out [expr {[info exists ::env(SIZE_OUT)] ? $::env(SIZE_OUT) : "$root/build/size"}]
file mkdir $out

# libraries
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {256x64 256x32 256x16} {
  lappend libs $sram_lib_dir/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach cell {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs

# sources, in the order design.json lists them
set handle [open $root/design.json]
set design [read $handle]
close $handle
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
set sources [lmap name [regexp -all -inline {[^\s",]+} $file_list] {file join $root $name}]

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top sagebrush_red]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$sources $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_clkgate.v
setattr -unset init
hierarchy -check -top sagebrush_red
opt_clean -purge

# The steps of flow/synth.tcl, with every unit kept. The adders and synchronizers go into the units that use them
# before mapping, as the flow's kept modules take theirs, because the lanes' one-cycle loop runs through the adders.
setattr -mod -set keep_hierarchy 1 *
if {![info exists ::env(SIZE_KEEP_ALL)] || !$::env(SIZE_KEEP_ALL)} {
  setattr -mod -unset keep_hierarchy red_prefix_adder* red_sync* red_reset_sync*
}
yosys proc
yosys flatten
setattr -set keep 1 t:\$*dff*
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top sagebrush_red -run :fine {*}$adders
setattr -set keep 1 a:fsm_encoding=none %ci1 t:\$*dff* %i
synth -top sagebrush_red -run fine: {*}$adders
chformal -remove
delete t:\$print
renames -wire
opt -purge

# The file's read multiplexers become a module of their own, so that they are mapped and counted apart from the
# storage. No flop of the file takes its input from a read port, so the read logic is the cone behind read_data less
# the flops and their own input cones.
set split_file [expr {![info exists ::env(SIZE_SPLIT_FILE)] || $::env(SIZE_SPLIT_FILE)}]
if {$split_file} {
  set file_module [string trim [tee -q -s result.string select -list-mod red_residual_file*]]
  select -set read_logic $file_module/w:read_data %ci* $file_module/t:\$_DFF* %ci* %d
  select -assert-any @read_logic t:* %i
  submod -name red_residual_file_read @read_logic
  select -clear
}

# clock gates
if {![info exists ::env(SIZE_CLOCK_GATES)] || $::env(SIZE_CLOCK_GATES)} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
}

# cells
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $out/abc.constr -D 7518
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# reports
tee -q -o $out/stat_modules.txt stat {*}$lib_args

# With every module kept, the adders and synchronizers are folded in after mapping, which changes no count.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy red_prefix_adder* red_sync* red_reset_sync*
yosys flatten
tee -q -o $out/stat_units.txt stat {*}$lib_args
write_verilog -noattr -nohex -nodec $out/sagebrush_red_hier.v

# unit table
proc unit_table {path} {
  set units {
    {file storage} {red_residual_file$*}
    {file read multiplexers} {red_residual_file_read}
    {recorrelation lanes} {red_recorr_lane*}
    {replica lanes} {red_replica_lane*}
    {polarity window} {red_polarity_window*}
    {sequencer} {red_sequencer*}
    {energy unit} {red_energy*}
    {sample FIFO} {red_sample_fifo*}
    {sample store} {red_sample_store*}
    {tap port} {red_tap_port*}
    {STS port} {red_sts_port*}
    {result port} {red_result_port*}
    {SRAM wrappers} {red_sram_*}
    {clock gate wrappers} {red_clock_gate*}
    {top level} {sagebrush_red}
    {total} {*}
  }
  if {!$::split_file} {
    dict unset units {file read multiplexers}
  }
  set types [lsort [tee -q -s result.string select -list-mod =A:liberty_cell]]
  set table [open $path w]
  set columns {unit cells logic flops gates buffers ties area flop_area}
  puts $table [format "%-24s %7s %7s %6s %6s %7s %5s %10s %10s" {*}$columns]
  foreach {label pattern} $units {
    select -assert-any $pattern
    set row [dict create cells 0 logic 0 flops 0 gates 0 buffers 0 ties 0 area 0.0 flop_area 0.0]
    foreach type $types {
      if {[string match RM_* $type]} {
        continue
      }
      set number [count $pattern/t:$type]
      if {$number == 0} {
        continue
      }
      set area [expr {$number * [rtlil::get_attr -mod -string $type area]}]
      switch -glob $type {
        sg13g2_*df* {set class flops}
        sg13g2_*lgcp* {set class gates}
        sg13g2_buf_* {set class buffers}
        sg13g2_tie* {set class ties}
        default {set class logic}
      }
      dict incr row cells $number
      dict incr row $class $number
      dict set row area [expr {[dict get $row area] + $area}]
      if {$class eq "flops"} {
        dict set row flop_area [expr {[dict get $row flop_area] + $area}]
      }
    }
    puts $table [format "%-24s %7d %7d %6d %6d %7d %5d %10.1f %10.1f" $label {*}[dict values $row]]
  }
  close $table
}

unit_table $out/units.txt

# The floorplan stage removes every cell that drives nothing, whatever synthesis kept.
setattr -unset keep
opt_clean
unit_table $out/units_live.txt
