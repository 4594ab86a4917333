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
# Register port clock
# -----------------------------------------------------------------------------
# Placement puts the register port's flip-flops beside the register file, in
# the middle band about 3.2 mm of wire from the cfg_clk port. Left to the tree
# builder, that wire got repeaters of the builder's own choice, and the
# insertion moved with them (1.018 ns in release 2.0, 0.751 ns in release
# 3.0, slow corner, routed). The tree is therefore built here and held at
# release 3.0's insertion at both corners. Sinks within register_reach of
# each other form a group, and each group gets its own tree of inverters at
# the centres of their loads. A spine of repeaters at most register_pitch
# apart, on double-width Metal4 and Metal5, carries the clock from an entry
# inverter beside the port to each group, and delay cells and buffers ahead
# of the group's root bring the mean arrival of its sinks to
# register_insertion, the clock report's slow-corner mean after routing. At
# the slow corner the spine's inverters set its delay, and at the fast corner
# its wire, so long stages on wide wire keep the two corners' insertions in
# release 3.0's ratio: with 750 um stages on plain wire a group 3.3 mm out
# arrived 0.059 ns late at the slow corner, and with 1,100 um stages on plain
# wire 0.057 ns late at the fast corner. The placement estimate sees neither
# the wide wire nor the routing's layers, and reads the spine later than the
# routing does, by register_excess ns a millimetre, so each group aims that
# much later on the estimate. At 0.050 a group 3.18 mm out read 0.880 ns on
# the estimate and its registers 0.686 ns routed, 0.061 ns a millimetre
# apart, and it took no pad: the finest, a buf_2 before a root of inv_16,
# added more than twice the shortfall. The strong buffer now last in the
# list adds about 0.1 ns there at the slow corner.
set register_clock     cfg_clk
set register_insertion 0.751
set register_excess    0.060
set register_reach     250.0
set register_pitch     1100.0
set register_fanout    8
set register_leaf      sg13g2_inv_8
set register_node      sg13g2_inv_16
set register_pads      {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8}
set register_pad_limit 12

proc chn_place_buffer {cell name x y input} {
  global block db dbu
  set master [$db findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm [expr {[string match *_inv_* $cell] ? "Y" : "X"}]] connect $output
  return $output
}

# A point inside a macro or its halo moves out to the nearest side of it.
proc chn_clear_of_macros {x y} {
  global block dbu
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0.0 : [$halo xMin] / double($dbu)}]
    set x0 [expr {[$box xMin] / double($dbu) - $margin}]
    set x1 [expr {[$box xMax] / double($dbu) + $margin}]
    set y0 [expr {[$box yMin] / double($dbu) - $margin}]
    set y1 [expr {[$box yMax] / double($dbu) + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                                          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $sides 0] distance x y
  }
  list $x $y
}

# Items as {object x y}, split across the wider spread into clusters of at
# most size items, as evenly as the count allows
proc chn_clusters {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set clusters [expr {($count + $size - 1) / $size}]
  set split [expr {round($count * ($clusters / 2) / double($clusters))}]
  concat [chn_clusters [lrange $sorted 0 [expr {$split - 1}]] $size] \
         [chn_clusters [lrange $sorted $split end] $size]
}

proc chn_centre {items} {
  set count [llength $items]
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $count}] \
       [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $count}]
}

proc chn_mean_arrival {pins} {
  set arrivals [lmap iterm $pins {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
  }]
  expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}
}

set clock_port [$block findBTerm [get_full_name [get_property [get_clocks $register_clock] sources]]]
set register_net [$clock_port getNet]
set register_sinks {}
foreach iterm [$register_net getITerms] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![get_property $pin is_register_clock]} {
    utl::error FLW 995 "$register_clock reaches [get_full_name $pin], which is no register clock pin."
  }
  lappend register_sinks [list $iterm {*}[chn_middle [$iterm getInst]]]
  $iterm disconnect
}

# Groups: a sink joins every group that has a sink within register_reach
set groups {}
foreach sink $register_sinks {
  lassign $sink iterm x y
  set joined [list $sink]
  set others {}
  foreach group $groups {
    set near 0
    foreach member $group {
      if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $register_reach} {
        set near 1
        break
      }
    }
    if {$near} {
      set joined [concat $joined $group]
    } else {
      lappend others $group
    }
  }
  set groups [linsert $others end $joined]
}
if {[llength $groups] > $register_fanout} {
  utl::error FLW 996 "$register_clock has [llength $groups] groups of sinks, more than one buffer drives."
}

