# =============================================================================
# sram_clock.tcl  One leaf group for each SRAM and its capture registers
# =============================================================================

# The read path leaves about 0.26 ns at the slow corner. Each SRAM and its
# capture registers therefore get a group of their own on the free-running
# tree: the SRAM clock pins hang on the group's root net, and the capture
# registers two buffers below it, a group buffer beside the SRAM clock pins
# and one leaf buffer for every eight of them. The SRAM clock then leads its
# capture registers by those two buffers, and the two share the tree down to
# the root net. The root is the lowest net above the registers' old leaves
# that arrives at least group_lead before them, so that they keep about
# their old latency.

# The flow sources this file inside a procedure, so the state that the
# procedures below share is global.
global block db dbu row_height drop_cell drop_reach drops drop_count sram_roles read_leads

set group_lead   0.25
set group_fanout 8
set group_cell   sg13g2_buf_16
set leaf_cell    sg13g2_buf_8

# The two-port read takes up to 7.0 ns at the slow corner with the derate,
# more than the fast grade's period. Delay cells ahead of each group buffer
# make the capture registers' clock later than the SRAM clock by the read
# lead of the SRAM's role, and a lead of 0 adds none. The SRAM clock stays
# where it was, because its input paths (dl_ready into the FIFO read enable,
# the echo read addresses) have 0.1 to 0.6 ns to spare, while the capture
# registers' outputs have about 3 ns. The single-port replica store reads
# in about 5.5 ns, so it keeps +0.9 ns of setup without a lead.
set sram_roles {
  echo_buffer   u_echo.*
  output_fifo   u_output.*
  replica_store u_replica.*
}
set read_leads {
  echo_buffer   1.0
  output_fifo   1.0
  replica_store 0.0
}
set delay_cell  sg13g2_dlygate4sd1_1
set delay_limit 6
set lead_groups {}

proc chn_read_lead {macro} {
  global sram_roles read_leads
  dict for {role pattern} $sram_roles {
    if {[string match $pattern [$macro getName]]} {
      return [dict get $read_leads $role]
    }
  }
  utl::error FLW 965 "[$macro getName] matches no SRAM role, so it has no read lead."
}

# A load more than drop_reach from a trunk buffer hangs on a drop buffer
# beside it, so that the trunk nets stay short.
set drop_cell  sg13g2_buf_16
set drop_reach 100.0
set drops      {}
set drop_count 0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc chn_sta_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc chn_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc chn_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chn_input_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc chn_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  list $x $y
}

proc chn_location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc chn_is_trunk {inst} {
  string match clock_trunk_* [$inst getName]
}

