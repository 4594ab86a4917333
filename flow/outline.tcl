# =============================================================================
# outline.tcl  Outline derivation from the netlist's cell area, as a report
# =============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# -----------------------------------------------------------------------------
# Cell area of the netlist as placed
# -----------------------------------------------------------------------------
# Every flip-flop is swapped for its scan twin right after the floorplan,
# so it counts at the twin's area. Sized on the plain flip-flops, the core
# came out 7% short, the placed cells filled 76% of it, and the global
# routes overflowed.
set db [ord::get_db]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL"
      && [$master findMTerm GCLK] eq "NULL"} {
    regsub {^sg13g2_} [$master getName] sg13g2_s twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
}

# -----------------------------------------------------------------------------
# Area taken by the macro rows
# -----------------------------------------------------------------------------
# The rows sit against the north and south core edges, so their halos are
# clipped there. The row sites are taken in a trial core that is wide and
# tall enough for both rows, and the blocked area does not depend on it.
set macros [::chn_floorplan::find_macros]
set trial_core {0.0 0.0 100000.0 100000.0}
set trial_sites [::chn_floorplan::sites $macros $trial_core]
set blocked [::chn_floorplan::blocked_area $trial_sites $trial_core]
set ends [::chn_floorplan::row_ends $trial_sites]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
set free_area [expr {$cell_area / $::chn_floorplan::utilization}]
set core_area [expr {$free_area + $blocked}]

# The core width is the largest of the 3:1 rectangle's, the north row's, and
# the south row's with the free edge that the register and test ports need.
set aspect_width [expr {sqrt($::chn_floorplan::aspect * $core_area)}]
set north_width  [dict get $ends north]
set south_width  [expr {[dict get $ends south] + $::chn_floorplan::se_free_edge}]
set core_width   [expr {max($aspect_width, $north_width, $south_width)}]
set core_width   [expr {ceil($core_width / $site_width) * $site_width}]
set core_height  [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set tallest 0.0
foreach row {north_row south_row} {
  set height 0.0
  foreach role [set ::chn_floorplan::$row] {
    set height [expr {max($height, [lindex [dict get $trial_sites $role] 4])}]
  }
  set tallest [expr {$tallest + $height + $::chn_floorplan::halo}]
}
if {$core_height <= $tallest} {
  utl::error FLW 904 [format "Core height %.2f um leaves no band between the macro rows (%.2f um)." \
    $core_height $tallest]
}

set core_x0 $::chn_floorplan::margin_x
set core_y0 $::chn_floorplan::margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $::chn_floorplan::margin_x}]
set die_y1  [expr {$core_y1 + $::chn_floorplan::margin_y}]

set derived_die  [format "0 0 %.2f %.2f" $die_x1 $die_y1]
set derived_core [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

# -----------------------------------------------------------------------------
# Fixed outline
# -----------------------------------------------------------------------------
# The flow settings fix the outline. It is only read here: the starting
# utilization is the cell area over the fixed core's free area.
foreach name {DIE_AREA CORE_AREA} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    utl::error FLW 905 "$name is not set to four numbers in the flow settings."
  }
}
lassign $::env(DIE_AREA)  fixed_die_x0 fixed_die_y0 fixed_die_x1 fixed_die_y1
lassign $::env(CORE_AREA) fixed_x0 fixed_y0 fixed_x1 fixed_y1
set fixed_core_area [expr {($fixed_x1 - $fixed_x0) * ($fixed_y1 - $fixed_y0)}]
set fixed_die_area  [expr {($fixed_die_x1 - $fixed_die_x0) * ($fixed_die_y1 - $fixed_die_y0)}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# The derived_ lines are what the netlist asks for today; the others are the
# fixed outline that the layout uses.
set final_area [expr {$core_width * $core_height}]
set lines [list \
  [format "cell_count            %d"      $cell_count] \
  [format "cell_area_um2         %.1f"    $cell_area] \
  [format "utilization_target    %.3f"    $::chn_floorplan::utilization] \
  [format "free_area_um2         %.1f"    $free_area] \
  [format "blocked_area_um2      %.1f"    $blocked] \
  [format "core_area_needed_um2  %.1f"    $core_area] \
  [format "aspect_width_um       %.2f"    $aspect_width] \
  [format "north_row_width_um    %.2f"    $north_width] \
  [format "south_row_width_um    %.2f"    $south_width] \
  [format "derived_core_width_um %.2f"    $core_width] \
  [format "derived_core_height_um %.2f"   $core_height] \
  [format "derived_core_area_um2 %.1f"    $final_area] \
  [format "derived_utilization   %.4f"    [expr {$cell_area / ($final_area - $blocked)}]] \
  [format "derived_die_area_um2  %.1f"    [expr {$die_x1 * $die_y1}]] \
  [format "derived_die_area      %s"      $derived_die] \
  [format "derived_core_area     %s"      $derived_core] \
  [format "core_area_um2         %.1f"    $fixed_core_area] \
  [format "utilization_start     %.4f"    [expr {$cell_area / ($fixed_core_area - $blocked)}]] \
  [format "die_area_um2          %.1f"    $fixed_die_area] \
  [format "die_area              %s"      $::env(DIE_AREA)] \
  [format "core_area             %s"      $::env(CORE_AREA)]]

puts "Outline derivation"
foreach line $lines {
  puts "  $line"
}
set report [open $::env(REPORTS_DIR)/2_1_outline.txt w]
puts $report [join $lines "\n"]
close $report

# -----------------------------------------------------------------------------
# Version tie cells
# -----------------------------------------------------------------------------
# The floorplan's tie repair gives every tied pin a tie cell of its own and
# removes the old ones, unused ones included. The register version's tie
# cells are kept as synthesis wrote them, so that a version change stays a
# Metal1 and via change.
set version_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_regs.u_version.* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr version_ties
}
if {$version_ties != 16} {
  utl::error FLW 907 "Found $version_ties version tie cells under u_regs.u_version, not 16."
}
