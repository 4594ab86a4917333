# =============================================================================
# spare_cells.tcl  Spare clusters at their sites, tied and kept
# =============================================================================

# Sourced by slice_place.tcl after the slices and capture registers, whose
# sites are in occupied. The flow sources that file inside a procedure.
global block db dbu core_x0 core_y0 site_width row_height occupied spare_plan row_spans

source [file join [file dirname [info script]] buffer_tree.tcl]

set db [ord::get_db]
set cluster_width $::chn_spare::width

# -----------------------------------------------------------------------------
# Nets that the spare flip-flops join
# -----------------------------------------------------------------------------
# The clock ports' own nets, so that the flip-flops hang on the free-running
# trees, never on a clock gate or an SRAM group. The resets are the outputs
# of each domain's reset synchronizer that reach the most reset pins, which
# the reset tree later buffers.
proc chn_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "The port $name drives no net."
  }
  $bterm getNet
}

proc chn_reset_net {prefix} {
  global block
  set best "NULL"
  set best_count 0
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set count 0
      foreach end [chn_buffered_loads [$iterm getNet] cells] {
        lassign $end load parity
        if {$parity == 0 && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "RESET_B"} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [$iterm getNet]
        set best_count $count
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 962 "No output of $prefix drives a reset pin."
  }
  return $best
}

set clock_nets  [dict create flop [chn_port_net clk] cfg_flop [chn_port_net cfg_clk]]
set reset_nets  [dict create flop [chn_reset_net u_core_reset_sync] cfg_flop [chn_reset_net u_cfg_reset_sync]]
set scan_enable [chn_port_net scan_en]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# A cluster needs rows under its whole width in every one of its rows, and
# no slice or capture register there. Rows are cut around the macros and
# their halos, so a fitting site is never in a halo.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([$box yMin] / double($dbu) - $core_y0) / $row_height))}]
  dict lappend row_spans $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                       [$row getOrient]]
}

proc chn_row_orient {x row width} {
  global row_spans
  if {![dict exists $row_spans $row]} {
    return ""
  }
  foreach span [dict get $row_spans $row] {
    lassign $span x0 x1 orient
    if {$x >= $x0 - 1e-6 && $x + $width <= $x1 + 1e-6} {
      return $orient
    }
  }
  return ""
}

proc chn_cluster_fits {x row width rows} {
  for {set index 0} {$index < $rows} {incr index} {
    if {[chn_row_orient $x [expr {$row + $index}] $width] eq "" || ![chn_fits $x [expr {$row + $index}] $width]} {
      return 0
    }
  }
  return 1
}

# The nearest fitting site to the grid point, by distance, within max_shift
proc chn_cluster_site {name centre_x centre_y width height} {
  global core_x0 core_y0 site_width row_height
  set rows [expr {int(round($height / $row_height))}]
  set column0 [expr {int(round(($centre_x - $width / 2.0 - $core_x0) / $site_width))}]
  set row0    [expr {int(round(($centre_y - $height / 2.0 - $core_y0) / $row_height))}]
  set reach_columns [expr {int(floor($::chn_spare::max_shift / $site_width))}]
  set reach_rows    [expr {int(floor($::chn_spare::max_shift / $row_height))}]
  set candidates {}
  for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
    for {set dx -$reach_columns} {$dx <= $reach_columns} {incr dx} {
      set shift [expr {hypot($dx * $site_width, $dy * $row_height)}]
      if {$shift <= $::chn_spare::max_shift} {
        lappend candidates [list $shift $dx $dy]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate shift dx dy
    set x [expr {$core_x0 + ($column0 + $dx) * $site_width}]
    set row [expr {$row0 + $dy}]
    if {[chn_cluster_fits $x $row $width $rows]} {
      return [list $x $row $shift]
    }
  }
  utl::error FLW 963 [format "Spare cluster %s finds no free site within %.0f um of %.2f %.2f." \
                        $name $::chn_spare::max_shift $centre_x $centre_y]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/spare_sites.txt w]
puts $report [format "%-12s %-16s %10s %10s %10s %10s %8s %6s" cluster region grid_x grid_y x y shift cells]
set cell_count 0
set spare_area 0.0
foreach cluster $spare_plan {
  lassign $cluster name region grid_x grid_y register
  set rows $::chn_spare::rows
  if {$register} {
    set rows [concat [lrange $rows 0 1] $::chn_spare::register_rows [lrange $rows 2 end]]
  }
  set height [expr {[llength $rows] * $row_height}]
  lassign [chn_cluster_site $name $grid_x $grid_y $cluster_width $height] x row shift

  # Cells from the south row up, abutted from the west edge
  set counts {}
  set inputs {}
  set ties {}
  set kept {}
  set cells 0
  foreach cells_of_row $rows {
    set cell_x $x
    foreach entry $cells_of_row {
      lassign $entry kind cell
      set master [$db findMaster $cell]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      set width [expr {double([$master getWidth]) / $dbu}]
      $inst setOrient [chn_row_orient $cell_x $row $width]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
      $inst setPlacementStatus FIRM
      dict lappend occupied $row [list $cell_x [expr {$cell_x + $width}] [$inst getName]]
      set cell_x [expr {$cell_x + $width}]
      set spare_area [expr {$spare_area + $width * $row_height}]
      incr cells

      if {$kind eq "tie"} {
        lappend ties $inst
        lappend kept $inst
        continue
      }
      if {$kind in {flop cfg_flop}} {
        [$inst findITerm CLK] connect [dict get $clock_nets $kind]
        [$inst findITerm RESET_B] connect [dict get $reset_nets $kind]
        [$inst findITerm SCE] connect $scan_enable
        lappend inputs [$inst findITerm D]
        continue
      }
      lappend kept $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    incr row
  }

  # Inputs shared evenly among the tie cells
  set needed [expr {int(ceil([llength $inputs] / double($::chn_spare::tie_fanout)))}]
  if {$needed > [llength $ties]} {
    utl::error FLW 964 "Spare cluster $name has [llength $inputs] inputs for [llength $ties] tie cells."
  }
  set nets {}
  set tie_index 0
  foreach tie [lrange $ties 0 [expr {$needed - 1}]] {
    set net [odb::dbNet_create $block ${name}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    lappend nets $net
    incr tie_index
  }
  set pin 0
  foreach iterm $inputs {
    $iterm connect [lindex $nets [expr {$pin % $needed}]]
    incr pin
  }
  foreach tie [lrange $ties $needed end] {
    utl::error FLW 965 "Spare cluster $name has an unused tie cell [$tie getName]."
  }

  # Repair and sizing leave the gates, diodes, ties and tie nets alone. The
  # flip-flops stay free for the tree builder and the scan stitch.
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }

  puts $report [format "%-12s %-16s %10.3f %10.3f %10.3f %10.3f %8.2f %6d" $name $region $grid_x $grid_y \
                  $x [expr {$core_y0 + $row * $row_height - $height}] $shift $cells]
  incr cell_count $cells
}
close $report
utl::info FLW 966 [format "Placed %d spare clusters of %d cells and %.0f um2." \
                     [llength $spare_plan] $cell_count $spare_area]
