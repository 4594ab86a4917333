# =============================================================================
# pins.tcl  Port regions and the pin places of release 1.0
# =============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set macros [::chn_floorplan::find_macros]
set core   [::chn_floorplan::core_box]
lassign $core core_x0 core_y0 core_x1 core_y1
set halo $::chn_floorplan::halo

# -----------------------------------------------------------------------------
# Edges of the macro rows, with halos
# -----------------------------------------------------------------------------
proc chn_box {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set band_bottom $core_y0
foreach role $::chn_floorplan::south_row {
  set band_bottom [expr {max($band_bottom, [lindex [chn_box [dict get $macros $role]] 3] + $halo)}]
}
set band_top $core_y1
foreach role $::chn_floorplan::north_row {
  set band_top [expr {min($band_top, [lindex [chn_box [dict get $macros $role]] 1] - $halo)}]
}
set channel_west [lindex [chn_box [dict get $macros replica]] 2]
set channel_east [lindex [chn_box [dict get $macros echo6]] 0]
set corner_west  [expr {[lindex [chn_box [dict get $macros echo7]] 2] + $halo}]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Formatter on the west edge between the rows, downlink on the east edge
# between the rows, register and test ports in the south-east corner, and
# clk and rst_n in the channel between the replica store and echo buffer 6.
set formatter [get_ports {adc_valid adc_sol adc_i* adc_q*}]
set downlink  [get_ports {dl_valid dl_ready dl_data*}]
set corner    [get_ports {cfg_* test_mode scan_en scan_in* scan_out*}]
set centre    [get_ports {clk rst_n}]

set_io_pin_constraint -pin_names $formatter -region [format "left:%.2f-%.2f" $band_bottom $band_top]
set_io_pin_constraint -pin_names $downlink  -region [format "right:%.2f-%.2f" $band_bottom $band_top]
set_io_pin_constraint -pin_names $corner    -region [format "bottom:%.2f-%.2f" $corner_west $core_x1]
set_io_pin_constraint -pin_names $centre    -region [format "bottom:%.2f-%.2f" \
  [expr {$channel_west + $halo / 2}] [expr {$channel_east - $halo / 2}]]

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set all_named [concat $formatter $downlink $corner $centre]
if {[llength $all_named] != $signal_ports} {
  utl::error FLW 930 "$signal_ports signal ports, of which [llength $all_named] have a region."
}

# -----------------------------------------------------------------------------
# Places of release 1.0
# -----------------------------------------------------------------------------
# Later releases drop into release 1.0's slot of the chip, so every signal
# pin is fixed at its release 1.0 place, which must lie in its region above.
# The pin placer then has nothing left to place.
set places_file [file join [file dirname [info script]] pin_places.txt]
set places [open $places_file]
set placed {}
while {[gets $places line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name direction layer x0 y0 x1 y1
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
    utl::error FLW 931 "$places_file names $name as an $direction port, which the design does not have."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}
close $places

if {[llength [lsort -unique $placed]] != $signal_ports} {
  utl::error FLW 932 "$places_file places [llength [lsort -unique $placed]] of the $signal_ports signal ports."
}
