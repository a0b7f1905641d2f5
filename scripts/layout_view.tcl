gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$::env(LAYOUT_VIEW) eq "placement"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
} else {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

save_image -resolution 2 $::env(LAYOUT_PNG)
exit
