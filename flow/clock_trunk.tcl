# =============================================================================
# clock_trunk.tcl  Clock trunk along the strip, taps and gate roots
# =============================================================================

# The flow sources this file inside a procedure, so the state that the
# procedures below share is global.
global block db dbu trunk_cell

set trunk_cell   sg13g2_buf_16
set trunk_levels 3
set gate_level   2

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc chn_trunk_buffer {name x y input} {
  global block db dbu trunk_cell
  set master [$db findMaster $trunk_cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

proc chn_middle {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# -----------------------------------------------------------------------------
# Core clock and its sinks
# -----------------------------------------------------------------------------
# The core clock is the one whose port drives the most pins. Before the tree
# its port net reaches every register, SRAM clock pin and clock gate.
set port_net ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$port_net eq "" || [llength [$net getITerms]] > [llength [$port_net getITerms]]} {
      set port_net $net
    }
  }
}
set sinks [$port_net getITerms]

set gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk runs west and east along the middle of the core and halves the
# strip at each level, so every tap sees the same wire and buffers. An entry
# buffer beside the port carries the clock to the root in the middle.
set core  [$block getCoreArea]
set west  [expr {[$core xMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

foreach iterm $sinks {
  $iterm disconnect
}
set entry [chn_trunk_buffer clock_trunk_entry $port_x [expr {$south + 5.0}] $port_net]
set spans [list [list $entry $west $east]]
for {set level 0} {$level <= $trunk_levels} {incr level} {
  set outputs {}
  set halves {}
  set index 0
  foreach span $spans {
    lassign $span input from to
    set center [expr {($from + $to) / 2.0}]
    set name [expr {$level == 0 ? "clock_trunk_root" : "clock_trunk_${level}_$index"}]
    set output [chn_trunk_buffer $name $center $middle_y $input]
    lappend outputs [list $output $from $to]
    lappend halves [list $output $from $center] [list $output $center $to]
    incr index
  }
  dict set levels $level $outputs
  set spans $halves
}
set taps [dict get $levels $trunk_levels]

# -----------------------------------------------------------------------------
# Clock gates at the roots of their groups
# -----------------------------------------------------------------------------
# Each gate of a unit is placed at the centre of its registers and hangs on
# the nearest trunk net one level above the taps, because the gate and its
# subtree take about one level more than a tap's own subtree. A gate of a
# register bank, with no more registers than one level of leaves takes,
# stays a sink of its column's tap, so that the dozens of bank gates do not
# crowd the trunk beyond the fanout limit. A gate behind another gate stays
# where it is, and every gated net gets its own subtree.
set bank_registers [expr {$::env(CTS_CLUSTER_SIZE) * $::env(CTS_CLUSTER_SIZE)}]
set tree_nets {}
set rooted {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lappend tree_nets [$gated getName]
  if {[lsearch -exact $sinks [$gate findITerm CLK]] < 0} continue
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $bank_registers} continue
  lappend rooted $gate

  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [chn_middle [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED

  set best ""
  foreach item [dict get $levels $gate_level] {
    lassign $item net from to
    set distance [expr {abs(($from + $to) / 2.0 - $x)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  [$gate findITerm CLK] connect $best
  utl::info FLW 990 [format "%s: %d registers, placed at (%.0f, %.0f) on %s." \
    [$gate getName] [llength $loads] $x $y [$best getName]]
}

# -----------------------------------------------------------------------------
# Sinks onto the taps of their columns
# -----------------------------------------------------------------------------
foreach iterm $sinks {
  if {[lsearch -exact $rooted [$iterm getInst]] >= 0} continue
  lassign [chn_middle [$iterm getInst]] x y
  foreach item $taps {
    lassign $item net from to
    if {$x < $to || $item eq [lindex $taps end]} {
      $iterm connect $net
      break
    }
  }
}
foreach item $taps {
  set net [lindex $item 0]
  lappend tree_nets [$net getName]
  utl::info FLW 991 [format "%s: %d sinks from %.0f to %.0f um." \
    [$net getName] [llength [$net getITerms]] [lindex $item 1] [lindex $item 2]]
}

# -----------------------------------------------------------------------------
# Tree builder below the taps
# -----------------------------------------------------------------------------
# The tree builder builds only on the nets that it is given, so the trunk
# stays as it is placed. The other clocks get their trees from their ports.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $port_net} {
      lappend tree_nets [$net getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The leaves aim at 0.15 ns at the slow corner in place of the libraries'
# 0.084 ns, so that smaller cells drive them. That stays under the 0.15 ns
# clock slew limit at the typical corner, where sign-off measures it.
set leaf_slew 0.15
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_slew $leaf_slew \
                       -clk_nets $tree_nets]
