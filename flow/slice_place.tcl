# =============================================================================
# slice_place.tcl  Datapath registers in bit-ordered slices
# =============================================================================

# One slice a line: a regular expression over instance names whose first
# group is the bit index, the start of bit 0 in microns, the direction in
# which the bits advance (east or north) and the step between bits. The
# filter, FFT and compressor slices are entered once their register names
# are fixed, and until then this hook places nothing.
set slices {}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]

foreach slice $slices {
  lassign $slice pattern start_x start_y direction step
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName] -> bit]} {
      lappend members [list $bit $inst]
    }
  }
  if {![llength $members]} {
    utl::error FLW 940 "Slice $pattern matches no instance."
  }

  # Bits on sites and rows, held in place while the rest is placed around them
  foreach member [lsort -integer -index 0 $members] {
    lassign $member bit inst
    set x [expr {$start_x + ($direction eq "east" ? $bit * $step : 0.0)}]
    set y [expr {$start_y + ($direction eq "north" ? $bit * $step : 0.0)}]
    set x [expr {[$core xMin] + int(round(($x * $dbu - [$core xMin]) / $site_width)) * $site_width}]
    set y [expr {[$core yMin] + int(round(($y * $dbu - [$core yMin]) / $row_height)) * $row_height}]
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} {
        $inst setOrient [$candidate getOrient]
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 941 "Slice $pattern: [llength $members] registers."
}
