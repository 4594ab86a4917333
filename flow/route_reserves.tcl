# =============================================================================
# route_reserves.tcl  Global route of the built tree at other reserves
# =============================================================================

# A measurement, not a flow step: the global router runs once on the
# database after the tree with the Metal2 and Metal3 reserves given in
# RESERVES_METAL2 and RESERVES_METAL3, and lets congestion stand, so that
# its final congestion table in the log shows where the design overflows.
# Metal4 and Metal5 keep the flow's reserves.

read_db $::env(RESERVES_DB)
source [file join [file dirname [info script]] fastroute.tcl]
set_global_routing_layer_adjustment Metal2 $::env(RESERVES_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(RESERVES_METAL3)
set_thread_count $::env(RESERVES_THREADS)
global_route -allow_congestion -verbose -congestion_report_file $::env(RESERVES_REPORT)
