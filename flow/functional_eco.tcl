# =============================================================================
# functional_eco.tcl  Functional ECO on a routed database
# =============================================================================

# ECO_NAME names the variant and prefixes its cells, nets and reports.
# ECO_CONES is the cone file that flow/eco_cones.py writes from the old and
# new synthesized netlists.
set ::eco $::env(ECO_NAME)

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set db    [ord::get_db]
set block [ord::get_db_block]
set ::block $block
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Timing set-up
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
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    utl::info FLW 980 [format "%s, %s corner: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)." \
      $stage $corner $setup [total_negative_slack -max -corner $corner] \
      $hold [total_negative_slack -min -corner $corner]]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

proc chn_paths {stage} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${::eco}_${stage}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
      -digits 3 > $::env(REPORTS_DIR)/${::eco}_${stage}_${corner}_hold.rpt
    report_checks -path_delay max -corner $corner -through [get_pins -hierarchical u_regs.*/D] \
      -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${::eco}_${stage}_${corner}_regs.rpt
  }
}

proc chn_save {step} {
  orfs_write_db $::env(RESULTS_DIR)/${::eco}_${step}.odb
}

# Nets that gain or lose a pin are routed again
set ::touched {}
proc chn_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc chn_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      chn_touch [$iterm getNet]
    }
  }
}

proc chn_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "[$inst getName] has no pin $pin."
  }
  chn_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  chn_touch $net
}

chn_extract ${::eco}_before
chn_slack "Release 1.0"
chn_paths before

# The register read paths run through the logic that the ECO changes.
# Sign-off reads them 0.52 to 0.58 ns below this extraction (release 1.0:
# +0.080 against +0.603 ns), so the repair aims 0.1 ns above release 1.0's
# worst read path here.
proc chn_regs_slack {} {
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 \
    -to [get_pins -hierarchical u_regs.*/D]]
  return [get_property [lindex $paths 0] slack]
}
set setup_margin [expr {[chn_regs_slack] + 0.1}]
utl::info FLW 970 [format "Register read paths: %.3f ns at the slow corner, repair aims at %.3f ns." \
  [chn_regs_slack] $setup_margin]

# Every released cell with its cell and place
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Fill cells are noted before they are removed, so that those away from the
# new cells come back under their own names and places.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Cones of the changed registers
# -----------------------------------------------------------------------------
# The cone file names each net by how it is found in the layout: a pin of a
# register or macro, a port, a released net of equal logic, or a new net.
source $::env(ECO_CONES)
set ::eco_new {}
foreach entry $eco_added {
  dict set ::eco_new [lindex $entry 0] [lindex $entry 2]
}

proc chn_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 952 "The layout has no pin $name/$pin."
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::eco}_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 953 "The layout has no port net $name."
      }
      return [$bterm getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 954 "The layout has no net $name."
      }
      return $net
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
  }
  utl::error FLW 955 "Unknown net reference $reference."
}

# Where a net comes from behind buffers and inverters: the first other
# driver or the port, and the number of inversions
proc chn_net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none $inversions]
    }
    set cell [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return [list [$driver getName] $inversions]
    }
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none $inversions]
}

# The leaf net of a clock, reset or scan enable tree for a new flip-flop: of
# the nets that reach this pin of the released flip-flops from the same
# source, the one with a load to spare whose driver is nearest. The
# Liberty's fanout limit of 8 holds on every tree.
set ::max_fanout 8
proc chn_leaf_net {pin twin} {
  global chn_leaves
  if {![info exists chn_leaves($pin)]} {
    set leaves {}
    foreach inst [$::block getInsts] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $leaves [$net getName]]} continue
      set point {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set point [[$other getInst] getLocation]
        }
      }
      if {![llength $point]} continue
      dict set leaves [$net getName] [list [chn_net_source $net] {*}$point]
    }
    set chn_leaves($pin) $leaves
  }
  set source [chn_net_source [[$twin findITerm $pin] getNet]]
  lassign [$twin getLocation] x y
  set best "NULL"
  set best_distance 1e18
  dict for {name leaf} $chn_leaves($pin) {
    lassign $leaf leaf_source leaf_x leaf_y
    if {$leaf_source ne $source} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance >= $best_distance} continue
    set net [$::block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads < $::max_fanout} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 974 "No $pin net of [$twin getName]'s source has a load to spare."
  }
  return $best
}

