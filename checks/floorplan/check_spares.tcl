# =============================================================================
# check_spares.tcl  Spare cluster items on a placed or routed layout
# =============================================================================

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] spare_items.tcl]

puts [format "%d of the items failed." $failures]
exit [expr {$failures ? 1 : 0}]
