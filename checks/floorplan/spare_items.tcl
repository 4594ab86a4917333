# =============================================================================
# spare_items.tcl  Spare clusters against the release 3.1 plan
# =============================================================================

# Sourced after layout.tcl. CHECK_SLICE_SITES names the slice site list of
# the placement step.

# Cluster contents: kind, cell and count. Clusters in the south-east corner
# add the cfg_clk pair. The flip-flop is the design's own scan flip-flop,
# with a reset and no inverted output.
set spare_mix {
  flop      sg13g2_sdfrbpq_1      2
  buf8      sg13g2_buf_8          1
  delay     sg13g2_dlygate4sd3_1  2
  inv       sg13g2_inv_1          2
  diode     sg13g2_antennanp      2
  mux2      sg13g2_mux2_1         1
  xor2      sg13g2_xor2_1         1
  a22oi     sg13g2_a22oi_1        1
  a21oi     sg13g2_a21oi_1        1
  o21ai     sg13g2_o21ai_1        1
  nand2     sg13g2_nand2_1        2
  nor2      sg13g2_nor2_1         2
  buf2      sg13g2_buf_2          1
  tie       sg13g2_tielo          5
}
set register_mix {
  cfg_flop  sg13g2_sdfrbpq_1      2
}
set cluster_count       85
set register_clusters   2
set spare_reach         100.0
set tie_fanout          8
set spare_halo          40.0
set spare_chain_count   10
set register_chain      9

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $ax1 > $bx0 + 1e-6 && $ay0 < $by1 - 1e-6 && $ay1 > $by0 + 1e-6}
}

proc such_as {problems} {
  if {![llength $problems]} {
    return ""
  }
  set count [llength $problems]
  return "; $count [expr {$count == 1 ? "fault" : "faults"}], such as [join [lrange $problems 0 2] {; }]"
}

# -----------------------------------------------------------------------------
# Spare cells by cluster
# -----------------------------------------------------------------------------
lassign [microns [$block getCoreArea]] spare_core_x0 spare_core_y0
set spares {}
set stray_spares {}
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_c\d\d)_([a-z0-9_]+)_(\d+)$} $name -> cluster kind index]} {
    lappend stray_spares $name
    continue
  }
  dict lappend spares $cluster [list $kind $inst]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr spare_cells
}

# The south-east corner lies east of the south macro row's last halo and
# below the band.
set corner_west  $spare_core_x0
set band_bottom  $spare_core_y0
set macro_halos  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lappend macro_halos [list [expr {$x0 - $spare_halo}] [expr {$y0 - $spare_halo}] \
                            [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
  if {$y0 - $spare_core_y0 < 1.0} {
    set corner_west [expr {max($corner_west, $x1 + $spare_halo)}]
    set band_bottom [expr {max($band_bottom, $y1 + $spare_halo)}]
  }
}

# -----------------------------------------------------------------------------
# Count and mix
# -----------------------------------------------------------------------------
set complete {}
set corner_clusters 0
set problems {}
foreach name [lsort [dict keys $spares]] {
  set members [dict get $spares $name]
  set box {}
  foreach member $members {
    lassign [microns [[lindex $member 1] getBBox]] x0 y0 x1 y1
    if {![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                    [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
  }
  lassign [box_centre $box] centre_x centre_y
  set corner [expr {$centre_x >= $corner_west && $centre_y < $band_bottom}]
  set mix $spare_mix
  if {$corner} {
    lappend mix {*}$register_mix
    incr corner_clusters
  }

  set found {}
  set faults {}
  foreach member $members {
    lassign $member kind inst
    dict lappend found $kind $inst
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "[$inst getName] unplaced"
    }
  }
  foreach {kind cell count} $mix {
    set insts [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $insts] != $count} {
      lappend faults "[llength $insts] $kind, not $count"
    }
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $cell} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    dict unset found $kind
  }
  foreach kind [dict keys $found] {
    lappend faults "unplanned $kind"
  }
  if {[llength $faults]} {
    lappend problems "$name: [join $faults {, }]"
  } else {
    dict set complete $name [list $centre_x $centre_y $box]
  }
}
for {set index 0} {$index < $cluster_count} {incr index} {
  if {![dict exists $spares [format spare_c%02d $index]]} {
    lappend problems "[format spare_c%02d $index] missing"
  }
}
foreach name $stray_spares {
  lappend problems "$name belongs to no cluster"
}
if {$corner_clusters < $register_clusters} {
  lappend problems "$corner_clusters clusters in the south-east corner"
}
report spare_clusters [expr {[dict size $spares] == $cluster_count && [dict size $complete] == $cluster_count
                             && ![llength $problems]}] \
  [format "%d clusters (%d expected), %d complete, %d in the south-east corner with cfg_clk flip-flops, %d cells of %.0f um2%s" \
     [dict size $spares] $cluster_count [dict size $complete] $corner_clusters $spare_cells $spare_area \
     [such_as $problems]]

# -----------------------------------------------------------------------------
# Pitch rule
# -----------------------------------------------------------------------------
# Every placed standard cell, spares and fill aside, has the centre of a
# complete cluster's box within spare_reach along each axis. Clusters are
# filed in bins of spare_reach, so that a cell looks only at its own bin.
set bins {}
dict for {name entry} $complete {
  lassign $entry centre_x centre_y
  set column_low  [expr {int(floor(($centre_x - $spare_reach) / $spare_reach))}]
  set column_high [expr {int(floor(($centre_x + $spare_reach) / $spare_reach))}]
  set row_low     [expr {int(floor(($centre_y - $spare_reach) / $spare_reach))}]
  set row_high    [expr {int(floor(($centre_y + $spare_reach) / $spare_reach))}]
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      dict lappend bins $column,$row [list $name $centre_x $centre_y]
    }
  }
}