# Added registers first, beside the released register of the same clock and
# reset, on the nearest leaf nets of those trees with a load to spare
foreach entry $eco_added {
  lassign $entry name cell twin_name
  set twin [$block findInst $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 956 "Register $twin_name is not in the layout."
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  lassign [$twin getLocation] x y
  $inst setLocation $x $y
  chn_connect $inst CLK [chn_leaf_net CLK $twin]
  chn_connect $inst RESET_B [chn_leaf_net RESET_B $twin]
}

set gate_count 0
foreach entry $eco_gates {
  lassign $entry name cell pins
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 957 "Cell $cell is not in the library."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    chn_connect $inst $pin [chn_net $reference]
  }
  incr gate_count
}

# Each changed register takes its new next state, and the old cone is left
# without a load
set released_d {}
foreach entry $eco_changed {
  lassign $entry name pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL" && ![dict exists $::eco_new $name]} {
      lappend released_d [$old getName]
    }
    chn_connect $inst $pin [chn_net $reference]
  }
}

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------
# A gate whose outputs reach no pin or port is removed, and so on back
# through the old cone. Registers and macros are never removed.
proc chn_dead {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_gates {}
set work $released_d
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || ![chn_dead $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set keep 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      set keep 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && ![chn_dead [$iterm getNet]]} {
        set keep 1
      }
    }
  }
  if {$keep} continue
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial]} continue
      if {[$iterm isInputSignal]} {
        chn_touch $input
        lappend work [$input getName]
      }
    }
    lappend removed_gates [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
  }
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
}
set removed_file [open $::env(REPORTS_DIR)/${::eco}_removed.txt w]
foreach {name cell} $removed_gates {
  puts $removed_file "$name $cell"
}
close $removed_file
utl::info FLW 960 "[llength $eco_added] registers added, [llength $eco_changed] registers given a new\
  next state, $gate_count gates brought in, [expr {[llength $removed_gates] / 2}] dead gates removed."
chn_save cones

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chain lengths from each scan input to its scan output, through buffers,
# inverters and delay cells
proc chn_next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}
proc chn_chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < 10} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set flop [chn_next_flop $net]] ne "NULL"} {
      incr length
      if {$length > 20000} {
        utl::error FLW 962 "Scan chain $chain does not end."
      }
      set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
  }
  return [join $lengths {, }]
}
utl::info FLW 963 "Scan chain lengths before the ECO: [chn_chain_lengths]."

# The released chains, flip-flop by flip-flop
proc chn_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set chain_flops {}
set chain_lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set flop [chn_next_flop $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  dict set chain_flops $chain $flops
  lappend chain_lengths [llength $flops]
}

# Each added flip-flop becomes the scan flip-flop with the same reset and goes
# into the nearest chain that stays within three flip-flops of the shortest,
# as the floorplan check asks, just ahead of that chain's nearest flip-flop
# of the same clock.
set chain_spread 3
foreach entry $eco_added {
  lassign $entry name cell twin_name
  set inst [$block findInst $name]
  set twin [$block findInst $twin_name]
  regsub {^sg13g2_} $cell sg13g2_s scan_cell
  set scan_master [$db findMaster $scan_cell]
  if {$scan_master eq "NULL" || [$scan_master findMTerm SCD] eq "NULL"} {
    utl::error FLW 961 "Flip-flop cell $cell has no scan twin."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  $inst setLocation $x $y
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  chn_connect $inst SCE [chn_leaf_net SCE $twin]

  set clock [chn_clock_root [[$twin findITerm CLK] getNet]]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set best "NULL"
  set best_distance 1e18
  dict for {chain flops} $chain_flops {
    if {[lindex $chain_lengths $chain] + 1 > $shortest + $chain_spread} continue
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance && [chn_clock_root [[$flop findITerm CLK] getNet]] eq $clock} {
        set best $flop
        set best_distance $distance
        set best_chain $chain
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 972 "No chain can take $name."
  }
  lset chain_lengths $best_chain [expr {[lindex $chain_lengths $best_chain] + 1}]

  set chain_in [[$best findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${::eco}_scan_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    [$inst findITerm Q] connect $q_net
  }
  chn_connect $inst SCD $chain_in
  chn_connect $best SCD $q_net
  utl::info FLW 973 [format "%s goes into chain %d ahead of %s, %.1f um away." $name $best_chain \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

utl::info FLW 963 "Scan chain lengths: [chn_chain_lengths]."
chn_save scan

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# New cells start at the mean of the cells they connect to and are then
# legalized with every released cell locked. Fill cells give way only where
# a new cell lands, so that the rest keep their names and places.
set new_insts {}
set new_names {}
foreach inst [$block getInsts] {
  if {[string match ${::eco}_* [$inst getName]] || [dict exists $::eco_new [$inst getName]]} {
    lappend new_insts $inst
    dict set new_names [$inst getName] 1
  }
}

# Nets of many pins (clock, reset, scan enable) say nothing of a good place
proc chn_seed {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] || [dict exists $::eco_new [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]] && ![dict exists $::eco_new [$inst getName]]} continue
    set point [chn_seed $inst $placed]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 964 "New cell [$inst getName] connects to no placed cell."
  }
  $inst setPlacementStatus PLACED
}

# Chains of new gates settle between their ends
proc chn_refine {insts placed passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set point [chn_seed $inst $placed]
      if {[llength $point]} {
        $inst setLocation {*}$point
      }
    }
  }
}
chn_refine $new_insts $placed 20

