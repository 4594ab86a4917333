# =============================================================================
# global_route_finish.tcl  Further passes where incremental routes overflow
# =============================================================================

# The incremental passes after repair reroute only the nets that changed,
# and around the new buffers they can leave a track of overflow that the
# first full route had cleared. Each further pass reroutes the nets around
# what is left. A full route from scratch was tried in its place and left
# more overflow as often as less.
source [file join [file dirname [info script]] route_overflow.tcl]

set congestion $::env(REPORTS_DIR)/congestion_finish.rpt
set pass 0
while {[chn_route_overflow $congestion] && $pass < 5} {
  incr pass
}
utl::info FLW 972 "Global routes after $pass further incremental passes."
estimate_parasitics -global_routing
