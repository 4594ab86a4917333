# =============================================================================
# views_netlist.tcl  Netlist of the final layout
# =============================================================================

read_db $::env(VIEWS_DB)

# Cells without a signal pin (fill, decap, tap) are left out. The antenna
# diodes stay, because they load their nets and the parasitics name them.
set physical {}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { $instance getMaster }]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
