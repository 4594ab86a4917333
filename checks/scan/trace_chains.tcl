# =============================================================================
# trace_chains.tcl  Scan chains traced through a gate netlist
# =============================================================================
#
# tclsh trace_chains.tcl NETLIST CHAIN_FILE

set chain_count 10

lassign $argv netlist_file chain_file
if {$netlist_file eq "" || $chain_file eq ""} {
  puts "FAIL trace      usage: trace_chains.tcl NETLIST CHAIN_FILE"
  exit 1
}

set failures 0
proc report {passed item detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
set channel [open $netlist_file r]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text

set keywords {module endmodule input output inout wire reg supply0 supply1 tri}
# Escaped names end at white space, which is trimmed so that a name reads
# the same in every connection.
set statements 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
    lappend alias_loads([string trim $source]) [string trim $target]
    continue
  }
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement \
          -> cell name body]} {
    continue
  }
  if {$cell in $keywords} continue
  incr statements
  set cell_of($name) $cell
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$net eq "" || [string index $net 0] eq "\{"} continue
    set pin_net($name,$pin) $net
  }
}
if {$statements == 0} {
  report 0 netlist "no cell instance found in $netlist_file"
  exit 1
}

# -----------------------------------------------------------------------------
# Flip-flops and the cells that pass a scan path on
# -----------------------------------------------------------------------------
# A flip-flop has a clock pin and a Q or Q_N output, and a clock gate has
# GCLK. Buffers, hold delay cells and inverters may stand between two links
# after repair, so the trace passes through them.
set flops {}
foreach name [array names cell_of] {
  set cell $cell_of($name)
  if {[info exists pin_net($name,CLK)] && ![info exists pin_net($name,GCLK)]
      && ([info exists pin_net($name,Q)] || [info exists pin_net($name,Q_N)])} {
    lappend flops $name
    if {[info exists pin_net($name,SCD)]} {
      lappend loads($pin_net($name,SCD)) [list flop $name 0]
    }
    continue
  }
  if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $cell] && [info exists pin_net($name,A)]
      && [info exists pin_net($name,X)]} {
    lappend loads($pin_net($name,A)) [list net $pin_net($name,X) 0]
  } elseif {[regexp {^sg13g2_inv_} $cell] && [info exists pin_net($name,A)]
            && [info exists pin_net($name,Y)]} {
    lappend loads($pin_net($name,A)) [list net $pin_net($name,Y) 1]
  }
}
foreach source [array names alias_loads] {
  foreach target $alias_loads($source) {
    lappend loads($source) [list net $target 0]
  }
}

# The flip-flop scan inputs and scan_out ports that a net reaches through
# the passing cells, as {kind name parity}
proc reach {start parity} {
  global loads
  set found {}
  set queue [list [list $start $parity]]
  set seen($start) 1
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net parity
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend found [list port $index $parity]
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load kind target inversion
      set parity_here [expr {$parity ^ $inversion}]
      if {$kind eq "flop"} {
        lappend found [list flop $target $parity_here]
      } elseif {![info exists seen($target)]} {
        set seen($target) 1
        lappend queue [list $target $parity_here]
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set arguments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found [reach "scan_in\[$chain\]" 0]
  set length 0
  set last "scan_in\[$chain\]"
  set broken ""
  set parity 0
  set tail_parity 0
  while {1} {
    if {[llength $found] == 0} {
      set broken "breaks after $last, which reaches no scan input and no scan_out"
      break
    }
    if {[llength $found] > 1} {
      set targets [lmap item $found {lindex $item 1}]
      set broken "forks after $last into [join [lrange $targets 0 3] {, }]"
      break
    }
    set flop_parity $parity
    lassign [lindex $found 0] kind target parity
    if {$kind eq "port"} {
      set tail_parity [expr {$parity ^ $flop_parity}]
      if {$target != $chain} {
        set broken "leaves at scan_out\[$target\] after $length flip-flops"
      }
      break
    }
    if {[info exists chain_of($target)]} {
      set broken "meets $target a second time, first met on chain $chain_of($target)"
      break
    }
    set chain_of($target) $chain
    incr length
    set last $target
    set found {}
    if {[info exists pin_net($target,Q)]} {
      lappend found {*}[reach $pin_net($target,Q) $parity]
    }
    if {[info exists pin_net($target,Q_N)]} {
      lappend found {*}[reach $pin_net($target,Q_N) [expr {!$parity}]]
    }
  }
  if {$broken ne ""} {
    report 0 "chain $chain" "scan_in\[$chain\] $broken"
    set length 0
  } else {
    puts [format "     %-10s %d flip-flops, last %s" "chain $chain" $length $last]
  }
  lappend arguments "+chain_length_$chain=$length" "+chain_invert_$chain=$parity" \
    "+chain_tail_invert_$chain=$tail_parity"
}

set channel [open $chain_file w]
puts $channel [join $arguments "\n"]
close $channel

# -----------------------------------------------------------------------------
# Every flip-flop on exactly one chain
# -----------------------------------------------------------------------------
set missing {}
foreach name $flops {
  if {![info exists chain_of($name)]} {
    lappend missing $name
  }
}
set on_chains [array size chain_of]
if {[llength $flops] == 0} {
  report 0 flip-flops "none found in the netlist"
} elseif {[llength $missing]} {
  report 0 flip-flops [format "%d in the netlist, %d on chains, %d on none (%s)" \
    [llength $flops] $on_chains [llength $missing] [join [lrange $missing 0 2] {, }]]
} else {
  report 1 flip-flops [format "%d in the netlist, each on exactly one of %d chains" \
    [llength $flops] $chain_count]
}

exit [expr {$failures > 0}]