# Connects a clock input to a net. A load that another trunk buffer does not
# own, more than drop_reach from the trunk buffer that drives the net, is
# given to a drop buffer beside that buffer. Loads in one eighth of the core
# share a drop buffer, up to eight of them. The trunk net then carries only
# short wires, and the long wire to a distant branch is the drop buffer's,
# whose delay counts into that branch alone: before, such wires on the root
# and entry nets made every tap 0.2 to 0.5 ns later after routing.
proc chn_attach {iterm net} {
  global block db dbu drop_cell drop_reach drops drop_count
  set driver [chn_driver $net]
  set inst [$iterm getInst]
  if {$driver eq "" || ![chn_is_trunk [$driver getInst]] || [chn_is_trunk $inst]} {
    $iterm connect $net
    return
  }
  lassign [chn_location $inst] x y
  lassign [chn_location [$driver getInst]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $drop_reach} {
    $iterm connect $net
    return
  }
  set core [$block getCoreArea]
  set eighth [expr {([$core xMax] - [$core xMin]) / 8.0 / $dbu}]
  set column [expr {int(($x - [$core xMin] / double($dbu)) / $eighth)}]
  set index 0
  while {1} {
    set key [$net getName]/$column/$index
    if {![dict exists $drops $key] || [$block findNet [dict get $drops $key]] eq "NULL"} {
      set name clock_drop_$drop_count
      incr drop_count
      set master [$db findMaster $drop_cell]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($driver_x * $dbu - [$master getWidth] / 2.0)}] [expr {round($driver_y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set_dont_touch [get_cells $name]
      dict set drops $key [$output getName]
      utl::info FLW 994 [format "%s: drop buffer beside %s for column %d." $name [[$driver getInst] getName] $column]
    }
    set output [$block findNet [dict get $drops $key]]
    if {[chn_input_loads $output] < 8} break
    incr index
  }
  $iterm connect $output
}

# A tree cell left with no load goes, and so do its parents in turn.
proc chn_prune {net} {
  while {![chn_input_loads $net] && ![llength [$net getBTerms]]} {
    set driver [chn_driver $net]
    if {$driver eq "" || ![chn_tree_cell [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set parent [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

# A new clock buffer at a point, one row further from the macro than the
# capture registers, for detailed placement to legalize
proc chn_clock_buffer {cell name x y toward} {
  global block db dbu row_height
  set master [$db findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y + $toward * 2 * $row_height)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# -----------------------------------------------------------------------------
# SRAMs, their clock pins and capture registers
# -----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set clock_pins {}
  set captures {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sta_pin [chn_sta_pin $iterm]
    if {[$iterm isInputSignal] && [llength $sta_pin] && [get_property $sta_pin is_register_clock]} {
      set driver [chn_driver $net]
      if {$driver ne "" && [chn_tree_cell [$driver getInst]]} {
        lappend clock_pins $iterm
      }
      continue
    }
    if {![$iterm isOutputSignal]} continue
    set loads [lmap other [$net getITerms] {expr {$other ne $iterm ? $other : [continue]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      lappend captures [[[lindex $loads 0] getInst] findITerm CLK]
    }
  }
  if {![llength $clock_pins] || ![llength $captures]} {
    utl::warn FLW 960 "[$macro getName] has [llength $clock_pins] clock pins on the tree\
      and [llength $captures] capture registers, so its clock stays."
    continue
  }

  # Earliest capture register, and the one nearest the SRAM clock pins
  lassign [chn_center $clock_pins] pin_x pin_y
  lassign [chn_center $captures] capture_x capture_y
  set toward [expr {$capture_y < $pin_y ? -1 : 1}]
  set earliest ""
  set nearest ""
  foreach clock $captures {
    set arrival [get_property [chn_sta_pin $clock] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    lassign [chn_center [list $clock]] clock_x clock_y
    set distance [expr {abs($clock_x - $pin_x) + abs($clock_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $clock
      set best $distance
    }
  }

  # Root: up the branch to a net of the registers' polarity with room for
  # the group buffer and the SRAM clock pins
  set net [$nearest getNet]
  set parity 0
  set root ""
  while {1} {
    set driver [chn_driver $net]
    if {$driver eq "" || ![chn_tree_cell [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [$input getNet]
    if {$parity} continue
    set arrival [get_property [chn_sta_pin $input] arrival_max_rise]
    if {$earliest - $arrival >= $group_lead
        && [chn_input_loads $net] + 1 + [llength $clock_pins] <= $group_fanout} {
      set root $net
      break
    }
  }
  if {$root eq ""} {
    utl::warn FLW 961 "No level of the tree above [[$nearest getInst] getName] leads it by $group_lead ns\
      with room, so the clock of [$macro getName] stays."
    continue
  }

  # Group buffer beside the SRAM clock pins, on the root net. Buffers and
  # nets take different names, because a netlist reader refuses a cell and a
  # net of one name.
  set prefix "sram_clock_[$macro getId]"
  set old_nets [lmap iterm [concat $clock_pins $captures] {$iterm getNet}]
  set group [chn_clock_buffer $group_cell ${prefix}_group_buffer $pin_x $capture_y $toward]
  set group_net [odb::dbNet_create $block ${prefix}_group]
  $group_net setSigType CLOCK
  chn_attach [$group findITerm A] $root
  [$group findITerm X] connect $group_net

  # Leaf buffers, each for eight neighbouring capture registers
  set ordered [lsort -real -index 1 [lmap clock $captures {list $clock [lindex [chn_center [list $clock]] 0]}]]
  set leaves 0
  for {set first 0} {$first < [llength $ordered]} {incr first $group_fanout} {
    set members [lmap entry [lrange $ordered $first [expr {$first + $group_fanout - 1}]] {lindex $entry 0}]
    lassign [chn_center $members] leaf_x leaf_y
    set leaf [chn_clock_buffer $leaf_cell ${prefix}_leaf_buffer_$leaves $leaf_x $leaf_y $toward]
    set leaf_net [odb::dbNet_create $block ${prefix}_leaf_$leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $group_net
    [$leaf findITerm X] connect $leaf_net
    foreach clock $members {
      $clock disconnect
      $clock connect $leaf_net
    }
    incr leaves
  }

  # SRAM clock pins on the root net
  foreach iterm $clock_pins {
    $iterm disconnect
    chn_attach $iterm $root
  }
  foreach old [lsort -unique $old_nets] {
    chn_prune $old
  }
  global_connect
  utl::info FLW 962 [format "%s: group on %s, %.3f ns ahead of the earliest capture register,\
    %d leaf buffers." [$macro getName] [$root getName] [expr {$earliest - $arrival}] $leaves]
  lappend lead_groups [list $macro $group $clock_pins $captures]
}

# -----------------------------------------------------------------------------
# Read lead
# -----------------------------------------------------------------------------
proc chn_lead {clock_pins captures} {
  set sram [tcl::mathfunc::max {*}[lmap iterm $clock_pins {get_property [chn_sta_pin $iterm] arrival_max_rise}]]
  set capture [tcl::mathfunc::min {*}[lmap iterm $captures {get_property [chn_sta_pin $iterm] arrival_max_rise}]]
  expr {$capture - $sram}
}

estimate_parasitics -placement
foreach item $lead_groups {
  lassign $item macro group clock_pins captures
  set read_lead [chn_read_lead $macro]
  set count 0
  set lead [chn_lead $clock_pins $captures]
  while {$lead < $read_lead && $count < $delay_limit} {
    set input [$group findITerm A]
    set net [$input getNet]
    lassign [chn_location $group] x y
    set name "[$group getName]_delay_$count"
    set master [$db findMaster $delay_cell]
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation [expr {round($x * $dbu - [$master getWidth])}] [expr {round($y * $dbu)}]
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $input connect $output
    global_connect
    estimate_parasitics -placement
    set lead [chn_lead $clock_pins $captures]
    incr count
  }
  if {$lead < $read_lead} {
    utl::warn FLW 963 [format "%s: read lead %.3f ns after %d delay cells, short of %.3f ns." \
      [$macro getName] $lead $count $read_lead]
  } else {
    utl::info FLW 964 [format "%s: read lead %.3f ns with %d delay cells." [$macro getName] $lead $count]
  }
}