set checked 0
set far {}
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[string match spare_c* [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [box_centre [microns [$inst getBBox]]] x y
  incr checked
  set key [expr {int(floor($x / $spare_reach))}],[expr {int(floor($y / $spare_reach))}]
  set nearest ""
  foreach candidate [expr {[dict exists $bins $key] ? [dict get $bins $key] : {}}] {
    lassign $candidate name centre_x centre_y
    set distance [expr {max(abs($x - $centre_x), abs($y - $centre_y))}]
    if {$distance <= $spare_reach + 1e-6 && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
      set nearest_cluster $name
    }
  }
  if {$nearest eq ""} {
    set nearest_cluster "no cluster"
    dict for {name entry} $complete {
      lassign $entry centre_x centre_y
      set distance [expr {max(abs($x - $centre_x), abs($y - $centre_y))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $name
      }
    }
    lappend far [list $nearest [format "%s at %.1f %.1f, %.1f um from %s" [$inst getName] $x $y \
                                  [expr {$nearest eq "" ? 0.0 : $nearest}] $nearest_cluster]]
  } elseif {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.1f %.1f to %s" [$inst getName] $x $y $nearest_cluster]
  }
}
set far [lmap entry [lsort -real -decreasing -index 0 $far] {lindex $entry 1}]
report spare_reach [expr {$checked > 0 && [dict size $complete] > 0 && ![llength $far]}] \
  [format "%d of %d placed cells within %.0f um of a complete cluster along each axis, farthest %.1f um (%s)%s" \
     [expr {$checked - [llength $far]}] $checked $spare_reach $worst $worst_cell [such_as $far]]

# -----------------------------------------------------------------------------
# Ties and open outputs
# -----------------------------------------------------------------------------
# Flip-flops have only D tied, and their other pins are checked with the
# scan chains.
set problems {}
set tied 0
set open_outputs 0
set tie_cells 0
set most_loads 0
dict for {name members} $spares {
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie"} {
      incr tie_cells
      set net [[$inst findITerm L_LO] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
      set most_loads [expr {max($most_loads, $loads)}]
      if {$loads > $tie_fanout} {
        lappend problems "[$inst getName] drives $loads pins"
      }
      continue
    }
    if {$kind in {flop cfg_flop}} {
      set inputs [list [$inst findITerm D]]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $inputs {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "$pin open"
        continue
      }
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]]
          || ![regexp "^${name}_tie_\\d+\$" [[lindex $drivers 0] getName]]
          || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
        lappend problems "$pin on [$net getName], not on a tie cell of $name"
        continue
      }
      incr tied
    }
    if {$kind in {flop cfg_flop}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        continue
      }
      incr open_outputs
    }
  }
}
report spare_ties [expr {[dict size $spares] > 0 && ![llength $problems]}] \
  [format "%d inputs tied to their own cluster's %d tie cells, at most %d pins a tie cell (limit %d), %d gate outputs open%s" \
     $tied $tie_cells $most_loads $tie_fanout $open_outputs [such_as $problems]]

# -----------------------------------------------------------------------------
# Slice sites and halos
# -----------------------------------------------------------------------------
# A slice register's box at its scripted site, filed in 20 um columns
set problems {}
set site_boxes {}
set site_count 0
set sites_path [expr {[info exists ::env(CHECK_SLICE_SITES)] ? $::env(CHECK_SLICE_SITES) : ""}]
if {![file readable $sites_path]} {
  lappend problems "no slice site list at '$sites_path'"
} else {
  set channel [open $sites_path r]
  gets $channel
  while {[gets $channel line] >= 0} {
    # The names keep their escapes, so the line is not read as a list.
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\S+\s+\S+\s*$} $line -> name x y]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "slice site of $name, which the layout lacks"
      continue
    }
    set master [$inst getMaster]
    set box [list $x $y [expr {$x + double([$master getWidth]) / $dbu}] [expr {$y + double([$master getHeight]) / $dbu}]]
    for {set column [expr {int($x / 20.0)}]} {$column <= int([lindex $box 2] / 20.0)} {incr column} {
      dict lappend site_boxes $column [list $name $box]
    }
    incr site_count
  }
  close $channel
  if {!$site_count} {
    lappend problems "no slice site in $sites_path"
  }
}

