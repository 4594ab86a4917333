# =============================================================================
# eco.tcl  Power recovery, setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and parasitics of the routed design
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints chn_flow.sdc]
set_propagated_clock [all_clocks]

proc chn_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc chn_slack {stage} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 980 [format "%s, %s corner: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)." \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc chn_power {stage} {
  lassign [sta::design_power [sta::find_corner slow]] internal switching leakage total
  utl::info FLW 982 [format "%s, slow corner without activity: %.3f mW (internal %.3f, switching %.3f)." \
    $stage [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}

chn_extract 6_0_eco_before
chn_slack "Before the ECO"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every cell is noted first, so that the cells that the repair adds, sizes
# or moves, and their nets, can be told apart from the rest.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Power recovery
# -----------------------------------------------------------------------------
# Each logic cell whose worst path keeps recovery_slack at the slow corner
# goes down one drive strength. Then, in rounds, every such change on a
# path that has fallen under recovery_margin is taken back. The margin
# covers the flow's optimism against sign-off's maximum-RC corner, which
# is about 0.6 ns on the register read path (register port address to
# register read data), whose nets are long.
set recovery_slack  1.0
set recovery_margin 0.7
set recovery_load   0.1e-12

proc chn_weaker_cells {} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> family drive]} {
        dict lappend families $family $drive
      }
    }
  }
  set weaker {}
  dict for {family drives} $families {
    set drives [lsort -integer $drives]
    for {set index 1} {$index < [llength $drives]} {incr index} {
      dict set weaker ${family}_[lindex $drives $index] ${family}_[lindex $drives [expr {$index - 1}]]
    }
  }
  return $weaker
}

# Worst setup slack at the cell's outputs, or "" for a cell that keeps its
# size: one in the clock tree, one that drives an SRAM pin, and one whose
# load exceeds load_limit, so that the weaker cell stays well inside its
# capacitance limit and the slew limits of the SRAM inputs.
proc chn_output_slack {inst corner load_limit} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return ""
      }
    }
    set sta_net [get_nets [$net getName]]
    if {[$sta_net wire_capacitance $corner max] + [$sta_net pin_capacitance $corner max] > $load_limit} {
      return ""
    }
    set slack [get_property [chn_pin $iterm] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc chn_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

chn_power "Before power recovery"
set weaker [chn_weaker_cells]
set recovered {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $weaker $cell] || [$inst isDoNotTouch]
      || [string match sg13g2_*lgcp_* $cell] || [string match sg13g2_fill_* $cell]} continue
  set slack [chn_output_slack $inst [sta::find_corner slow] $recovery_load]
  if {$slack eq "" || $slack < $recovery_slack} continue
  set name [get_full_name [get_cells [$inst getName]]]
  replace_cell [get_cells [$inst getName]] [dict get $weaker $cell]
  dict set recovered $name $cell
}
set changed [dict size $recovered]

set round 0
while {$round < 10} {
  set restored 0
  foreach end [find_timing_paths -path_delay max -slack_max $recovery_margin \
                 -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $recovered $name]} {
        replace_cell [get_cells $name] [dict get $recovered $name]
        dict unset recovered $name
        incr restored
      }
    }
  }
  incr round
  if {!$restored} break
}
utl::info FLW 983 "Power recovery: [dict size $recovered] cells one drive strength down,\
  [expr {$changed - [dict size $recovered]}] taken back in $round rounds."
chn_power "After power recovery"
chn_slack "After power recovery"

# This extraction reads long datapath nets about 0.1 ns faster than the
# sign-off's maximum RC at the slow corner, so setup is repaired to a margin
# of 0.15 ns, with any drive strength, since the ECO legalizes resized cells.
set ::env(SETUP_SLACK_MARGIN)   0.15
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_timing_helper

# Unchanged cells are locked while the new and resized ones are legalized,
# and the slice registers keep their fixed status throughout.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every cell that is new, sized or moved lose their wires, so
# that the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[dict size $touched] nets are routed again."
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing and antennas
# -----------------------------------------------------------------------------
# Rerouted long nets can break the antenna rules again, so the repair and
# the router take turns until no violation is left, at most three times.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

chn_extract 6_0_eco_after
chn_slack "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
