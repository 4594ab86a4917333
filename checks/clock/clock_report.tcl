# =============================================================================
# clock_report.tcl  Skew and insertion delay of the built clock trees
# =============================================================================

set max_fanout 8

set failures 0
proc report {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc stop {reason} {
  puts "FAIL clock_report            $reason"
  exit 1
}

foreach name {CLOCK_LAYOUT CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name names no readable file"
  }
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# -----------------------------------------------------------------------------
# Libraries of one corner, layout and constraints
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "corner $corner is neither slow nor fast"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}


set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $layout
}

# The flow writes its constraints with port drivers named in the slow
# library, so at another corner they are read from a copy that names the
# corner's own.
set sdc $::env(CLOCK_SDC)
if {$corner ne "slow"} {
  set channel [open $sdc r]
  set text [string map [list sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_$cell_corner] [read $channel]]
  close $channel
  set sdc [file join [file dirname [file normalize $layout]] clock_report_$corner.sdc]
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock networks
# -----------------------------------------------------------------------------
# Each clock is traced from its port through buffers, inverters, delay
# cells (ahead of the SRAM capture registers) and clock gates. A sink is a
# register or macro clock pin, and it belongs to the free-running tree or to
# the gate that it stands behind.
proc chn_trace {port} {
  set sinks {}
  set buffers 0
  set widest 0
  set root [$port getNet]
  set nets [list $root 0 free]
  while {[llength $nets]} {
    set nets [lassign $nets net depth group]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} $cell -> kind]} {
        incr buffers
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$depth + 1}] $group
        }
      } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$depth + 1}] [$inst getName]
        }
      } else {
        set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
        if {[llength $sta_pin] && [get_property $sta_pin is_register_clock]} {
          lappend sinks [list $sta_pin $depth $group $inst]
        }
      }
    }
  }
  list $root $buffers $sinks $widest
}

