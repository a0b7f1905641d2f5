# usage: JOIN_IN=6_final.odb JOIN_OUT=... JOIN_DEF=... openroad -exit -no_init flow/join_supplies.tcl
# Joins the supply pins of dont_touch cells on a finished database. The cells already sit on the rows' Metal1 rails,
# so the layout and its GDS are unchanged.
foreach name {JOIN_IN JOIN_OUT JOIN_DEF} {
  if {![info exists ::env($name)]} {
    puts "join_supplies: set $name"
    exit 2
  }
}
read_db $::env(JOIN_IN)
source [file join [file dirname [info script]] connect_held.tcl]
write_db $::env(JOIN_OUT)
write_def $::env(JOIN_DEF)
