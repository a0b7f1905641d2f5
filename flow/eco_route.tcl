# ECO_DIR=<folder with scratch.def> openroad -exit -no_init -threads 8 flow/eco_route.tcl
# Routes the changed nets in a scratch session read from the DEF in which every other net is special wiring. The
# router keeps special wiring as it is, while on the routed database it also moved neighbours and clock trunks, which
# FIXED wires and dont_touch did not prevent. Writes routed.def for the splice into the patched database.
foreach name {ECO_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_route: set $name"
    exit 2
  }
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/scratch.def

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ECO_DIR)/changed.guide

# no generated vias, so that every via of the changed nets exists in the patched database
# more access points than the default three, since held wiring blocks some of a pin's first choices
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 24 -disable_via_gen -min_access_points 8 \
  -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 964 "ECO route: $violations violations left, see $::env(ECO_DIR)/route_drc.rpt."
}
write_def $::env(ECO_DIR)/routed.def
