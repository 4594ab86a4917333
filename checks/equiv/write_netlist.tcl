# =============================================================================
# write_netlist.tcl  Layout netlist, and a copy without scan outputs
# =============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)

# -----------------------------------------------------------------------------
# Copy without the inserted outputs
# -----------------------------------------------------------------------------
# The ports go from the database in memory only. Their nets stay, driven by
# the chain ends, as internal wires of the copy.
set block [ord::get_db_block]
foreach port $::env(REMOVED_OUTPUTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
      if {[$bterm getIoType] ne "OUTPUT"} {
        utl::error FLW 981 "Port $name is no output."
      }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    utl::error FLW 980 "The layout has no port $port."
  }
  utl::info FLW 982 "Removed $removed bits of $port from the copy."
}

write_verilog $::env(COPY_NETLIST)
