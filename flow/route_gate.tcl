# =============================================================================
# route_gate.tcl  Detailed routing only on a routable, nearly met design
# =============================================================================

# Detailed routing is most of the run. It starts only when global routing
# left no overflow and setup on the global routes is within
# DETAIL_ROUTE_MIN_SLACK of being met. Otherwise the worst paths are written
# out and the flow stops here, because the cause lies in an earlier stage.
set report_file $::env(REPORTS_DIR)/5_route_gate.rpt
set min_slack   $::env(DETAIL_ROUTE_MIN_SLACK)

# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] route_overflow.tcl]
set congestion $::env(REPORTS_DIR)/5_route_gate_congestion.rpt
set overflow [chn_route_overflow $congestion]

# -----------------------------------------------------------------------------
# Timing on the global routes
# -----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold  [worst_slack -min]

set channel [open $report_file w]
puts $channel [format "setup_wns_ns   %.3f" $setup]
puts $channel [format "setup_tns_ns   %.3f" [total_negative_slack -max]]
puts $channel [format "hold_wns_ns    %.3f" $hold]
puts $channel [format "hold_tns_ns    %.3f" [total_negative_slack -min]]
puts $channel [format "min_slack_ns   %.3f" $min_slack]
puts $channel "overflow       [expr {$overflow ? [file tail $congestion] : "none"}]"
close $channel

if {$overflow || $setup < $min_slack} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report_file
  utl::error FLW 970 [format "Detailed routing not started: setup %.3f ns against %.3f ns, overflow %s.\
    The worst paths are in %s." $setup $min_slack [expr {$overflow ? "in $congestion" : "none"}] $report_file]
}
utl::info FLW 971 [format "Global routes: setup %.3f ns, hold %.3f ns, no overflow; detailed routing starts." \
  $setup $hold]