# A new gate reads a register or a released net from the net of its buffer
# tree with a load to spare whose driver is nearest, so that the released
# critical nets get no far load.
proc chn_tree_nets {net} {
  set nets [list $net]
  set tree [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match ${::eco}_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend tree $output
      }
    }
  }
  return $tree
}

proc chn_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set retapped 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || $pin in {CLK RESET_B SCE SCD}
        || [string match ${::eco}_* [$net getName]]} continue
    set best $net
    set best_distance 1e18
    foreach candidate [chn_tree_nets $net] {
      set point [chn_driver_point $candidate]
      if {![llength $point]} continue
      set loads [expr {$candidate eq $net ? 0 : 1}]
      foreach other [$candidate getITerms] {
        incr loads [$other isInputSignal]
      }
      if {$loads > $::max_fanout} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      chn_connect $inst $pin $best
      incr retapped
    }
  }
}
utl::info FLW 968 "$retapped inputs of new cells moved to a nearer net of their buffer tree."

# A released net with less than 1.5 ns of setup slack that the new cells
# read, or one that the new loads would take over the fanout limit, gets a
# buffer beside its driver for each eight new loads. Its released paths then
# see one more input and a short wire, and the new paths pay one buffer.
# Other nets take the new loads directly.
set isolation_slack 1.5
proc chn_driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    }
  }
  return 1e9
}
set buffer_master [$db findMaster sg13g2_buf_2]
set isolated 0
set read_nets 0
set given_up 0
set isolation_buffers {}
dict for {name flag} $::touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [string match ${::eco}_* $name] || [$net getSigType] ne "SIGNAL"} continue
  set new_loads {}
  set released_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      if {$pin ni {CLK RESET_B SCE SCD}} {
        lappend new_loads $iterm
      }
    } else {
      incr released_loads
    }
  }
  set point [chn_driver_point $net]
  if {![llength $new_loads] || ![llength $point]} continue
  incr read_nets
  set crowded [expr {$released_loads + [llength $new_loads] > $::max_fanout}]
  if {!$crowded && [chn_driver_slack $net] >= $isolation_slack} continue
  incr isolated

  # At most eight loads a buffer, the new ones taken from west to east. A
  # full net also gives up the released loads with the most slack to the
  # buffers, which costs them one buffer delay.
  set count [llength $new_loads]
  set buffers [expr {($count + $::max_fanout - 1) / $::max_fanout}]
  while {1} {
    set surplus [expr {max(0, $released_loads + $buffers - $::max_fanout)}]
    set needed [expr {($count + $surplus + $::max_fanout - 1) / $::max_fanout}]
    if {$needed == $buffers} break
    set buffers $needed
  }
  set moved {}
  if {$surplus > 0} {
    set released {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $new_names [[$iterm getInst] getName]]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend released [list $iterm [get_property [get_pins $pin_name] slack_max]]
    }
    set moved [lmap entry [lrange [lsort -real -decreasing -index 1 $released] 0 $surplus-1] {lindex $entry 0}]
    incr given_up $surplus
  }
  set ordered [lmap entry [lsort -integer -index 1 [lmap iterm $new_loads {
    list $iterm [lindex [[$iterm getInst] getLocation] 0]
  }]] {lindex $entry 0}]
  lappend ordered {*}$moved
  set groups {}
  for {set first 0} {$first < [llength $ordered]} {incr first $::max_fanout} {
    lappend groups [lrange $ordered $first [expr {$first + $::max_fanout - 1}]]
  }
  if {$released_loads - $surplus + [llength $groups] > $::max_fanout} {
    utl::error FLW 975 "Net $name drives $released_loads released loads and has no room for the new ones."
  }
  foreach group $groups {
    set index [llength $isolation_buffers]
    set buffer [odb::dbInst_create $block $buffer_master "${::eco}_isolation_$index"]
    set output [odb::dbNet_create $block "${::eco}_isolation_net_$index"]
    chn_connect $buffer A $net
    chn_connect $buffer X $output
    foreach iterm $group {
      chn_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    dict set new_names [$buffer getName] 1
    dict set placed [$buffer getName] 1
    lappend isolation_buffers $buffer
  }
}
utl::info FLW 971 "$isolated of the $read_nets released nets that the new cells read feed them through\
  [llength $isolation_buffers] buffers, which also take $given_up released loads of full nets."
