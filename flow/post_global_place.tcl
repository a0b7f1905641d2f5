source [file join [file dirname [info script]] release_region.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]
source [file join [file dirname [info script]] spare_gates.tcl]
