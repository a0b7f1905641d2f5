source [file join [file dirname [info script]] release_region.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]