set checked 0
dict for {name members} $spares {
  foreach member $members {
    set inst [lindex $member 1]
    set box [microns [$inst getBBox]]
    incr checked
    foreach halo_box $macro_halos {
      if {[overlaps $box $halo_box]} {
        lappend problems "[$inst getName] in a macro halo"
        break
      }
    }
    set hits {}
    for {set column [expr {int([lindex $box 0] / 20.0)}]} {$column <= int([lindex $box 2] / 20.0)} {incr column} {
      foreach site [expr {[dict exists $site_boxes $column] ? [dict get $site_boxes $column] : {}}] {
        if {[overlaps $box [lindex $site 1]]} {
          lappend hits [lindex $site 0]
        }
      }
    }
    foreach site [lsort -unique $hits] {
      lappend problems "[$inst getName] on the slice site of $site"
    }
  }
}
report spare_sites [expr {$checked > 0 && ![llength $problems]}] \
  [format "%d spare cells clear of %d slice sites and of the %.0f um halos%s" $checked $site_count $spare_halo \
     [such_as $problems]]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set spare_flops {}
dict for {name members} $spares {
  foreach member $members {
    lassign $member kind inst
    if {$kind in {flop cfg_flop}} {
      dict set spare_flops [$inst getName] [list $kind $inst]
    }
  }
}

set problems {}
set chain_of {}
set register_tail {}
for {set chain 0} {$chain < $spare_chain_count} {incr chain} {
  lassign [trace_chain $chain chain_of] order ended problem
  if {!$ended} {
    lappend problems $problem
  }
  if {$chain == $register_chain} {
    set first [lsearch [lmap inst $order {clock_of $inst}] cfg_clk]
    if {$first >= 0} {
      set register_tail [lmap inst [lrange $order $first end] {$inst getName}]
    }
  }
}
set chained 0
set scan_enables 0
dict for {name entry} $spare_flops {
  lassign $entry kind inst
  if {![dict exists $chain_of $name]} {
    lappend problems "$name in no chain"
  } elseif {$kind eq "cfg_flop" && $name ni $register_tail} {
    lappend problems "$name is not in the cfg_clk end of chain $register_chain"
  } elseif {$kind eq "flop" && $name in $register_tail} {
    lappend problems "$name is in the cfg_clk end of chain $register_chain"
  } else {
    incr chained
  }
  set enable [$inst findITerm SCE]
  lassign [source_of [$enable getNet]] source_kind object source
  if {$source_kind ne "port" || $source ne "scan_en"} {
    lappend problems "$name/SCE from $source_kind $source"
  } else {
    incr scan_enables
  }
}
foreach tail_name $register_tail {
  if {[clock_of [$block findInst $tail_name]] ne "cfg_clk"} {
    lappend problems "$tail_name on [clock_of [$block findInst $tail_name]] in the cfg_clk end of chain $register_chain"
    break
  }
}
report spare_scan [expr {[dict size $spare_flops] > 0 && ![llength $problems]}] \
  [format "%d of %d spare flip-flops in the chains, SCE of %d from scan_en, %d flip-flops in the cfg_clk end of chain %d%s" \
     $chained [dict size $spare_flops] $scan_enables [llength $register_tail] $register_chain [such_as $problems]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# An SRAM group is the root net of its clock pins and the nets from there
# down to its capture registers. A capture register takes its D straight from
# an SRAM output. Before the tree, the clock port's own net holds every pin,
# so it counts as no group.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set group_roots {}
set group_nets {}
set capture_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [port_driven $net] eq ""} {
      dict set group_roots [$net getName] 1
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
          lappend capture_clocks [[[$load getInst] findITerm CLK] getNet]
        }
      }
    }
  }
}
foreach net [lsort -unique $capture_clocks] {
  if {$net eq "NULL" || [port_driven $net] ne ""} continue
  set path {}
  while {$net ne "NULL" && ![dict exists $group_roots [$net getName]] && [port_driven $net] eq ""} {
    lappend path [$net getName]
    set driver [tree_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # A group that never meets an SRAM clock net is its leaf net alone
  if {$net eq "NULL" || ![dict exists $group_roots [$net getName]]} {
    set path [lrange $path 0 0]
  }
  foreach name $path {
    dict set group_nets $name 1
  }
}

set problems {}
set clocked 0
set deepest 0
dict for {name entry} $spare_flops {
  lassign $entry kind inst
  set wanted [expr {$kind eq "cfg_flop" ? "cfg_clk" : "clk"}]
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  set levels 0
  set fault ""
  if {$net ne "NULL" && [dict exists $group_roots [$net getName]]} {
    set fault "on the SRAM clock net [$net getName]"
  }
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "unclocked"
      break
    }
    if {[dict exists $group_nets [$net getName]]} {
      set fault "on the SRAM capture group net [$net getName]"
      break
    }
    set port [port_driven $net]
    if {$port ne ""} {
      if {$port ne $wanted} {
        set fault "clocked from $port"
      } elseif {$inversions % 2} {
        set fault "on the falling edge of $port"
      }
      break
    }
    set driver [tree_driver $net]
    if {$driver eq ""} {
      set fault "on the undriven net [$net getName]"
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[[$driver getInst] findITerm GCLK] ne "NULL"} {
      set fault "behind the clock gate [[$driver getInst] getName]"
      break
    }
    # The cfg_clk tree pads its groups with delay cells, which are buffers
    # of the free-running tree.
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set fault "behind $cell [[$driver getInst] getName]"
      break
    }
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    }
    incr levels
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$fault ne ""} {
    lappend problems "$name $fault"
  } else {
    incr clocked
    set deepest [expr {max($deepest, $levels)}]
  }
}
report spare_clocks [expr {[dict size $spare_flops] > 0 && ![llength $problems]}] \
  [format "%d of %d spare flip-flops on their clock port through buffers, inverters and delay cells only (up to %d levels), none on an SRAM group (%d root nets, %d group nets)%s" \
     $clocked [dict size $spare_flops] $deepest [dict size $group_roots] [dict size $group_nets] [such_as $problems]]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# A domain's reset is the source behind the reset tree that clears most of