# Entry beside the port
set core [$block getCoreArea]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2.0, [$core xMin]), [$core xMax]) / $dbu}]
set entry_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2.0, [$core yMin]), [$core yMax]) / $dbu}]
set entry_net [chn_place_buffer $register_node register_clock_entry $entry_x $entry_y $register_net]

set_propagated_clock [get_clocks $register_clock]
set spine_nets {}
set index 0
foreach group $groups {
  set prefix register_clock_$index

  # Leaves, then nodes, up to one root at the centre of the group
  set level 0
  set loads $group
  set cell $register_leaf
  while {1} {
    set drivers {}
    set number 0
    foreach cluster [chn_clusters $loads $register_fanout] {
      lassign [chn_centre $cluster] x y
      set name ${prefix}_${level}_$number
      set net [chn_place_buffer $cell $name $x $y $entry_net]
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [list [[$block findInst $name] findITerm A] $x $y]
      incr number
    }
    set loads $drivers
    set cell $register_node
    incr level
    if {[llength $loads] == 1} break
  }
  lassign [lindex $loads 0] root_input root_x root_y

  # Spine straight in from the port's edge and then along the band, with a
  # repeater every register_pitch at most. The entry, the repeaters and the
  # levels are all inverters, so the spine takes one more repeater where
  # their count would be odd.
  set length [expr {abs($root_x - $entry_x) + abs($root_y - $entry_y)}]
  set repeaters [expr {max(0, int(ceil($length / $register_pitch)) - 1)}]
  if {(1 + $repeaters + $level) % 2} {
    incr repeaters
  }
  set net $entry_net
  lappend spine_nets $entry_net
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / ($repeaters + 1.0)}]
    set rise [expr {abs($root_y - $entry_y)}]
    if {$along <= $rise} {
      set x $entry_x
      set y [expr {$entry_y + ($root_y > $entry_y ? $along : -$along)}]
    } else {
      set x [expr {$entry_x + ($root_x > $entry_x ? 1 : -1) * ($along - $rise)}]
      set y $root_y
    }
    set net [chn_place_buffer $register_node ${prefix}_repeater_$step {*}[chn_clear_of_macros $x $y] $net]
    lappend spine_nets $net
  }
  $root_input disconnect
  $root_input connect $net

  # Delay cells while the mean stays short of the aim, then buffers while
  # each one brings it closer. A group that arrives late already sits too
  # far from the port for this insertion.
  set pins [lmap sink $group {lindex $sink 0}]
  set target [expr {$register_insertion + $register_excess * $length / 1000.0}]
  estimate_parasitics -placement
  set bare [chn_mean_arrival $pins]
  if {$bare > $target + 0.025} {
    utl::warn FLW 998 [format "%s: mean arrival %.3f ns on the estimate without delay, %.3f ns after the aim\
      of %.3f ns." $prefix $bare [expr {$bare - $target}] $target]
  }
  set pads 0
  foreach cell $register_pads {
    set finest [expr {$cell eq [lindex $register_pads end]}]
    while {$pads < $register_pad_limit} {
      estimate_parasitics -placement
      set before [chn_mean_arrival $pins]
      if {$before >= $target} break
      set input [$root_input getNet]
      set name ${prefix}_pad_$pads
      set output [chn_place_buffer $cell $name [expr {$root_x - 10.0}] $root_y $input]
      $root_input disconnect
      $root_input connect $output
      estimate_parasitics -placement
      set after [chn_mean_arrival $pins]
      if {$after > $target && (!$finest || $after - $target > $target - $before)} {
        $root_input disconnect
        $root_input connect $input
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $output
        break
      }
      incr pads
    }
  }
  estimate_parasitics -placement
  utl::info FLW 997 [format "%s: %d sinks at (%.0f, %.0f), %.0f um of spine with %d repeaters, %d pad cells,\
    mean arrival %.3f ns on the estimate against %.3f ns." $prefix [llength $group] $root_x $root_y $length \
    $repeaters $pads [chn_mean_arrival $pins] $target]
  incr index
}
create_ndr -name register_spine -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [lsort -unique $spine_nets] {
  assign_ndr -ndr register_spine -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match register_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# -----------------------------------------------------------------------------
# Tree builder below the taps
# -----------------------------------------------------------------------------
# The tree builder builds only on the nets that it is given, so the trunk
# and the register port clock stay as they are placed.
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
