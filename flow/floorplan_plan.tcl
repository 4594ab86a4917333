# =============================================================================
# floorplan_plan.tcl  Macro rows, halos and channels of the floorplan
# =============================================================================

# The channel is two halos wide, so that the halos on either side meet and
# leave no row in it. The core margins are 20 sites and 3 rows, which keeps
# the core origin on the routing tracks.
namespace eval ::chn_floorplan {
  variable halo          40.0
  variable channel       80.0
  variable utilization   0.63
  variable aspect        3.0
  variable se_free_edge  300.0
  variable margin_x      9.60
  variable margin_y      11.34

  # Rows from the west core edge. The replica store is followed by the
  # channel that brings clk and rst_n in from the south edge.
  variable north_row {echo0 echo1 echo2 echo3 fifo}
  variable south_row {echo4 echo5 replica echo6 echo7}
}

# -----------------------------------------------------------------------------
# Macros by role
# -----------------------------------------------------------------------------
# Echo buffer K is the two-port under gen_buffer[K], the output FIFO the
# two-port under u_fifo, and the replica store the single-port under u_store.
proc ::chn_floorplan::find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set cell [$master getName]
    if {[string match RM_IHPSG13_2P_* $cell] && [regexp {gen_buffer\\?\[(\d+)\\?\]} $name -> index]} {
      set role echo$index
    } elseif {[string match RM_IHPSG13_2P_* $cell] && [string match *u_fifo* $name]} {
      set role fifo
    } elseif {[string match RM_IHPSG13_1P_* $cell] && [string match *u_store* $name]} {
      set role replica
    } else {
      utl::error FLW 901 "Macro $name ($cell) has no place in the floorplan."
    }
    if {[dict exists $found $role]} {
      utl::error FLW 902 "Two macros claim the role $role: [[dict get $found $role] getName] and $name."
    }
    dict set found $role $inst
  }
  variable north_row
  variable south_row
  foreach role [concat $north_row $south_row] {
    if {![dict exists $found $role]} {
      utl::error FLW 903 "No macro found for the role $role."
    }
  }
  return $found
}

# Width and height of a macro in microns
proc ::chn_floorplan::size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Macro sites
# -----------------------------------------------------------------------------
# Lower-left corner and orientation of each macro for a core box in
# microns. The north row is flush with the north core edge with its pins
# facing south, and the south row flush with the south edge with its pins
# facing north (mirrored about the x axis).
proc ::chn_floorplan::sites {macros core} {
  variable halo
  variable channel
  variable north_row
  variable south_row
  lassign $core core_x0 core_y0 core_x1 core_y1
  set sites {}

  set x [expr {$core_x0 + $halo}]
  foreach role $north_row {
    lassign [size [dict get $macros $role]] width height
    dict set sites $role [list $x [expr {$core_y1 - $height}] R0 $width $height]
    set x [expr {$x + $width + $halo}]
  }

  set x [expr {$core_x0 + $halo}]
  foreach role $south_row {
    lassign [size [dict get $macros $role]] width height
    dict set sites $role [list $x $core_y0 MX $width $height]
    set gap [expr {$role eq "replica" ? $channel : $halo}]
    set x [expr {$x + $width + $gap}]
  }
  return $sites
}

# West and east ends of each row, with halos, relative to the west core edge
proc ::chn_floorplan::row_ends {sites} {
  variable halo
  variable north_row
  variable south_row
  set ends {}
  foreach row {north south} roles [list $north_row $south_row] {
    set east 0.0
    foreach role $roles {
      lassign [dict get $sites $role] x y orient width height
      set east [expr {max($east, $x + $width + $halo)}]
    }
    dict set ends $row $east
  }
  return $ends
}

# Area of the union of the macros and their halos inside the core box
proc ::chn_floorplan::blocked_area {sites core} {
  variable halo
  lassign $core core_x0 core_y0 core_x1 core_y1
  set boxes {}
  dict for {role site} $sites {
    lassign $site x y orient width height
    lappend boxes [list \
      [expr {max($core_x0, $x - $halo)}] [expr {max($core_y0, $y - $halo)}] \
      [expr {min($core_x1, $x + $width + $halo)}] [expr {min($core_y1, $y + $height + $halo)}]]
  }

  # Union by cutting the plane at every box edge
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Core box of the block in microns
proc ::chn_floorplan::core_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
       [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]
}
