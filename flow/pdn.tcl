# =============================================================================
# pdn.tcl  Power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Metal1 rails under the rows, joined by stacked vias to TopMetal1 straps
# that also serve as the block's supply pins. TopMetal2 belongs to the chip
# grid and carries nothing here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# straps cross those columns inside each macro and reach the TopMetal1
# straps above.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_cells [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
