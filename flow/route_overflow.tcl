# =============================================================================
# route_overflow.tcl  Overflow of the global routes as they stand
# =============================================================================

# An incremental pass with nothing changed measures the routes, and the
# global router writes the report only where they overflow. Its markers of
# earlier passes stay in the database and would be written again, so they
# go first. Returns 1 when the routes overflow.
proc chn_route_overflow {report} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete -force $report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  expr {[file exists $report] && [file size $report] > 0}
}
