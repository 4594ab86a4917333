# =============================================================================
# clock_balance.tcl  Taps and gated branches hung to match the mean
# =============================================================================

# The subtrees below the trunk differ in depth: a column dense with
# registers takes a level more than a sparse one, and a clock gate's subtree
# spans its whole unit. The input of every tap and clock gate therefore
# moves up the trunk to the net that brings the mean arrival of its
# registers closest to that of all free-running registers, and one left
# early gets delay buffers in front of it. Needs the procedures and settings
# of sram_clock.tcl.

proc chn_register_arrivals {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[chn_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set pin [chn_sta_pin $iterm]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc chn_mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# A tap is a trunk buffer whose output drives no other trunk buffer.
proc chn_is_tap {inst} {
  if {![string match clock_trunk_* [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Mean arrival of the registers on the free-running tree, found from the
# port net above the given branches. A branch behind another gate leads to
# that gate's output, which is no root.
proc chn_free_mean {branches} {
  set roots {}
  foreach branch $branches {
    set net [[$branch findITerm [expr {[$branch findITerm GCLK] ne "NULL" ? "CLK" : "A"}]] getNet]
    while {[set driver [chn_driver $net]] ne "" && [chn_tree_cell [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq ""} {
      dict set roots [$net getName] $net
    }
  }
  chn_mean [concat {*}[lmap net [dict values $roots] {chn_register_arrivals $net}]]
}

# The branch's clock input moves to the net up the trunk, of the same
# polarity and with room under the fanout limit, that brings its registers'
# mean arrival closest to the target.
proc chn_hang {branch target fanout} {
  set is_gate [expr {[$branch findITerm GCLK] ne "NULL"}]
  set clock [$branch findITerm [expr {$is_gate ? "CLK" : "A"}]]
  set here [$clock getNet]
  set branch_mean [chn_mean [chn_register_arrivals [[$branch findITerm [expr {$is_gate ? "GCLK" : "X"}]] getNet]]]
  set branch_arrival [get_property [chn_sta_pin $clock] arrival_max_rise]

  set best $here
  set best_offset [expr {$branch_mean - $target}]
  set net $here
  set parity 0
  lassign [chn_location $branch] x y
  while {[set driver [chn_driver $net]] ne "" && [chn_tree_cell [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [$input getNet]
    if {$parity || [chn_input_loads $net] >= $fanout} continue

    # A delay buffer's net is no place for a branch, and a branch far from a
    # trunk buffer comes through a drop buffer, which takes about the trunk
    # buffer's own delay.
    set above [chn_driver $net]
    if {$above eq "" || [string match clock_delay_* [[$above getInst] getName]]} continue
    set arrival [get_property [chn_sta_pin $input] arrival_max_rise]
    if {[chn_is_trunk [$above getInst]] && ![chn_is_trunk $branch]} {
      lassign [chn_location [$above getInst]] above_x above_y
      if {abs($x - $above_x) + abs($y - $above_y) > $::drop_reach} {
        set above_in [get_property [chn_sta_pin [[$above getInst] findITerm A]] arrival_max_rise]
        set above_out [get_property [chn_sta_pin $above] arrival_max_rise]
        set arrival [expr {2 * $above_out - $above_in}]
      }
    }
    set offset [expr {$branch_mean - ($branch_arrival - $arrival) - $target}]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }

  if {$best ne $here} {
    chn_reconnect $clock $best
  }
  utl::info FLW 992 [format "%s: on %s, registers %+.3f ns from the free-running mean of %.3f ns." \
    [$branch getName] [$best getName] $best_offset $target]
}

# The trunk buffers are dont_touch, which also bars their pins from moving.
proc chn_reconnect {iterm net} {
  set cell [get_cells [[$iterm getInst] getName]]
  set kept [[$iterm getInst] isDoNotTouch]
  unset_dont_touch $cell
  set old [$iterm getNet]
  $iterm disconnect
  chn_attach $iterm $net
  if {[string match clock_drop_* [$old getName]]} {
    chn_prune $old
  }
  if {$kept} {
    set_dont_touch $cell
  }
}

# The trunk levels are about 0.2 ns apart, so a branch can stay early by up
# to that much. Buffers in front of its clock input, one at a time, take up
# what is left beyond the limit.
proc chn_trim {branch target limit cell} {
  global block db
  set is_gate [expr {[$branch findITerm GCLK] ne "NULL"}]
  set clock [$branch findITerm [expr {$is_gate ? "CLK" : "A"}]]
  set output [[$branch findITerm [expr {$is_gate ? "GCLK" : "X"}]] getNet]
  set added 0
  while {$added < 3} {
    estimate_parasitics -placement
    set offset [expr {[chn_mean [chn_register_arrivals $output]] - $target}]
    if {$offset > -$limit} break
    set name clock_delay_[$branch getId]_$added
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    $buffer setLocation {*}[$branch getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    [$buffer findITerm X] connect $net
    chn_reconnect $clock $net
    set_dont_touch [get_cells ${name}_buffer]
    incr added
  }
  utl::info FLW 993 [format "%s: %d delay buffers, registers %+.3f ns from the free-running mean." \
    [$branch getName] $added $offset]
}

set gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set taps [lmap inst [$block getInsts] {expr {[chn_is_tap $inst] ? $inst : [continue]}}]

# -----------------------------------------------------------------------------
# Taps, then gates against the free-running mean that the taps leave
# -----------------------------------------------------------------------------
set trim_limit 0.06
set trim_cell  sg13g2_buf_2

foreach branches [list $taps $gates] {
  estimate_parasitics -placement
  set free_mean [chn_free_mean [concat $taps $gates]]
  foreach branch $branches {
    chn_hang $branch $free_mean $group_fanout
  }
  estimate_parasitics -placement
  set free_mean [chn_free_mean [concat $taps $gates]]
  foreach branch $branches {
    chn_trim $branch $free_mean $trim_limit $trim_cell
  }
}