chn_refine $new_insts $placed 5
lappend new_insts {*}$isolation_buffers

set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach inst $new_insts {
  chn_touch_inst $inst
}
chn_save place

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
proc chn_reroute {drc_report} {
  set count 0
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  utl::info FLW 965 "$count nets are routed again."
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  # Rerouted long nets can break the antenna rules again
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr round
  }
  return $count
}

set drc_report $::env(REPORTS_DIR)/${::eco}_drc.rpt
set rerouted [chn_reroute $drc_report]
chn_extract ${::eco}_routed
chn_slack "After routing"
chn_paths routed
chn_save route

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The repair may change only the ECO's own cells, so that every released
# cell keeps its cell and place.
proc chn_repair_scope {new_names} {
  set count 0
  foreach inst [$::block getInsts] {
    set own [dict exists $new_names [$inst getName]]
    $inst setDoNotTouch [expr {!$own}]
    incr count $own
  }
  utl::info FLW 969 "$count cells of the ECO may be repaired."
}

# Only if the ECO left a path below release 1.0's worst. The repair sizes
# and buffers those paths, and its cells are legalized with the rest locked,
# as above.
set setup_after [chn_regs_slack]
set hold_after [worst_slack -min]
utl::info FLW 970 [format "Register read paths: %.3f ns at the slow corner after routing." $setup_after]
if {$setup_after < $setup_margin || $hold_after < 0} {
  set ::touched {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup_after < $setup_margin} {
    chn_repair_scope $new_names
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_cell_moves \
      -skip_placing_again -verbose
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
  }
  if {$hold_after < 0} {
    repair_timing -hold -hold_margin 0 -verbose
  }
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set statuses $name [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    } else {
      chn_touch_inst $inst
    }
  }
  incr rerouted [chn_reroute $drc_report]
  chn_extract ${::eco}_repaired
  chn_slack "After repair"
  chn_save repair
}
check_antennas -report_file $::env(REPORTS_DIR)/${::eco}_antennas.log

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Released fill cells return where no cell now stands, and the gaps left by
# the new and removed cells get fill of their own.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $released $name] && [dict get $released $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  dict lappend changed_boxes $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name cell x y orient
  set master [$db findMaster $cell]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $changed_boxes $y]} {
    foreach box [dict get $changed_boxes $y] {
      if {[lindex $box 0] < $right && $x < [lindex $box 1]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 966 "$restored of [llength $fillers] fill cells kept their places."
filler_placement -prefix [string toupper $::eco]_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
chn_extract ${::eco}_after
chn_slack "After the ECO"
utl::info FLW 970 [format "Register read paths: %.3f ns at the slow corner after the ECO." [chn_regs_slack]]
chn_paths after
utl::info FLW 967 "$rerouted nets were routed again in all."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
