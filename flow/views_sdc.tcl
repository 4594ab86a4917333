# =============================================================================
# views_sdc.tcl  Stand-alone mode constraints with the budgets resolved
# =============================================================================

# Sign-off times each corner in a session of its own, and there the budget
# helper counts every port budget from the register nearest that corner's
# mean clock arrival, a few ps away from the mean itself. The stand-alone
# file must give the same budgets with one reference pin at both corners.
#
# The budgets are therefore measured as sign-off measures them: in its
# timer, one corner a session, on the views' netlist with sign-off's
# parasitics. Each session writes to VIEWS_ARRIVALS_OUT the mean arrival of
# every clock, the helper's reference register and the arrival at every
# register of its own corner. The session that writes the file
# (VIEWS_SDC_OUT) also reads the other corners' measurements from
# VIEWS_ARRIVALS_IN, one file a corner.
#
# Before, both corners were loaded in the layout tool, whose helper counts
# no SRAM clock pin, and the budgets aimed at the mean: the slow corner's
# port slacks came out 5.15 ps off sign-off's on release 2.0.

# -----------------------------------------------------------------------------
# One corner, final netlist and sign-off parasitics
# -----------------------------------------------------------------------------
set corner  $::env(VIEWS_CORNER)
set corners $::env(VIEWS_CORNERS)
if {$corner ni $corners} {
  error "corner $corner is none of $corners"
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Constraints, read once with every call recorded
# -----------------------------------------------------------------------------
# The file named may read others of its folder, as the fast grade's file
# reads the standard grade's.
set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set constraints_dir [file dirname $constraints]
set calls {}

# Only calls made from the constraints files are kept, not those that the
# helper makes while it measures the tree. The call is passed on in the
# caller's frame, because the timer reads the command text of the frames
# above it as lists.
proc views_record {command args} {
  set frame [info frame -1]
  if {[dict get $frame type] eq "source"} {
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] eq $::constraints_dir} {
      lappend ::calls [list $file [dict get $frame line] $command $args]
    }
  }
  tailcall views_sdc_$command {*}$args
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

foreach command $sdc_commands {
  if {[info commands views_sdc_$command] ne ""} {
    rename $command {}
    rename views_sdc_$command $command
  }
}

# The stand-alone file follows the one file that holds every call, in its
# order and with its comments.
set body [lsort -unique [lmap call $calls { lindex $call 0 }]]
if {[llength $body] != 1} {
  error "constraint calls come from [llength $body] files, {$body}, and the writer follows one"
}
set calls [lmap call $calls { lrange $call 1 end }]

# -----------------------------------------------------------------------------
# Mean arrival and register arrivals of this corner
# -----------------------------------------------------------------------------
# The registers are those whose mean the budget helper takes in this timer:
# the rising-edge registers of the clock, SRAMs among them, without clock
# gates. The mean of their midpoints is held to the helper's below.
proc views_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    dict set found [get_full_name $pin] [list $early $late [get_property $cell is_memory]]
  }
  return $found
}

set measured [open $::env(VIEWS_ARRIVALS_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $measured [join [list mean $name $corner [mean_clock_arrival $name]] \t]
  set words [at_mean_arrival $name]
  set position [lsearch -exact $words -reference_pin]
  if {$position < 0} {
    error "$name: the helper gives no reference pin: $words"
  }
  puts $measured [join [list reference $name $corner [get_full_name [lindex $words [expr {$position + 1}]]]] \t]
  dict for {pin times} [views_arrivals $name] {
    puts $measured [join [list arrival $name $corner $pin {*}$times] \t]
  }
}
close $measured
if {![info exists ::env(VIEWS_SDC_OUT)]} {
  exit
}

# -----------------------------------------------------------------------------
# Every corner's measurements
# -----------------------------------------------------------------------------
# means: clock -> corner -> mean. arrivals: clock -> pin -> corner -> {early late}.
set files [concat $::env(VIEWS_ARRIVALS_IN) [list $::env(VIEWS_ARRIVALS_OUT)]]
set seen {}
set memories {}
set signoff_pins {}
foreach path $files {
  set source [open $path r]
  foreach line [split [string trimright [read $source] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      mean {
        lassign $fields - name found value
        dict set means $name $found $value
        dict set seen $found 1
      }
      arrival {
        lassign $fields - name found pin early late memory
        if {![string is boolean -strict $memory]} {
          error "$path: unparsed line: $line"
        }
        dict set arrivals $name $pin $found [list $early $late]
        if {$memory} {
          dict set memories $pin 1
        }
      }
      reference {
        lassign $fields - name found pin
        dict set signoff_pins $name $found $pin
      }
      default {
        error "$path: unparsed line: $line"
      }
    }
  }
  close $source
}
if {[lsort [dict keys $seen]] ne [lsort $corners]} {
  error "measurements of corners [dict keys $seen], not of $corners"
}

# -----------------------------------------------------------------------------
# Reference pin and offsets of each clock's budgets
# -----------------------------------------------------------------------------
# The helper's reference registers differ between the corners. The pin is
# chosen whose distance from them is the same at both corners, and each
# delay takes that distance, late arrivals for -max and early ones for
# -min. Only registers measured at every corner take part.
proc views_times {clock} {
  set found {}
  if {![dict exists $::arrivals $clock]} {
    return $found
  }
  dict for {pin by_corner} [dict get $::arrivals $clock] {
    if {[dict size $by_corner] != [llength $::corners]} {
      error "$clock: $pin is not measured at every corner"
    }
    dict set found $pin [concat {*}[lmap corner $::corners { dict get $by_corner $corner }]]
  }
  return $found
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times_of [views_times $name]
  if {![dict size $times_of]} continue
  set count [dict size $times_of]
  set sums [lrepeat [expr {2 * [llength $corners]}] 0.0]
  dict for {pin times} $times_of {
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

  # Sign-off times each corner alone, and there the helper counts the
  # budgets from the register nearest that corner's mean, a few ps off it.
  # The arrivals of that register at each corner are the targets.
  set targets {}
  foreach corner $corners {
    if {![dict exists $signoff_pins $name $corner]} {
      error "$name: no reference pin of the helper at $corner"
    }
    set pin [dict get $signoff_pins $name $corner]
    if {![dict exists $::arrivals $name $pin $corner]} {
      error "$name: the helper's reference pin $pin at $corner is no register measured here"
    }
    lappend targets {*}[dict get $::arrivals $name $pin $corner]
  }

  # An SRAM's clock pin counts into the mean but is no reference.
  set best {}
  dict for {pin times} $times_of {
    if {[dict exists $memories $pin]} continue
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

set source [open $body r]
set lines [split [read $source] \n]
close $source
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
      puts $target "# Budgets count from the register nearest the mean clock arrival at each"
      puts $target "# corner. Each clock's reference pin is the register whose distance from"
      puts $target "# those is the same at every corner, and each delay below carries that"
      puts $target "# distance, so the clocks must be propagated."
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