# Parasitics: extracted where the clock is routed, else from placement
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      stop "clock [get_name $clock] has no port source"
    }
    dict set clocks [get_name $clock] [chn_trace $port]
  }
}
if {![dict size $clocks]} {
  stop "the constraints create no clock"
}
set routed 0
dict for {name trace} $clocks {
  if {[[lindex $trace 0] getWire] ne "NULL"} {
    set routed 1
  }
}
if {$routed} {
  set spef [file join [file dirname [file normalize $layout]] clock_report_$corner.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set wires "extracted from the routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

proc chn_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc chn_stats {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

puts "Clock trees at the $corner corner, wires $wires; late rising arrivals in ns."
puts ""

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# A clock has no tree when its port drives more than a fanout's worth of
# loads, or when it reaches a sink through no buffer.
set free_means {}
dict for {name trace} $clocks {
  lassign $trace root buffers sinks widest
  if {![llength $sinks]} {
    report "tree $name" 0 "no register or macro clock pin found"
    continue
  }
  set direct [llength [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set bare [llength [lmap sink $sinks {expr {[lindex $sink 1] == 0 ? $sink : [continue]}}]]
  set depths [lmap sink $sinks {lindex $sink 1}]
  report "tree $name" [expr {$direct <= $max_fanout && $bare == 0 && $buffers > 0 && $widest <= $max_fanout}] \
    [format "%d sinks, %d buffers, %d to %d levels, fanout at most %d, %d loads on the port net,\
       %d sinks without a buffer" [llength $sinks] $buffers [tcl::mathfunc::min {*}$depths] \
       [tcl::mathfunc::max {*}$depths] $widest $direct $bare]

  foreach kind {registers macros} {
    set arrivals [lmap sink $sinks {
      expr {[[[lindex $sink 3] getMaster] isBlock] == ($kind eq "macros") ? [chn_arrival [lindex $sink 0]] : [continue]}
    }]
    if {![llength $arrivals]} continue
    lassign [chn_stats $arrivals] low mean high
    puts [format "     %-24s %5d sinks, latency %.3f / %.3f / %.3f (min / mean / max), skew %.3f" \
      "$name $kind" [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }

  set free [lmap sink $sinks {
    expr {[lindex $sink 2] eq "free" && ![[[lindex $sink 3] getMaster] isBlock] ? [chn_arrival [lindex $sink 0]] : [continue]}
  }]
  if {[llength $free]} {
    dict set free_means $name [lindex [chn_stats $free] 1]
  }
}
puts ""

# -----------------------------------------------------------------------------
# Gated branches against the free-running leaves
# -----------------------------------------------------------------------------
dict for {name trace} $clocks {
  set groups {}
  foreach sink [lindex $trace 2] {
    if {[[[lindex $sink 3] getMaster] isBlock]} continue
    dict lappend groups [lindex $sink 2] [chn_arrival [lindex $sink 0]]
  }
  dict for {group arrivals} $groups {
    lassign [chn_stats $arrivals] low mean high
    set offset [expr {[dict exists $free_means $name] ? $mean - [dict get $free_means $name] : 0.0}]
    puts [format "     %-24s %5d registers, latency %.3f / %.3f / %.3f, skew %.3f, mean %+.3f from the free leaves" \
      [expr {$group eq "free" ? "$name free-running" : "$name behind $group"}] [llength $arrivals] \
      $low $mean $high [expr {$high - $low}] $offset]
  }
}
puts ""

# -----------------------------------------------------------------------------
# SRAM leaf groups
# -----------------------------------------------------------------------------
# A capture register is a flip-flop whose D pin an SRAM output drives alone.
# Each SRAM clock must arrive no later than the clock of its capture
# registers.
set sink_arrival {}
dict for {name trace} $clocks {
  foreach sink [lindex $trace 2] {
    dict set sink_arrival [get_full_name [lindex $sink 0]] [chn_arrival [lindex $sink 0]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  set captures {}
  foreach iterm [$inst getITerms] {
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $sink_arrival $pin_name]} {
      lappend clock_pins [dict get $sink_arrival $pin_name]
    }
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap other [[$iterm getNet] getITerms] {expr {$other ne $iterm ? $other : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set flop [[lindex $loads 0] getInst]
    set clock_pin "[string map {\\ {}} [$flop getName]]/CLK"
    if {[dict exists $sink_arrival $clock_pin]} {
      lappend captures [dict get $sink_arrival $clock_pin]
    }
  }
  if {![llength $clock_pins] || ![llength $captures]} {
    report "sram [$inst getName]" 0 "[llength $clock_pins] clock pins and [llength $captures] capture registers on a tree"
    continue
  }
  set sram_late [tcl::mathfunc::max {*}$clock_pins]
  lassign [chn_stats $captures] low mean high
  report "sram_leaf_group" [expr {$low >= $sram_late}] \
    [format "%-40s SRAM %.3f, %2d captures %.3f to %.3f, SRAM earlier by %.3f" \
       [$inst getName] $sram_late [llength $captures] $low $high [expr {$low - $sram_late}]]
}

# -----------------------------------------------------------------------------
# Insertion given to chip integration
# -----------------------------------------------------------------------------
# The chip balances cfg_clk to release 3.0's mean register arrival, so the
# routed tree must stay within insertion_tolerance of it. Placement
# estimates read the long spine later, so there it is only printed.
set insertion_tolerance 0.05
set handed_insertion {
  cfg_clk {slow 0.751 fast 0.383}
}
dict for {name corners} $handed_insertion {
  if {![dict exists $clocks $name]} {
    report "insertion $name" 0 "no clock of that name"
    continue
  }
  set arrivals [lmap sink [lindex [dict get $clocks $name] 2] {
    expr {[[[lindex $sink 3] getMaster] isBlock] ? [continue] : [chn_arrival [lindex $sink 0]]}
  }]
  set mean [lindex [chn_stats $arrivals] 1]
  set aim [dict get $corners $corner]
  set detail [format "mean register arrival %.3f ns against %.3f ns, %+.3f ns" $mean $aim [expr {$mean - $aim}]]
  if {$routed} {
    report "insertion $name" [expr {abs($mean - $aim) <= $insertion_tolerance}] "$detail, tolerance $insertion_tolerance ns"
  } else {
    puts [format "     %-24s %s on the estimate, checked after routing" "insertion $name" $detail]
  }
}

# -----------------------------------------------------------------------------
# Core reset assertion at the register port
# -----------------------------------------------------------------------------
# A core reset clears the clk side's read data and, through the cfg_clk
# synchronizer, the acknowledge synchronizer and the request level. cfg_ack
# rises only at the second cfg_clk edge that sees the acknowledge, so the
# second clear must follow the first by less than a cfg_clk period; half of
# one is required. Each clear runs from rst_n to a synchronizer's output
# stage, through its clear arc, and down that synchronizer's reset net. The
# timer does not trace clear arcs, so the net's delay is taken from the
# stage's output to the reset pins, and the two stages' own clear arcs,
# alike in cell and load, are taken as equal.
proc chn_reset_pins {patterns} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    foreach pattern $patterns {
      if {[string match $pattern $plain] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend pins [get_pins "$name/RESET_B"]
        break
      }
    }
  }
  return $pins
}

proc chn_fall {pin kind} {
  set value [get_property $pin arrival_${kind}_fall]
  expr {$value eq "" || abs($value) > 1e6 ? "" : $value}
}

set reset_sides {
  read_data {stage u_core_reset_sync.stages*1*_DFF* pins {u_cfg_port.read_hold*} kind min}
  ack_clear {stage u_core_reset_cfg_sync.stages*1*_DFF* pins {u_cfg_port.u_ack_sync.* u_cfg_port.request_level*} kind max}
}
set reset_delays {}
set reset_fault ""
dict for {side spec} $reset_sides {
  set stage [chn_reset_pins [list [dict get $spec stage]]]
  set pins [chn_reset_pins [dict get $spec pins]]
  set kind [dict get $spec kind]
  if {[llength $stage] != 1 || [llength $pins] < 3} {
    append reset_fault "$side: [llength $stage] output stages and [llength $pins] reset pins found. "
    continue
  }
  set stage_inst [string range [get_full_name [lindex $stage 0]] 0 end-8]
  set entry [chn_fall [lindex $stage 0] $kind]
  set source [chn_fall [get_ports rst_n] $kind]
  if {$entry ne "" && $source ne ""} {
    set entry [expr {$entry - $source}]
  } else {
    set entry ""
  }
  set output [chn_fall [get_pins "$stage_inst/Q"] $kind]
  set ends [lmap pin $pins {chn_fall $pin $kind}]
  if {$entry eq "" || $output eq "" || [lsearch -exact $ends ""] >= 0} {
    append reset_fault "$side: no arrival at a pin of its path. "
    continue
  }
  set net [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$ends] : [tcl::mathfunc::min {*}$ends]}]
  dict set reset_delays $side [list [expr {$entry + $net - $output}] [llength $pins]]
}
set cfg_period [expr {[llength [get_clocks -quiet cfg_clk]] ? [get_property [get_clocks cfg_clk] period] : 0.0}]
if {$reset_fault ne "" || $cfg_period <= 0.0} {
  report "reset_assertion" 0 "$reset_fault cfg_clk period $cfg_period"
} else {
  lassign [dict get $reset_delays read_data] first read_count
  lassign [dict get $reset_delays ack_clear] last ack_count
  report "reset_assertion" [expr {$last - $first < $cfg_period / 2.0}] \
    [format "rst_n clears the read data after %.3f ns (%d pins, earliest) and the acknowledge synchronizer after %.3f ns (%d pins, latest), %+.3f ns against %.3f" \
       $first $read_count $last $ack_count [expr {$last - $first}] [expr {$cfg_period / 2.0}]]
}

puts [format "%d of the items failed." $failures]
exit [expr {$failures ? 1 : 0}]
