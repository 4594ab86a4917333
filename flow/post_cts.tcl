# =============================================================================
# post_cts.tcl  SRAM groups, tree balance, constraints, then repair
# =============================================================================

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now and timing is repaired against them.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints chn_flow.sdc]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
