# =============================================================================
# tapcell.tcl  Rows cut under the macros and their halos
# =============================================================================

# The kit needs no tap cells. Rows are removed under each macro and within
# its halo, which keeps standard cells out of the halos.
source [file join [file dirname [info script]] floorplan_plan.tcl]
cut_rows -halo_width_x $::chn_floorplan::halo -halo_width_y $::chn_floorplan::halo
