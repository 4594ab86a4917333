# =============================================================================
# views_abstract.tcl  LEF abstract of the final layout
# =============================================================================

read_db $::env(VIEWS_DB)

set full_lef $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef

# -----------------------------------------------------------------------------
# Obstructions on Metal1 to Metal5 only
# -----------------------------------------------------------------------------
# The TopMetal1 straps are the supply pins, and the chip grid lands its vias
# on them from TopMetal2, so TopMetal1 gets no obstruction over the die.
set source [open $full_lef r]
set target [open $::env(VIEWS_LEF) w]
set in_obs 0
set skip_layer 0
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip_layer [expr {$layer eq "TopMetal1"}]
    incr dropped $skip_layer
  }
  if {!$skip_layer} {
    puts $target $line
  }
}
close $source
close $target

if {$dropped != 1} {
  error "expected one TopMetal1 obstruction in $full_lef, found $dropped"
}
file delete $full_lef
