# ECO_DIR=<folder with placed.odb> run in the flow's environment (make eco)
# Route guides for the changed nets from a global route of the whole patched block with the flow's layer settings,
# so that the guides see the other nets' demand. In the scratch session, where those nets are special wiring, the
# global router counted none of it (Metal2 at 0.12% of its capacity) and led the result nets through the file's
# crowded rows, where the detailed route ended with 98 shorts and spacing violations after eight iterations.
read_db $::env(ECO_DIR)/placed.odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(ECO_DIR)/congestion.rpt
write_guides $::env(ECO_DIR)/all.guide
