gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$::env(LAYOUT_VIEW) eq "units"} {
  # the file and the lanes that read it, each in a highlight colour of its own
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set group 0
  foreach pattern {u_residual_file/* g_recorr??0??.u_lane* g_recorr??1??.u_lane* g_recorr??2??.u_lane* g_recorr??3??.u_lane* g_recorr??4??.u_lane* g_recorr??5??.u_lane* g_recorr??6??.u_lane*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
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
