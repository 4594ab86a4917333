# =============================================================================
# macro_place.tcl  SRAM rows along the north and south core edges
# =============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set macros [::chn_floorplan::find_macros]
set core   [::chn_floorplan::core_box]
set sites  [::chn_floorplan::sites $macros $core]

# -----------------------------------------------------------------------------
# Place and fix
# -----------------------------------------------------------------------------
puts [format "%-8s %-45s %10s %10s %s" role instance x y orient]
dict for {role site} $sites {
  lassign $site x y orient
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-8s %-45s %10.2f %10.2f %s" $role [$inst getName] $x $y $orient]
}

# -----------------------------------------------------------------------------
# Free edge at the south-east corner
# -----------------------------------------------------------------------------
set ends [::chn_floorplan::row_ends $sites]
set free_edge [expr {[lindex $core 2] - [dict get $ends south]}]
if {$free_edge < $::chn_floorplan::se_free_edge} {
  utl::error FLW 905 [format "The south-east corner keeps %.1f um of free edge, under %.1f um." \
    $free_edge $::chn_floorplan::se_free_edge]
}
utl::info FLW 906 [format "South-east corner keeps %.1f um of free south edge." $free_edge]
