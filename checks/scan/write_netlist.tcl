# =============================================================================
# write_netlist.tcl  Layout database to a Verilog netlist
# =============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
