# =============================================================================
# check_floorplan.tcl  Placed layout against the floorplan and scan plan
# =============================================================================
#
# Environment: CHECK_LAYOUT (placed .def or .odb), CHECK_OUTLINE (the
# outline derivation of the floorplan step), CHECK_CONFIG (flow/config.mk),
# CHECK_SLICE_SITES (the slice site list of the placement step).

set halo               40.0
set utilization_target 0.63
set utilization_slack  0.01
set aspect_target      3.0
set aspect_slack       0.15
set se_free_edge       300.0
set die_area_min       4.670e6
set die_area_max       4.677e6
set chain_count        10
set chain_spread       3
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1
set chip_grid_layer    TopMetal2
set tolerance          1.0

set north_row {echo0 echo1 echo2 echo3 fifo}
set south_row {echo4 echo5 replica echo6 echo7}

# Flow settings, for the fixed outline and the routing layers
set settings {}
if {[info exists ::env(CHECK_CONFIG)] && [file readable $::env(CHECK_CONFIG)]} {
  set channel [open $::env(CHECK_CONFIG) r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

source [file join [file dirname [info script]] layout.tcl]

lassign [microns [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# -----------------------------------------------------------------------------
# Macros by role
# -----------------------------------------------------------------------------
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
    continue
  }
  set name [$inst getName]
  if {[regexp {gen_buffer\\?\[(\d+)\\?\]} $name -> index]} {
    dict set macros echo$index $inst
  } elseif {[string match *u_fifo* $name]} {
    dict set macros fifo $inst
  } elseif {[string match *u_store* $name]} {
    dict set macros replica $inst
  } else {
    dict set macros unknown$name $inst
  }
}
set missing [lmap role [concat $north_row $south_row] {
  expr {[dict exists $macros $role] ? [continue] : $role}
}]
set extra [lsearch -all -inline -glob [dict keys $macros] unknown*]
report macros_found [expr {![llength $missing] && ![llength $extra] && [dict size $macros] == 10}] \
  "[dict size $macros] macros; missing {$missing}; unplanned {$extra}"
if {[llength $missing]} {
  puts "Macro roles are missing, so the floorplan items cannot run."
  exit 1
}
foreach role [dict keys $macros] {
  dict set boxes $role [microns [[dict get $macros $role] getBBox]]
}

# Macro and halo boxes, clipped to the core
set halo_boxes {}
dict for {role box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend halo_boxes [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
                           [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set north_width $halo
foreach role $north_row {
  set north_width [expr {$north_width + [lindex [dict get $boxes $role] 2] - [lindex [dict get $boxes $role] 0] + $halo}]
}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set aspect   [expr {$core_width / $core_height}]
set row_bound [expr {$core_width <= $north_width + $tolerance
                     || $core_x1 - ([lindex [dict get $boxes echo7] 2] + $halo) <= $se_free_edge + $tolerance}]

# The outline is fixed in the flow settings at RTL freeze; the layout must
# have exactly that die and core, and the die area must be the
# specification's.
set fixed_problems {}
foreach {name found} [list DIE_AREA [list $die_x0 $die_y0 $die_x1 $die_y1] \
                           CORE_AREA [list $core_x0 $core_y0 $core_x1 $core_y1]] {
  if {![dict exists $settings $name] || [llength [dict get $settings $name]] != 4} {
    lappend fixed_problems "$name is not fixed in the flow settings"
  } elseif {[lmap value [dict get $settings $name] {format %.2f $value}] ne [lmap value $found {format %.2f $value}]} {
    lappend fixed_problems "$name is {$found} in the layout, {[dict get $settings $name]} in the settings"
  }
}
report outline [expr {![llength $fixed_problems]
                      && $die_area >= $die_area_min && $die_area <= $die_area_max
                      && $core_width >= $north_width - $tolerance
                      && (abs($aspect - $aspect_target) <= $aspect_slack || ($aspect > $aspect_target && $row_bound))}] \
  [format "die %.0f um2 (goal %.0f to %.0f), core %.2f x %.2f um, %.2f:1, north row %.2f um; %s" \
     $die_area $die_area_min $die_area_max $core_width $core_height $aspect $north_width \
     [expr {[llength $fixed_problems] ? [join $fixed_problems "; "] : "the fixed outline of the flow settings"}]]

# -----------------------------------------------------------------------------
# Utilization at the start
# -----------------------------------------------------------------------------
# The union of the macros and halos by cutting the core at every box edge
set xs [lsort -real -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $halo_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set free_area [expr {$core_width * $core_height - $blocked}]

set outline {}
if {[info exists ::env(CHECK_OUTLINE)] && [file readable $::env(CHECK_OUTLINE)]} {
  set channel [open $::env(CHECK_OUTLINE) r]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 2} {
      dict set outline [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
}
# The spare clusters are placed after the floorplan step, so their area is
# added to that step's cell area.
set placed_area 0.0
set spare_area  0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match spare_c* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
if {![dict exists $outline cell_area_um2] || ![dict exists $outline core_area]} {
  report utilization no "the outline derivation is missing or unreadable"
} else {
  set start [expr {([dict get $outline cell_area_um2] + $spare_area) / $free_area}]
  set same_core [expr {[lmap value [dict get $outline core_area] {format %.2f $value}]
                       eq [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.2f $value}]}]
  set derived [expr {[dict exists $outline derived_core_area]
                     ? "derived from this netlist: core {[dict get $outline derived_core_area]}" : "no derived outline"}]
  # The outline was sized to the target on the frozen netlist and is fixed
  # in the flow settings since, so a later netlist must only fit it: a
  # smaller one leaves the core emptier and changes nothing else.
  report utilization [expr {$same_core && $start <= $utilization_target + $utilization_slack}] \
    [format "%.1f%% of %.0f um2 free at the start, spares' %.0f um2 included (target %.0f%% at the freeze, at most %.0f%% since), %.1f%% placed; outline of this core: %s; %s" \
       [expr {100 * $start}] $free_area $spare_area [expr {100 * $utilization_target}] \
       [expr {100 * ($utilization_target + $utilization_slack)}] \
       [expr {100 * $placed_area / $free_area}] [expr {$same_core ? "yes" : "no"}] $derived]
}

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------
set problems {}
foreach row {north south} roles [list $north_row $south_row] {
  set expected_x [expr {$core_x0 + $halo}]
  foreach role $roles {
    lassign [dict get $boxes $role] x0 y0 x1 y1
    if {$row eq "north" && abs($y1 - $core_y1) > $tolerance} {
      lappend problems "$role is not against the north edge"
    }
    if {$row eq "south" && abs($y0 - $core_y0) > $tolerance} {
      lappend problems "$role is not against the south edge"
    }
    if {$role eq "echo6"} {
      if {$x0 < $expected_x - $tolerance} {
        lappend problems [format "channel before echo6 is %.2f um" [expr {$x0 - $expected_x + $halo}]]
      }
    } elseif {abs($x0 - $expected_x) > $tolerance} {
      lappend problems [format "%s starts at %.2f, not %.2f" $role $x0 $expected_x]
    }
    set expected_x [expr {$x1 + $halo}]
  }
}
set free_edge [expr {$core_x1 - ([lindex [dict get $boxes echo7] 2] + $halo)}]
if {$free_edge < $se_free_edge} {
  lappend problems [format "%.1f um of free south-east edge" $free_edge]
}
report macro_rows [expr {![llength $problems]}] \
  [format "%s; south-east free edge %.1f um" [expr {[llength $problems] ? [join $problems ", "] : "rows in order"}] $free_edge]

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------
# Pins of the north row face south and those of the south row face north,
# judged by where the signal pins lie in each macro.
set problems {}
foreach role [concat $north_row $south_row] {
  set inst [dict get $macros $role]
  lassign [dict get $boxes $role] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [microns [$iterm getBBox]]
    set sum [expr {$sum + ([lindex $pin 1] + [lindex $pin 3]) / 2.0}]
    incr count
  }
  set facing [expr {$sum / $count < ($y0 + $y1) / 2.0 ? "south" : "north"}]
  set wanted [expr {$role in $north_row ? "south" : "north"}]
  if {$facing ne $wanted} {
    lappend problems "$role ([$inst getOrient]) faces $facing"
  }
}
report macro_orientation [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems ", "] : "north row faces south, south row faces north"}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  foreach box $halo_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] x0 y0 x1 y1
  foreach box $halo_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      incr rows_inside
      break
    }
  }
}
report keep_outs [expr {![llength $intruders] && !$rows_inside}] \
  [format "%d cells and %d rows inside the %.0f um halos%s" [llength $intruders] $rows_inside $halo \
     [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set band_bottom 0.0
foreach role $south_row {
  set band_bottom [expr {max($band_bottom, [lindex [dict get $boxes $role] 3] + $halo)}]
}
set band_top $core_y1
foreach role $north_row {
  set band_top [expr {min($band_top, [lindex [dict get $boxes $role] 1] - $halo)}]
}
set channel_west [lindex [dict get $boxes replica] 2]
set channel_east [lindex [dict get $boxes echo6] 0]
set corner_west  [expr {[lindex [dict get $boxes echo7] 2] + $halo}]

proc port_group {name} {
  if {[string match adc_* $name]} {
    return formatter
  } elseif {[string match dl_* $name]} {
    return downlink
  } elseif {[regexp {^(cfg_|test_mode$|scan_)} $name]} {
    return corner
  } elseif {$name in {clk rst_n}} {
    return centre
  }
  return other
}

set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set group [port_group $name]
  dict incr counts $group
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set west  [expr {$x0 <= $die_x0 + $tolerance}]
  set east  [expr {$x1 >= $die_x1 - $tolerance}]
  set south [expr {$y0 <= $die_y0 + $tolerance}]
  switch $group {
    formatter { set good [expr {$west && $y >= $band_bottom && $y <= $band_top}] }
    downlink  { set good [expr {$east && $y >= $band_bottom && $y <= $band_top}] }
    corner    { set good [expr {$south && $x >= $corner_west}] }
    centre    { set good [expr {$south && $x >= $channel_west && $x <= $channel_east}] }
    default   { set good 0 }
  }
  if {!$good} {
    lappend misplaced [format "%s (%s) at %.1f %.1f" $name $group $x $y]
  }
}
report pin_sides [expr {![llength $misplaced]}] \
  [format "%s%s" [join [lmap {group count} $counts {format "%s %d" $group $count}] ", "] \
     [expr {[llength $misplaced] ? "; [llength $misplaced] misplaced, such as [lindex $misplaced 0]" : ""}]]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set non_scan [llength [lmap inst $cells {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
        && [$inst findITerm SCD] eq "NULL" ? $inst : [continue]}
}]]

