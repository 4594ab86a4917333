# =============================================================================
# scan_swap.tcl  Every flip-flop to the kit's scan flip-flop
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "The port scan_en drives no net."
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------
# A flip-flop has CLK, D and a Q output and no SCE pin. Its twin carries the
# same name with sg13g2_s in front, which adds SCD and SCE and keeps the
# reset.
proc chn_has_pins {master names} {
  foreach name $names {
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
  }
  return 1
}

set twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[dict exists $twins $cell]} continue
  if {![chn_has_pins $master {CLK D}] || [chn_has_pins $master SCE]} continue
  if {![chn_has_pins $master Q] && ![chn_has_pins $master Q_N]} continue
  regsub {^sg13g2_} $cell sg13g2_s twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![chn_has_pins $twin {SCD SCE RESET_B}]} {
    utl::error FLW 911 "Flip-flop cell $cell has no scan twin with a reset."
  }
  dict set twins $cell $twin
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan cell has more pins, which swapMaster refuses, so each flip-flop
# is made anew under its own name with its own connections. This runs
# before placement, so there is no location to keep. SCD stays open until
# the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $twins $cell]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twins $cell] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flip-flops to scan flip-flops."