# that clock's other flip-flops. Flip-flops without a reset have it tied
# off and are left out.
set reset_counts {}
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} continue
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  lassign [source_of [$reset getNet]] kind object source
  if {$kind eq "tie"} continue
  dict incr reset_counts [list [clock_of $inst] $source]
}
set domain_resets {}
foreach clock {clk cfg_clk} {
  set best ""
  set best_count 0
  dict for {key count} $reset_counts {
    if {[lindex $key 0] eq $clock && $count > $best_count} {
      set best [lindex $key 1]
      set best_count $count
    }
  }
  dict set domain_resets $clock $best
}

set problems {}
set reset_count 0
dict for {name entry} $spare_flops {
  lassign $entry kind inst
  set clock [expr {$kind eq "cfg_flop" ? "cfg_clk" : "clk"}]
  set reset [$inst findITerm RESET_B]
  set source [expr {[$reset getNet] eq "NULL" ? "nothing" : [lindex [source_of [$reset getNet]] 2]}]
  if {$source ne [dict get $domain_resets $clock] || $source eq ""} {
    lappend problems "$name reset from $source, not from $clock's [dict get $domain_resets $clock]"
  } else {
    incr reset_count
  }
}
report spare_resets [expr {[dict size $spare_flops] > 0 && ![llength $problems]}] \
  [format "%d of %d spare flip-flops reset from their domain's reset (clk: %s, cfg_clk: %s)%s" \
     $reset_count [dict size $spare_flops] [dict get $domain_resets clk] [dict get $domain_resets cfg_clk] \
     [such_as $problems]]

# -----------------------------------------------------------------------------
# Version tie cells
# -----------------------------------------------------------------------------
# Each version bit has a high and a low tie cell, and exactly one of the two
# drives the bit's read gate, so that a version change is a Metal1 and via
# change.
set problems {}
set bits {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_regs\.u_version\.gen_bit\[(\d+)\]\.u_tie_(high|low)$} $name -> bit value]} continue
  set cell [[$inst getMaster] getName]
  if {$cell ne [expr {$value eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]} {
    lappend problems "$name is $cell"
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  dict set bits $bit $value $loads
}
set driven 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $bits $bit high] || ![dict exists $bits $bit low]} {
    lappend problems "bit $bit lacks a tie cell"
    continue
  }
  set high [dict get $bits $bit high]
  set low  [dict get $bits $bit low]
  if {!(($high == 1 && $low == 0) || ($high == 0 && $low == 1))} {
    lappend problems "bit $bit has $high loads on its high tie and $low on its low tie"
  } else {
    incr driven
  }
}
report version_ties [expr {$driven == 8 && ![llength $problems]}] \
  [format "%d of 8 version bits on one of their two kept tie cells%s" $driven [such_as $problems]]
