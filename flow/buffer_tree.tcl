# =============================================================================
# buffer_tree.tcl  Balanced buffer trees of high-fanout nets by location
# =============================================================================

proc chn_center {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Items {name x y} in columns of the given width, up the first column and
# down the next, so that neighbours in the list are neighbours on the die.
proc chn_serpentine {items width} {
  set x0 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set columns {}
  foreach item $items {
    dict lappend columns [expr {int(([lindex $item 1] - $x0) / $width)}] $item
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# -----------------------------------------------------------------------------
# Buffers already on the net
# -----------------------------------------------------------------------------
# Synthesis and the early repairs buffer large nets without knowing where
# the loads are. chn_buffered_loads lists the loads behind them with the
# parity of the inverters on the way. chn_unbuffer takes the buffers and
# inverters out, the last level first, and puts every load back onto the
# net. Loads that were reached through an odd number of inverters move
# behind one new inverter instead, whose output net is returned ("NULL"
# when there are none). The count of cells removed is left in the
# caller's variable named by count_name.
proc chn_buffered_loads {net cells_name} {
  upvar $cells_name cells
  set cells {}
  set ends {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets current parity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
        lappend cells $inst
        lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] \
                     [expr {$kind eq "buf" ? $parity : 1 - $parity}]
      } else {
        lappend ends [list $iterm $parity]
      }
    }
  }
  return $ends
}

proc chn_unbuffer {net prefix count_name} {
  upvar $count_name count
  set block [ord::get_db_block]
  set ends [chn_buffered_loads $net removed]

  foreach end $ends {
    [lindex $end 0] disconnect
  }
  foreach inst [lreverse $removed] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  set count [llength $removed]

  set inverted "NULL"
  foreach end $ends {
    lassign $end iterm parity
    if {!$parity} {
      $iterm connect $net
      continue
    }
    if {$inverted eq "NULL"} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "${prefix}_inverter"]
      set inverted [odb::dbNet_create $block "${prefix}_inverted"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          $inverter setLocation {*}[[$driver getInst] getLocation]
          $inverter setPlacementStatus PLACED
        }
      }
    }
    $iterm connect $inverted
  }
  return $inverted
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Each level gathers up to fanout neighbouring loads behind one buffer at
# their centre, until the driver is left with fanout loads or fewer, so every
# load sits the same number of levels down. The column width is the side of
# a square that holds one group at the loads' mean density, which keeps the
# groups about square at every level. cells names the buffer of each level,
# and its last entry serves the levels above. Returns the top buffers.
proc chn_buffer_tree {net prefix fanout cells} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[chn_center [$iterm getInst] $dbu]]
    }
  }

  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set cell   [lindex $cells [expr {min($level, [llength $cells]) - 1}]]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 950 "Buffer cell $cell is not in the libraries."
    }

    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set span_y [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set width  [expr {sqrt($fanout * $span_x * $span_y / [llength $loads])}]
    set ordered [chn_serpentine $loads $width]

    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group  [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set index  [llength $next]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "${prefix}_${level}_$index"]
      [$buffer findITerm X] connect $output
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
      }
      set buffer_x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
      set buffer_y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    utl::info FLW 951 [format "%s tree level %d: %d buffers of %s, groups about %.0f um across." \
      $prefix $level [llength $next] $cell $width]
    set loads $next
  }
  global_connect
  lmap load $loads {[lindex $load 0] getInst}
}
