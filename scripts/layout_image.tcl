# usage: openroad -no_init -exit scripts/layout_image.tcl  (with LAYOUT_ODB, LAYOUT_PNG and LAYOUT_VIEW set)
# LAYOUT_VIEW is "placement" (cells and macros), "units" (the file and the lanes highlighted), "eco" (release
# 2.1's new cells in the energy unit, zoomed) or "routing" (every layer)

read_db $::env(LAYOUT_ODB)

set view_script [file join [file dirname [info script]] layout_view.tcl]
gui::show "source $view_script" false
