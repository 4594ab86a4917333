# =============================================================================
# views_abstract.tcl  LEF abstract of the final layout
# =============================================================================

read_db $::env(VIEWS_DB)

set full_lef $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef

# -----------------------------------------------------------------------------
# TopMetal1 obstruction around the supply pins
# -----------------------------------------------------------------------------
# The TopMetal1 straps are the supply pins, and the chip grid lands its vias
# on them from TopMetal2. TopMetal1 is blocked everywhere else, because the
# via pads at the strap ends reach past the pin shapes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no supply pin on TopMetal1"
}

# The die is cut into columns at every strap edge, and each column is
# blocked where no strap covers it.
set edges [list [$die xMin] [$die xMax]]
foreach strap $straps {
  lassign $strap x1 y1 x2 y2
  lappend edges $x1 $x2
}
set edges [lsort -integer -unique $edges]
set blocked {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covers {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$x1 <= $left && $x2 >= $right} {
      lappend covers [list $y1 $y2]
    }
  }
  set bottom [$die yMin]
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover y1 y2
    if {$y1 > $bottom} {
      lappend blocked [list $left $bottom $right $y1]
    }
    set bottom [expr {max($bottom, $y2)}]
  }
  if {$bottom < [$die yMax]} {
    lappend blocked [list $left $bottom $right [$die yMax]]
  }
}

proc microns {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::units}]] 0] .
}

# -----------------------------------------------------------------------------
# Abstract with the new TopMetal1 obstruction
# -----------------------------------------------------------------------------
set source [open $full_lef r]
set target [open $::env(VIEWS_LEF) w]
set in_obs 0
set skip_layer 0
set replaced 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
    set skip_layer [expr {$layer eq "TopMetal1"}]
    if {$skip_layer} {
      incr replaced
      puts $target $line
      foreach box $blocked {
        puts $target "$indent RECT  [join [lmap value $box { microns $value }]] ;"
      }
      continue
    }
  }
  if {!$skip_layer} {
    puts $target $line
  }
}
close $source
close $target

if {$replaced != 1} {
  error "expected one TopMetal1 obstruction in $full_lef, found $replaced"
}
file delete $full_lef
puts "TopMetal1 obstruction: [llength $blocked] rectangles around [llength $straps] supply straps"
