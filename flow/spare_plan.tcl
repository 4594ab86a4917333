# =============================================================================
# spare_plan.tcl  Spare cluster regions, grid and cluster contents
# =============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

# A cluster is a block of abutted cells, one row of cells above the other,
# no wider than a scan flip-flop, so that it fits the column slot that the
# slice placement leaves for it. Register-file clusters carry two more
# flip-flops, on cfg_clk. Every input is tied low through the cluster's own
# tie cells, and no tie cell drives more than tie_fanout pins.
namespace eval ::chn_spare {
  variable pitch       200.0
  variable slot_width  19.2
  variable max_shift   20.0
  variable tie_fanout  8
  variable tie_cell    sg13g2_tielo
  variable flop_cell   sg13g2_sdfrbpq_1

  # Rows of a cluster from south to north, each a list of {kind cell}
  variable rows {
    {{flop sg13g2_sdfrbpq_1}}
    {{flop sg13g2_sdfrbpq_1}}
    {{buf8 sg13g2_buf_8} {delay sg13g2_dlygate4sd3_1} {delay sg13g2_dlygate4sd3_1}
     {inv sg13g2_inv_1} {diode sg13g2_antennanp}}
    {{mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1} {a22oi sg13g2_a22oi_1} {a21oi sg13g2_a21oi_1}
     {o21ai sg13g2_o21ai_1} {inv sg13g2_inv_1}}
    {{nand2 sg13g2_nand2_1} {nand2 sg13g2_nand2_1} {nor2 sg13g2_nor2_1} {nor2 sg13g2_nor2_1}
     {buf2 sg13g2_buf_2} {diode sg13g2_antennanp} {tie sg13g2_tielo} {tie sg13g2_tielo}
     {tie sg13g2_tielo}}
    {{tie sg13g2_tielo} {tie sg13g2_tielo}}
  }
  variable register_rows {
    {{cfg_flop sg13g2_sdfrbpq_1}}
    {{cfg_flop sg13g2_sdfrbpq_1}}
  }

  # Cluster widths and heights in microns, set by measure
  variable width  0.0
  variable height 0.0
  variable register_height 0.0
}

# -----------------------------------------------------------------------------
# Cluster size
# -----------------------------------------------------------------------------
proc ::chn_spare::measure {} {
  variable rows
  variable register_rows
  variable width
  variable height
  variable register_height
  set db  [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width 0.0
  set row_height 0.0
  foreach row [concat $rows $register_rows] {
    set row_width 0.0
    foreach cell $row {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        utl::error FLW 960 "The spare cell [lindex $cell 1] is not in the library."
      }
      set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
      set row_height [expr {double([$master getHeight]) / $dbu}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set height [expr {[llength $rows] * $row_height}]
  set register_height [expr {([llength $rows] + [llength $register_rows]) * $row_height}]
}

# -----------------------------------------------------------------------------
# Standard-cell regions
# -----------------------------------------------------------------------------
# The middle band between the macro rows, the strip at the east end of the
# shorter macro row on each side, and the pocket above or below a macro that
# is shorter than its row. Each region is {name x0 y0 x1 y1} in microns.
proc ::chn_spare::macro_box {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc ::chn_spare::regions {} {
  set macros [::chn_floorplan::find_macros]
  set halo $::chn_floorplan::halo
  lassign [::chn_floorplan::core_box] core_x0 core_y0 core_x1 core_y1

  set band_bottom $core_y0
  set south_east  $core_x0
  foreach role $::chn_floorplan::south_row {
    lassign [macro_box [dict get $macros $role]] x0 y0 x1 y1
    set band_bottom [expr {max($band_bottom, $y1 + $halo)}]
    set south_east  [expr {max($south_east, $x1 + $halo)}]
  }
  set band_top   $core_y1
  set north_east $core_x0
  foreach role $::chn_floorplan::north_row {
    lassign [macro_box [dict get $macros $role]] x0 y0 x1 y1
    set band_top   [expr {min($band_top, $y0 - $halo)}]
    set north_east [expr {max($north_east, $x1 + $halo)}]
  }

  set regions [list [list band $core_x0 $band_bottom $core_x1 $band_top]]
  if {$south_east < $core_x1} {
    lappend regions [list south_east $south_east $core_y0 $core_x1 $band_bottom]
  }
  if {$north_east < $core_x1} {
    lappend regions [list north_east $north_east $band_top $core_x1 $core_y1]
  }

  # Pockets beside a shorter macro, between the halos of its neighbours
  foreach row {south north} roles [list $::chn_floorplan::south_row $::chn_floorplan::north_row] {
    for {set index 0} {$index < [llength $roles]} {incr index} {
      set role [lindex $roles $index]
      lassign [macro_box [dict get $macros $role]] x0 y0 x1 y1
      if {$row eq "south" && $y1 + $halo >= $band_bottom} continue
      if {$row eq "north" && $y0 - $halo <= $band_top} continue
      set west [expr {$index > 0 ? [lindex [macro_box [dict get $macros [lindex $roles $index-1]]] 2] + $halo
                                  : $core_x0}]
      set east [expr {$index < [llength $roles] - 1
                      ? [lindex [macro_box [dict get $macros [lindex $roles $index+1]]] 0] - $halo : $core_x1}]
      if {$row eq "south"} {
        lappend regions [list pocket_$role $west [expr {$y1 + $halo}] $east $band_bottom]
      } else {
        lappend regions [list pocket_$role $west $band_top $east [expr {$y0 - $halo}]]
      }
    }
  }
  return $regions
}

# -----------------------------------------------------------------------------
# Cluster grid
# -----------------------------------------------------------------------------
# Each region gets a grid of at most pitch in x and y, centred in the part
# of the region that the band's clusters leave out of reach, so that every
# point of it lies within half a pitch of a cluster centre along each axis.
# The south-east corner holds the register file and the register port, so
# its clusters are register-file clusters. Each cluster is
# {name region centre_x centre_y register}.
proc ::chn_spare::grid_axis {low high} {
  variable pitch
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 1e-9)))}]
  set step [expr {($high - $low) / $count}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$low + ($index + 0.5) * $step}]
  }
  return $centres
}

proc ::chn_spare::plan {} {
  variable pitch
  set reach [expr {$pitch / 2.0}]
  set clusters {}
  set regions [regions]

  lassign [lindex $regions 0] name band_x0 band_y0 band_x1 band_y1
  set band_ys [grid_axis $band_y0 $band_y1]
  set band_low  [expr {[lindex $band_ys 0] - $reach}]
  set band_high [expr {[lindex $band_ys end] + $reach}]

  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$name ne "band"} {
      # The band's outer rows already reach into the regions beside it
      if {$y1 <= $band_y0 + 1e-6} {
        set y1 [expr {min($y1, $band_low)}]
      } elseif {$y0 >= $band_y1 - 1e-6} {
        set y0 [expr {max($y0, $band_high)}]
      }
      if {$y1 <= $y0} continue
    }
    foreach y [grid_axis $y0 $y1] {
      foreach x [grid_axis $x0 $x1] {
        lappend clusters [list [format spare_c%02d [llength $clusters]] $name $x $y \
                               [expr {$name eq "south_east"}]]
      }
    }
  }
  return $clusters
}