set lengths {}
set in_chain {}
set chain_problems {}
set register_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain in_chain] order ended problem
  if {$problem ne ""} {
    lappend chain_problems $problem
  }
  lappend lengths [llength $order]
  if {!$ended || ![llength $order]} continue

  # The chain end: a reset, not a synchronizer's first stage
  set tail [lindex $order end]
  set reset [$tail findITerm RESET_B]
  set reset_source [expr {$reset eq "NULL" ? "none" : [lindex [source_of [$reset getNet]] 0]}]
  lassign [source_of [[$tail findITerm D] getNet]] kind driver
  set first_stage [expr {($kind eq "register" && [clock_of $driver] ne [clock_of $tail])
                         || ($kind eq "tie" && $reset_source eq "port")}]
  if {$reset_source in {tie none}} {
    lappend chain_problems "chain $chain ends on [$tail getName], which has no reset"
  }
  if {$first_stage} {
    lappend chain_problems "chain $chain ends on the synchronizer stage [$tail getName]"
  }

  # Neither end on an SRAM capture register, whose clock lags the mean
  # arrival that the scan ports are timed from by the read lead
  foreach {side flop} [list starts [lindex $order 0] ends $tail] {
    lassign [source_of [[$flop findITerm D] getNet]] kind driver
    if {$kind eq "logic" && [[$driver getMaster] isBlock]} {
      lappend chain_problems "chain $chain $side on the SRAM capture register [$flop getName]"
    }
  }

  # cfg_clk flip-flops only at the scan-out end
  set clocks [lmap inst $order {clock_of $inst}]
  set first_register [lsearch $clocks cfg_clk]
  if {$first_register >= 0} {
    lappend register_chains $chain
    if {[lsearch -not [lrange $clocks $first_register end] cfg_clk] >= 0} {
      lappend chain_problems "chain $chain mixes clk flip-flops among its cfg_clk ones"
    }
  }
}
set missing [expr {[dict size $scan_flops] - [dict size $in_chain]}]
if {$missing} {
  lappend chain_problems "$missing scan flip-flops in no chain"
}
if {$non_scan} {
  lappend chain_problems "$non_scan flip-flops without scan"
}
if {[llength $register_chains] > 1} {
  lappend chain_problems "cfg_clk flip-flops in chains $register_chains"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $chain_spread} {
  lappend chain_problems "lengths differ by $spread"
}

# Every scan enable comes from scan_en
set stray 0
dict for {name inst} $scan_flops {
  lassign [source_of [[$inst findITerm SCE] getNet]] kind object source
  if {$kind ne "port" || $source ne "scan_en"} {
    incr stray
  }
}
if {$stray} {
  lappend chain_problems "$stray scan enables not from scan_en"
}
report scan_chains [expr {![llength $chain_problems]}] \
  [format "lengths %s; cfg_clk at the end of chain %s%s" [join $lengths " "] \
     [expr {[llength $register_chains] ? [join $register_chains ","] : "none"}] \
     [expr {[llength $chain_problems] ? "; [join $chain_problems {; }]" : ""}]]

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] spare_items.tcl]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set problems {}
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  lappend problems "MAX_ROUTING_LAYER is not set"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $top_signal_layer} {
  lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend problems "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_grid_layer} {
        lappend problems "[$net getName] has wires on $chip_grid_layer"
        break
      }
    }
  }
}
set problems [lsort -unique $problems]
report routing_layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "]
         : "signals up to $top_signal_layer, supply pins on $supply_pin_layer, nothing on $chip_grid_layer"}]

puts [format "%d of the items failed." $failures]
exit [expr {$failures ? 1 : 0}]
