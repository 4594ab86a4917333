# =============================================================================
# reset_tree.tcl  Buffer tree of the synchronized core reset
# =============================================================================

source [file join [file dirname [info script]] buffer_tree.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_fanout 8

# -----------------------------------------------------------------------------
# Core reset net
# -----------------------------------------------------------------------------
# The synchronized reset is the output of the core reset synchronizer's
# wrapper (its test bypass) that reaches the most reset pins, through the
# buffers that synthesis and the early repairs put on it.
set reset_net "NULL"
set reset_pins 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset_sync.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pins 0
    foreach end [chn_buffered_loads [$iterm getNet] cells] {
      set mterm [[lindex $end 0] getMTerm]
      if {$mterm ne "NULL" && [$mterm getName] eq "RESET_B"} {
        incr pins
      }
    }
    if {$pins > $reset_pins} {
      set reset_net  [$iterm getNet]
      set reset_pins $pins
      set driver     $inst
    }
  }
}
if {$reset_pins <= $tree_fanout} {
  utl::error FLW 955 "No output of u_core_reset_sync drives more than $tree_fanout reset pins."
}
set reset_inverted [chn_unbuffer $reset_net core_reset removed]
utl::info FLW 956 "Core reset [$reset_net getName] from [$driver getName] reaches $reset_pins reset pins,\
  after $removed buffers and inverters were taken out."

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The upper levels span hundreds of microns, so they get stronger buffers.
set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set top [chn_buffer_tree $reset_net core_reset $tree_fanout $cells]
if {$reset_inverted ne "NULL"} {
  utl::warn FLW 957 "[llength [$reset_inverted getITerms]] loads take the core reset inverted."
  chn_buffer_tree $reset_inverted core_reset_inverted $tree_fanout $cells
}

# The synchronizer and its bypass move to the centre of the top buffers,
# so that the first level of the tree is as short as the rest. Detailed
# placement legalizes them.
set x 0.0
set y 0.0
foreach buffer $top {
  lassign [chn_center $buffer $dbu] buffer_x buffer_y
  set x [expr {$x + $buffer_x / [llength $top]}]
  set y [expr {$y + $buffer_y / [llength $top]}]
}
foreach inst [$block getInsts] {
  if {![string match u_core_reset_sync.* [$inst getName]]} continue
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
}
