# =============================================================================
# layout.tcl  Layout reading and netlist queries for the layout checks
# =============================================================================

set failures 0
proc report {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Output ports and input pins that a net reaches through buffers, inverters
# and delay cells
proc reached {net} {
  set ports {}
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  list $ports $found
}

# What drives a net behind repeaters and clock gates: kind, object, name.
# Answers are kept, because the clock nets reach every flip-flop.
proc source_of {net} {
  global sources
  if {[info exists sources($net)]} {
    return $sources($net)
  }
  set start $net
  set found [list none "" ""]
  while {$net ne "NULL"} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver ne ""} {
      set found [list port $driver [$driver getName]]
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $cell]} {
      set found [list tie $inst $cell]
      break
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SCE] ne "NULL"} {
      set found [list register $inst [$inst getName]]
      break
    } else {
      set found [list logic $inst [$inst getName]]
      break
    }
  }
  set sources($start) $found
  return $found
}

proc clock_of {inst} {
  lindex [source_of [[$inst findITerm CLK] getNet]] 2
}

# The flip-flops of one chain from scan_in to scan_out, whether it reached
# scan_out, and the fault that stopped it. Flip-flops met before, in this
# chain or another, are kept in the dict named by seen_name.
proc trace_chain {chain seen_name} {
  global block
  upvar $seen_name seen
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    return [list {} 0 "chain $chain has no scan ports"]
  }
  set net [$scan_in getNet]
  set order {}
  while {1} {
    lassign [reached $net] ports pins
    set at_port [expr {"scan_out\[$chain\]" in $ports}]
    set next {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
      }
    }
    if {![llength $next] && $at_port} {
      return [list $order 1 ""]
    }
    if {[llength $next] != 1} {
      return [list $order 0 "chain $chain forks or stops after [llength $order] flip-flops"]
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      return [list $order 0 "chain $chain meets [$inst getName] twice"]
    }
    dict set seen [$inst getName] $chain
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $order 0 "chain $chain stops at [$inst getName]"]
    }
  }
}
