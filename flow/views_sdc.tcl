# =============================================================================
# views_sdc.tcl  Stand-alone mode constraints with the budgets resolved
# =============================================================================

set_thread_count $::env(VIEWS_THREADS)

# -----------------------------------------------------------------------------
# Both corners, final layout and sign-off parasitics
# -----------------------------------------------------------------------------
# The reference pin is measured against the mean arrival at every corner, so
# both corners are loaded here. Their parasitics are the sign-off run's.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Constraints, read once with every call recorded
# -----------------------------------------------------------------------------
# The layout tool reports the SRAMs as memories, not as macros, so the budget
# helper would count their clock pins into the mean arrival. Sign-off leaves
# macros out, so they are reported as macros while the constraints are read.
rename get_property views_get_property
proc get_property {args} {
  set value [views_get_property {*}$args]
  if {[lindex $args end] eq "is_macro" && !$value} {
    set value [views_get_property {*}[lrange $args 0 end-1] is_memory]
  }
  return $value
}

set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set calls {}

# Only calls made from the constraints file itself are kept, not those that
# the helper makes while it measures the tree.
proc views_record {command args} {
  set frame [info frame -1]
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::constraints} {
    lappend ::calls [list [dict get $frame line] $command $args]
  }
  uplevel 1 [list views_sdc_$command {*}$args]
}

set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_propagated_clock set_data_check set_disable_timing
  set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_case_analysis
  set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_fanout set_max_transition set_min_capacitance set_operating_conditions
  set_port_fanout_number set_resistance set_timing_derate set_voltage
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    rename $command views_sdc_$command
    interp alias {} $command {} views_record $command
  }
}

cd [file dirname [file dirname $constraints]]
source $constraints

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    dict set means $name $corner [mean_clock_arrival $name $corner]
  }
}

foreach command $sdc_commands {
  if {[info commands views_sdc_$command] ne ""} {
    rename $command {}
    rename views_sdc_$command $command
  }
}
rename get_property {}
rename views_get_property get_property

# -----------------------------------------------------------------------------
# Reference pin and offsets of each clock's budgets
# -----------------------------------------------------------------------------
# On a deep tree no single register sits at the mean arrival at both corners
# (11 ps off at best on release 2.0). The pin is chosen instead whose distance
# from the mean is the same at both corners, and each delay takes that
# distance, late arrivals for -max and early ones for -min.
proc views_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set times {}
    foreach corner $::corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
          || ![string is double -strict $early] || ![string is double -strict $late]} {
        set times {}
        break
      }
      lappend times $early $late
    }
    if {[llength $times]} {
      dict set found [get_full_name $pin] $times
    }
  }
  return $found
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [views_arrivals $name]
  if {![dict size $arrivals]} continue
  set count [dict size $arrivals]
  set sums [lrepeat [expr {2 * [llength $corners]}] 0.0]
  dict for {pin times} $arrivals {
    set sums [lmap sum $sums time $times { expr {$sum + $time} }]
  }
  set targets [lmap sum $sums { expr {$sum / $count} }]

  # Means of the midpoints must agree with the helper's
  foreach corner $corners {early late} [lrange $targets 0 end] {
    set mid [expr {($early + $late) / 2}]
    if {abs($mid - [dict get $means $name $corner]) > 1e-4} {
      error "$name at $corner: mean arrival $mid against [dict get $means $name $corner]"
    }
  }

  set best {}
  dict for {pin times} $arrivals {
    set gaps [lmap target $targets time $times { expr {$target - $time} }]
    set early_gaps [lmap {early late} $gaps { set early }]
    set late_gaps [lmap {early late} $gaps { set late }]
    set spread [expr {max([tcl::mathfunc::max {*}$early_gaps] - [tcl::mathfunc::min {*}$early_gaps],
                          [tcl::mathfunc::max {*}$late_gaps] - [tcl::mathfunc::min {*}$late_gaps]) / 2}]
    set early_offset [expr {([tcl::mathfunc::max {*}$early_gaps] + [tcl::mathfunc::min {*}$early_gaps]) / 2}]
    set late_offset [expr {([tcl::mathfunc::max {*}$late_gaps] + [tcl::mathfunc::min {*}$late_gaps]) / 2}]
    lappend best [list $spread $pin $early_offset $late_offset]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] spread pin early_offset late_offset
  dict set references $name [dict create pin $pin early $early_offset late $late_offset spread $spread]
  puts [format "reference %s %s: early %+.4f ns, late %+.4f ns, within %.4f ns at every corner" \
    $name $pin $early_offset $late_offset $spread]
}

