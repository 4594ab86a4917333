# =============================================================================
# gate_balance.tcl  Gated branches hung where they match the free leaves
# =============================================================================

# A clock gate's subtree is built from its output and is usually deeper than
# a tap's, because one gate serves a whole unit. Each gate's clock input
# therefore moves up the trunk to the net that brings its registers' mean
# arrival closest to that of the free-running registers. Needs the
# procedures and settings of sram_clock.tcl.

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

set gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# -----------------------------------------------------------------------------
# Free-running registers
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set free_nets {}
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [chn_driver $net]] ne "" && [chn_tree_cell [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set free_nets [$net getName] $net
}
set free_mean [chn_mean [concat {*}[lmap net [dict values $free_nets] {chn_register_arrivals $net}]]]

# -----------------------------------------------------------------------------
# Each gate onto its best trunk net
# -----------------------------------------------------------------------------
foreach gate $gates {
  set clock [$gate findITerm CLK]
  set here [$clock getNet]
  set gated_mean [chn_mean [chn_register_arrivals [[$gate findITerm GCLK] getNet]]]
  set gate_arrival [get_property [chn_sta_pin $clock] arrival_max_rise]

  set best $here
  set best_offset [expr {$gated_mean - $free_mean}]
  set net $here
  set parity 0
  while {[set driver [chn_driver $net]] ne "" && [chn_tree_cell [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [$input getNet]
    if {$parity || [chn_input_loads $net] >= $group_fanout} continue
    set offset [expr {$gated_mean - ($gate_arrival - [get_property [chn_sta_pin $input] arrival_max_rise]) - $free_mean}]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best ne $here} {
    $clock disconnect
    $clock connect $best
  }
  utl::info FLW 992 [format "%s: on %s, registers %+.3f ns from the free-running mean of %.3f ns." \
    [$gate getName] [$best getName] $best_offset $free_mean]
}
