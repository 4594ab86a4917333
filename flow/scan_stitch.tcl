# =============================================================================
# scan_stitch.tcl  Ten scan chains by location, and the scan_en tree
# =============================================================================

source [file join [file dirname [info script]] buffer_tree.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count    10
set register_chain 9
set column_width   20.0
set tree_fanout    8

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
# The input port or output pin that drives a net, as kind and object
proc chn_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Where a net comes from behind buffers, inverters and clock gates: a list
# of kind (port, register, tie, logic or none), object and inversions.
# Answers are kept, because the clock and reset nets reach every flip-flop.
proc chn_source {net} {
  global chn_sources
  if {[info exists chn_sources($net)]} {
    return $chn_sources($net)
  }
  set start $net
  set inversions 0
  set found [list none "" 0]
  while {$net ne "NULL"} {
    lassign [chn_driver $net] kind driver
    if {$kind eq "none"} {
      break
    }
    if {$kind eq "port"} {
      set found [list port [$driver getName] $inversions]
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $cell]} {
      set found [list tie $cell $inversions]
      break
    }
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      set found [list register $inst $inversions]
      break
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      set found [list logic $inst $inversions]
      break
    }
  }
  set chn_sources($start) $found
  return $found
}

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 920 "[$inst getName] is stitched already."
  }
  lassign [chn_source [[$inst findITerm CLK] getNet]] kind clock inversions
  if {$kind ne "port" || $clock ni {clk cfg_clk}} {
    utl::error FLW 921 "[$inst getName] is clocked from $kind $clock, not from clk or cfg_clk."
  }
  if {$inversions % 2} {
    utl::error FLW 922 "[$inst getName] takes the falling edge of $clock, which the chains do not allow for."
  }
  dict set flops [$inst getName] inst $inst
  dict set flops [$inst getName] clock $clock
}

# The ports whose reset reaches a reset net, through buffers, the reset
# synchronizers' flip-flops and their test bypass multiplexers
proc chn_reset_ports {net {depth 0}} {
  lassign [chn_source $net] kind object
  if {$kind eq "port"} {
    return [list $object]
  }
  if {$depth > 8} {
    return {}
  }
  if {$kind eq "register"} {
    set reset [$object findITerm RESET_B]
    return [expr {$reset eq "NULL" || [$reset getNet] eq "NULL" ? {} : [chn_reset_ports [$reset getNet] [incr depth]]}]
  }
  set ports {}
  if {$kind eq "logic"} {
    foreach iterm [$object getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {S S0 S1} || [$iterm getNet] eq "NULL"} continue
      lappend ports {*}[chn_reset_ports [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $ports]
}

# A chain may end only on a flip-flop that the core reset clears and that is
# not the first stage of a synchronizer, so that scan_out is 0 through a
# core reset. Nor may it end on an SRAM capture register, whose clock the
# SRAM's leaf group sets apart from the tree's mean arrival, from which
# scan_out is timed.
dict for {name flop} $flops {
  set inst [dict get $flop inst]
  set reset [$inst findITerm RESET_B]
  set has_reset [expr {$reset ne "NULL" && [$reset getNet] ne "NULL"
                       && "rst_n" in [chn_reset_ports [$reset getNet]]}]
  lassign [chn_source [[$inst findITerm D] getNet]] kind source
  set first_stage 0
  if {$kind eq "register" && [dict get $flops [$source getName] clock] ne [dict get $flop clock]} {
    set first_stage 1
  }
  if {$kind eq "tie" && $has_reset && [lindex [chn_source [$reset getNet]] 0] eq "port"} {
    set first_stage 1
  }
  set drives_port 0
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL" && [llength [[$q getNet] getBTerms]]} {
    set drives_port 1
  }
  set captures_sram [expr {$kind eq "logic" && [[$source getMaster] isBlock]}]
  dict set flops $name can_end [expr {$has_reset && !$first_stage && !$drives_port && !$captures_sram
                                      && $q ne "NULL"}]

  # scan_in is timed from the mean arrival too, and a capture register's
  # clock lags it by the SRAM read lead.
  dict set flops $name can_start [expr {!$captures_sram}]
}

# -----------------------------------------------------------------------------
# Chains by location
# -----------------------------------------------------------------------------
# The core is cut into ten strips from west to east with equal counts. The
# cfg_clk flip-flops sit in the south-east corner and end the last chain,
# behind its clk flip-flops, so shift needs no lockup latch.
set core_items {}
set register_items {}
dict for {name flop} $flops {
  set item [list $name {*}[chn_center [dict get $flop inst] $dbu]]
  if {[dict get $flop clock] eq "clk"} {
    lappend core_items $item
  } else {
    lappend register_items $item
  }
}
set total [dict size $flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
if {[llength $register_items] >= [lindex $sizes $register_chain]} {
  utl::error FLW 923 "[llength $register_items] cfg_clk flip-flops do not fit into one chain."
}

set core_items [lsort -real -index 1 $core_items]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [lindex $sizes $chain]
  if {$chain == $register_chain} {
    set size [expr {$size - [llength $register_items]}]
  }
  set members [lrange $core_items $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
  set order [lmap item [chn_serpentine $members $column_width] {lindex $item 0}]
  if {$chain == $register_chain && [llength $register_items]} {
    lappend order {*}[lmap item [chn_serpentine $register_items $column_width] {lindex $item 0}]
  }

  # Move the nearest flip-flop that may end a chain to its end
  set last [expr {[llength $order] - 1}]
  set tail $last
  while {$tail >= 0 && ![dict get $flops [lindex $order $tail] can_end]} {
    incr tail -1
  }
  if {$tail < 0 || ($chain == $register_chain
                    && [dict get $flops [lindex $order $tail] clock] ne "cfg_clk")} {
    utl::error FLW 924 "Chain $chain has no flip-flop that may end it."
  }
  if {$tail != $last} {
    set name [lindex $order $tail]
    set order [linsert [lreplace $order $tail $tail] end $name]
  }

  # Move the nearest flip-flop that may start a chain to its start
  set head 0
  while {$head < [llength $order] && ![dict get $flops [lindex $order $head] can_start]} {
    incr head
  }
  if {$head == [llength $order]} {
    utl::error FLW 927 "Chain $chain has no flip-flop that may start it."
  }
  if {$head != 0} {
    set name [lindex $order $head]
    set order [linsert [lreplace $order $head $head] 0 $name]
  }
  lappend chains $order
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc chn_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach name $order {
    set inst [dict get $flops $name inst]
    [$inst findITerm SCD] connect $net
    set net [chn_output_net $block $inst Q]
  }

  # scan_out leaves its tie cell for the last flip-flop's output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        utl::error FLW 925 "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell."
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect $net

  set tail [dict get $flops [lindex $order end] inst]
  utl::info FLW 926 [format "Chain %d: %d flip-flops, %s to %s, ending on %s." $chain [llength $order] \
    [dict get $flops [lindex $order 0] clock] [dict get $flops [lindex $order end] clock] [$tail getName]]
  incr chain
}

# -----------------------------------------------------------------------------
# scan_en buffer tree
# -----------------------------------------------------------------------------
chn_buffer_tree [[$block findBTerm scan_en] getNet] scan_en $tree_fanout {sg13g2_buf_2 sg13g2_buf_4}