# Inputs arrive later and outputs are required later by the offset
set moved {}
foreach call $calls {
  lassign $call line command arguments
  set position [lsearch -exact $arguments -reference_pin]
  if {$position < 0} {
    lappend moved $call
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {![dict exists $references $clock]} {
    error "line $line: no reference pin for clock $clock"
  }
  set reference [dict get $references $clock]
  set sides [lmap word $arguments { if {$word in {-max -min}} { set word } else continue }]
  if {[llength $sides] != 1 || $command ni {set_input_delay set_output_delay}} {
    error "line $line: $command needs exactly one of -max and -min for its offset"
  }
  set offset [dict get $reference [expr {$sides eq "-max" ? "late" : "early"}]]
  if {$command eq "set_output_delay"} {
    set offset [expr {-$offset}]
  }
  set values {}
  set skip 0
  set delay -1
  foreach word $arguments {
    if {$skip} {
      set skip 0
    } elseif {$word in {-clock -reference_pin}} {
      set skip 1
    } elseif {$delay < 0 && [string is double -strict $word]} {
      set delay [llength $values]
    }
    lappend values $word
  }
  if {$delay < 0} {
    error "line $line: $command has no delay value"
  }
  lset values $delay [format %.4f [expr {[lindex $values $delay] + $offset}]]
  lset values [expr {$position + 1}] [get_pins [dict get $reference pin]]
  lappend moved [list $line $command $values]
}
set calls $moved

# -----------------------------------------------------------------------------
# Words of a recorded call as SDC text
# -----------------------------------------------------------------------------
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
    dict lappend buses $base $bit
  }
}
set all_inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set all_outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# Whole buses are written as bus[*], and the port lists of all_inputs and
# all_outputs as those commands.
proc views_ports {ports} {
  set names [lsort [lmap port $ports { get_full_name $port }]]
  if {$names eq $::all_inputs} { return {[all_inputs]} }
  if {$names eq $::all_outputs} { return {[all_outputs]} }
  set bits {}
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend words $name
    }
  }
  dict for {base found} $bits {
    if {[lsort -integer $found] eq [lsort -integer [dict get $::buses $base]]} {
      lappend words "$base\[*\]"
    } else {
      foreach bit [lsort -integer $found] { lappend words "$base\[$bit\]" }
    }
  }
  return "\[get_ports {[join [lsort -dictionary $words]]}\]"
}

proc views_word {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} {
    switch $kind {
      Port        { return [views_ports $word] }
      Pin         { set query get_pins }
      Clock       { set query get_clocks }
      Instance    { set query get_cells }
      Net         { set query get_nets }
      LibertyCell { set query get_lib_cells }
      LibertyPort { set query get_lib_pins }
      default     { error "no SDC form for a $kind object" }
    }
    set names [lmap object $word { get_full_name $object }]
    return "\[$query {[join $names]}\]"
  }
  if {$word eq [current_design]} {
    return {[current_design]}
  }
  if {[string is double -strict $word] && [string length $word] > 8} {
    return [format %.6g $word]
  }
  if {[llength $word] > 1} {
    return "{[join [lmap part $word { views_word $part }]]}"
  }
  return $word
}

proc views_command {command arguments} {
  join [concat $command [lmap word $arguments { views_word $word }]]
}

# -----------------------------------------------------------------------------
# Stand-alone file, in the order and with the comments of the original
# -----------------------------------------------------------------------------
foreach call $calls {
  dict lappend at [lindex $call 0] [lrange $call 1 2]
}

set source [open $constraints r]
set lines [split [read $source] \n]
close $source

set description ""
foreach line [lrange $lines 0 5] {
  regexp {^#\s*\S+\.sdc\s+(.+)$} $line -> description
}
set target [open $::env(VIEWS_SDC_OUT) w]
set rule "# [string repeat - 77]"
puts $target "# [string repeat = 77]"
puts $target "# [file tail $::env(VIEWS_SDC_OUT)]  $description"
puts $target "# [string repeat = 77]"

set comment {}
set section {}
set gap 0
set banner 0
set referenced 0
set number 0
set pending {}
foreach line $lines {
  incr number
  if {$pending ne ""} {
    append pending \n $line
    if {![info complete $pending]} continue
    set line $pending
    set pending {}
  } elseif {![info complete $line] && ![regexp {\{\s*$} $line]} {
    set pending $line
    set start $number
    continue
  } else {
    set start $number
  }
  set text [string trim $line]

  # Ruled titles open a section, written out with its first call
  if {[regexp {^#\s*[-=]{10,}$} $text]} {
    set banner [expr {$banner == 0 ? 1 : 0}]
    set comment {}
    continue
  }
  if {$banner == 1} {
    set banner 2
    if {![regexp {\.sdc\s} $text]} {
      set section [string trimleft $text "# "]
    }
    continue
  }

  if {[string match #* $text]} {
    lappend comment $text
    continue
  }
  if {$text eq ""} {
    set gap 1
    continue
  }

  # A comment over a condition, a loop or a helper call no longer applies
  if {![dict exists $at $start]} {
    if {![regexp {^set\s} $text]} {
      set comment {}
    }
    continue
  }

  if {$section ne ""} {
    puts $target "\n$rule\n# $section\n$rule"
    set section {}
  } elseif {$gap} {
    puts $target ""
  }
  set gap 0
  foreach call [dict get $at $start] {
    lassign $call command arguments
    if {!$referenced && [lsearch -exact $arguments -reference_pin] >= 0} {
      set referenced 1
      puts $target "# Budgets count from the mean clock arrival. Each clock's reference pin is"
      puts $target "# the register whose distance from the mean is the same at every corner,"
      puts $target "# and each delay below carries that distance, so the clocks must be"
      puts $target "# propagated."
      set entry [format "#   %-10s" "Mean (ns)"]
      foreach corner $corners {
        append entry [format %-18s $corner]
      }
      append entry [format "%-15s%s" "Early offset" "Late offset"]
      puts $target [string trimright $entry]
      dict for {clock values} $means {
        set entry [format "#   %-10s" $clock]
        foreach corner $corners {
          append entry [format %-18.4f [dict get $values $corner]]
        }
        if {[dict exists $references $clock]} {
          set reference [dict get $references $clock]
          append entry [format "%-15s%s" [format %+.4f [dict get $reference early]] [format %+.4f [dict get $reference late]]]
        }
        puts $target [string trimright $entry]
      }
      puts $target "set_propagated_clock \[all_clocks\]\n"
    }
    foreach text $comment {
      puts $target $text
    }
    set comment {}
    puts $target [views_command $command $arguments]
  }
}
close $target
