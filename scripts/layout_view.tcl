gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$::env(LAYOUT_VIEW) eq "units"} {
  # the file and the lanes that read it; the viewer has eight highlight colours, so lane 7 shares lane 0's, and the
  # two sit on opposite sides of the file
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name u_residual_file/* -highlight 0
  # lane names carry escaped brackets, g_recorr\[N\].u_lane
  foreach lane {0 1 2 3 4 5 6 7} {
    select -type Inst -name "g_recorr??${lane}??.u_lane*" -highlight [expr {$lane % 7 + 1}]
  }
} elseif {$::env(LAYOUT_VIEW) eq "boundary"} {
  # the stream and reset ports' pin buffers (flow/port_buffers.tcl) and the SRAM output buffers
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name pin_buffer_* -highlight 0
  select -type Inst -name *sram_output_* -highlight 2
} elseif {$::env(LAYOUT_VIEW) eq "eco"} {
  # release 2.1's new cells in the energy unit: the copy comparator, the load buffers, the flag's decode, the copies
  # and result bits 6 and 5
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name u_energy.u_copy_compare.* -highlight 0
  select -type Inst -name eco_load_buffer_* -highlight 1
  select -type Inst -name u_energy.flag_decode.* -highlight 2
  select -type Inst -name u_energy.flag_n* -highlight 3
  select -type Inst -name u_result_port.*_gate_* -highlight 4
  save_image -area {40 455 300 690} -resolution 0.25 $::env(LAYOUT_PNG)
  exit
} elseif {$::env(LAYOUT_VIEW) eq "placement"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
} else {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

save_image -resolution 2 $::env(LAYOUT_PNG)
exit
