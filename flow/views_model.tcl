# =============================================================================
# views_model.tcl  Timing view of one corner, measured on the flat block
# =============================================================================

# -----------------------------------------------------------------------------
# Corner libraries, netlist and parasitics
# -----------------------------------------------------------------------------
# Only this corner's libraries and extraction are loaded. With both corners
# in one session the fast model takes the slow corner's delays.
foreach library $::env(VIEWS_CORNER_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design chn_top
read_spef $::env(VIEWS_SPEF)

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the extracted tree.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The chip adds its own uncertainty, so the model carries none.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# clk and cfg_clk share no common period, which the timer would report on
# every query that meets a crossing.
suppress_msg 1010

# -----------------------------------------------------------------------------
# Model axes
# -----------------------------------------------------------------------------
set clock_transitions {0.02 0.1 0.3 0.8}
set data_transitions  {0.02 0.1 0.3 0.8}
set output_loads      {0.001 0.02 0.05 0.1 0.2 0.3}

set clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_ports $port
  set clock_of($port) [get_name $clock]
  set port_of([get_name $clock]) $port
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_ports [get_full_name $port]
  }
}
set output_ports [lmap port [all_outputs] { get_full_name $port }]

proc ns {seconds} {
  expr {$seconds * 1e9}
}

proc worse {name value side} {
  upvar 1 $name table
  if {![info exists table] || ($side eq "max" ? $value > $table : $value < $table)} {
    set table $value
  }
}

# -----------------------------------------------------------------------------
# Input capacitance
# -----------------------------------------------------------------------------
foreach port [concat $clock_ports $data_ports] {
  set net [get_nets $port]
  set capacitance($port) [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

# -----------------------------------------------------------------------------
# Checks and clock tree, derated as at sign-off
# -----------------------------------------------------------------------------
# Each input check is the worst setup or hold margin over the registers that
# the port reaches, counted from the port with the capture clock's latency.
# Recovery and removal go into setup and hold.
proc measure_inputs {clock_index data_index} {
  global data_ports check
  foreach port $data_ports {
    foreach edge {rise fall} {
      foreach end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          error "$port reaches an output, and the model has no combinational arcs"
        }
        if {[[$end target_clk_edge] transition] ne "^"} {
          error "$port is captured on a falling clock edge"
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {[$end is_path_delay]} {
          # A crossing bound ignores the clock latency, so the register's
          # own check goes into the model, as the chip repeats the bound.
          set latency [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
        } elseif {[$end is_check]} {
          set latency [$end target_clk_delay]
        } else {
          continue
        }
        set clock [get_name [$end target_clk]]
        set side [$end min_max]
        if {$side eq "max"} {
          set margin [ns [expr {$data - $latency + [$end margin]}]]
        } else {
          set margin [ns [expr {$latency - $data + [$end margin]}]]
        }
        worse check($port,$clock,$side,$edge,$clock_index,$data_index) $margin max
      }
    }
  }
}

proc latency_of {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 6]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set found $edge [list $low $high]
    }
  }
  if {[dict size $found] != 2} {
    error "no rise and fall latency of clock $clock"
  }
  return $found
}

proc pulse_widths {} {
  global clock_ports
  with_output_to_variable text { report_check_types -min_pulse_width -max_count 100000000 -digits 6 }
  array set found {}
  foreach {match level actual slack} [regexp -all -inline {\S+ \((high|low)\)\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)} $text] {
    # The report names no clock, so each check goes to the clock whose half
    # period is within a nanosecond of its actual width.
    set owner {}
    foreach clock [all_clocks] {
      set half [expr {[sta::time_sta_ui [$clock period]] / 2}]
      if {abs($actual - $half) < 1.0} {
        lappend owner [get_name $clock]
        set width [expr {$half - $slack}]
      }
    }
    if {[llength $owner] != 1} {
      error "a pulse width check of $actual ns belongs to clocks {$owner}"
    }
    worse found([lindex $owner 0],$level) $width max
  }
  foreach clock [all_clocks] {
    foreach level {high low} {
      if {![info exists found([get_name $clock],$level)]} {
        error "no $level pulse width check on clock [get_name $clock]"
      }
    }
  }
  return [array get found]
}

set clock_index 0
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition [get_ports $clock_ports]
  set data_index 0
  foreach data_transition $data_transitions {
    set_input_transition $data_transition [get_ports $data_ports]
    measure_inputs $clock_index $data_index
    incr data_index
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree($name,$clock_index) [latency_of $name]
    worse period($name) [ns [sta::find_clk_min_period $clock 0]] max
  }
  incr clock_index
}

# The timer reports no pulse width check while a max_delay runs between the
# two clocks, so the crossing exceptions are dropped before the widths are
# taken. No later step times a crossing.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      unset_path_exceptions -from $from -to $to
    }
  }
}

set clock_index 0
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition [get_ports $clock_ports]
  foreach {key width} [pulse_widths] {
    set pulse($key,$clock_index) $width
  }
  incr clock_index
}

# -----------------------------------------------------------------------------
# Clock to output, without derates
# -----------------------------------------------------------------------------
# Delay arcs are written without derates, early and late, for the derate step
# that follows.
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

set clock_index 0
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition [get_ports $clock_ports]
  set load_index 0
  foreach load $output_loads {
    set_load $load [get_ports $output_ports]
    foreach port $output_ports {
      foreach edge {rise fall} {
        foreach end [sta::find_timing_paths -${edge}_to [get_ports $port] -path_delay min_max \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock launch] || $launch ne "^"} {
            error "$port is not launched on a rising clock edge"
          }
          set side [$end min_max]
          set arrival [ns [$end data_arrival_time]]
          worse delay($port,$clock,$side,$edge,$clock_index,$load_index) $arrival $side
          set slew($port,$clock,$side,$edge,$clock_index,$load_index) \
            [get_property [get_ports $port] slew_${side}_$edge]
        }
      }
    }
    incr load_index
  }
  incr clock_index
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
proc row {values} {
  return "\"[join [lmap value $values { format %.5f $value }] ,]\""
}

proc table {kind template rows} {
  set text "        $kind\($template) {\n"
  append text "          values([join [lmap values $rows { row $values }] ", \\\n                 "]);\n"
  append text "        }\n"
  return $text
}

proc grid {name key first second} {
  upvar 1 $name values
  set rows {}
  for {set i 0} {$i < $first} {incr i} {
    set line {}
    for {set j 0} {$j < $second} {incr j} {
      if {![info exists values($key,$i,$j)]} {
        error "no value for $name $key at $i $j"
      }
      lappend line $values($key,$i,$j)
    }
    lappend rows $line
  }
  return $rows
}

set cell_library [lindex $::env(VIEWS_CORNER_LIBS) 0]
set source [open $cell_library]
set head [read $source 20000]
close $source
foreach attribute {nom_process nom_temperature nom_voltage} {
  if {![regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $head -> nominal($attribute)]} {
    error "$cell_library has no $attribute"
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_count [llength $clock_transitions]
set data_count [llength $data_transitions]
set load_count [llength $output_loads]

set out [open $::env(VIEWS_LIBERTY) w]
puts $out "library ($::env(VIEWS_LIBRARY_NAME)) {
  comment : \"\";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1uA\";
  pulling_resistance_unit : \"1kohm\";
  capacitive_load_unit (1,pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;
  nom_process : $nominal(nom_process);
  nom_temperature : $nominal(nom_temperature);
  nom_voltage : $nominal(nom_voltage);

  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1([row $clock_transitions]);
    index_2([row $data_transitions]);
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1([row $clock_transitions]);
    index_2([row $output_loads]);
  }
  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1([row $clock_transitions]);
  }
  lu_table_template(pulse_template) {
    variable_1 : related_pin_transition;
    index_1([row $clock_transitions]);
  }"

# Buses of the block
set buses {}
foreach port [concat $data_ports $output_ports] {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
    dict lappend buses $base $index
  }
}
dict for {base indices} $buses {
  set high [tcl::mathfunc::max {*}$indices]
  set low [tcl::mathfunc::min {*}$indices]
  puts $out "  type (\"$base\") {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
  }"
}

puts $out "  cell (\"chn_top\") {
    is_macro_cell : true;
    timing_model_type : extracted;"

proc pin_text {port} {
  global clock_ports data_ports clocks clock_count data_count load_count capacitance \
    check tree pulse period delay slew clock_of port_of
  if {$port in $clock_ports} {
    set clock $clock_of($port)
  }
  set text "    pin(\"$port\") \{\n"
  if {$port in $clock_ports} {
    append text "      direction : input;\n      clock : true;\n"
    append text "      capacitance : [format %.5f $capacitance($port)];\n"
    set widths {}
    foreach level {high low} {
      set line {}
      for {set i 0} {$i < $clock_count} {incr i} {
        lappend line $pulse($clock,$level,$i)
      }
      lappend widths $line
    }
    append text "      timing() \{\n        related_pin : \"$port\";\n        timing_type : min_pulse_width;\n"
    append text [table rise_constraint pulse_template [lrange $widths 0 0]]
    append text [table fall_constraint pulse_template [lrange $widths 1 1]]
    append text "      \}\n"
    append text "      timing() \{\n        related_pin : \"$port\";\n        timing_type : minimum_period;\n"
    append text "        rise_constraint(scalar) \{\n          values(\"[format %.5f $period($clock)]\");\n        \}\n"
    append text "        fall_constraint(scalar) \{\n          values(\"[format %.5f $period($clock)]\");\n        \}\n      \}\n"
    foreach kind {min max} column {0 1} {
      append text "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : ${kind}_clock_tree_path;\n"
      foreach edge {rise fall} {
        set line {}
        for {set i 0} {$i < $clock_count} {incr i} {
          lappend line [lindex [dict get $tree($clock,$i) $edge] $column]
        }
        append text [table cell_$edge tree_template [list $line]]
      }
      append text "      \}\n"
    }
  } elseif {$port in $data_ports} {
    append text "      direction : input;\n"
    append text "      capacitance : [format %.5f $capacitance($port)];\n"
    foreach clock $clocks {
      foreach side {min max} kind {hold_rising setup_rising} {
        if {![info exists check($port,$clock,$side,rise,0,0)] && ![info exists check($port,$clock,$side,fall,0,0)]} continue
        append text "      timing() \{\n        related_pin : \"$port_of($clock)\";\n"
        append text "        timing_type : $kind;\n"
        foreach edge {rise fall} {
          if {[info exists check($port,$clock,$side,$edge,0,0)]} {
            append text [table ${edge}_constraint check_template [grid check $port,$clock,$side,$edge $clock_count $data_count]]
          }
        }
        append text "      \}\n"
      }
    }
  } else {
    append text "      direction : output;\n"
    foreach clock $clocks {
      foreach side {min max} {
        if {![info exists delay($port,$clock,$side,rise,0,0)]} continue
        append text "      timing() \{\n        related_pin : \"$port_of($clock)\";\n"
        append text "        timing_type : rising_edge;\n"
        if {$side eq "min"} {
          append text "        sdf_cond : \"1'b1\";\n"
        }
        foreach edge {rise fall} {
          append text [table cell_$edge delay_template [grid delay $port,$clock,$side,$edge $clock_count $load_count]]
          append text [table ${edge}_transition delay_template [grid slew $port,$clock,$side,$edge $clock_count $load_count]]
        }
        append text "      \}\n"
      }
    }
  }
  append text "    \}\n"
  return $text
}

foreach port [concat $clock_ports $data_ports $output_ports] {
  if {[regexp {^(\w+)\[\d+\]$} $port -> base]} continue
  puts -nonewline $out [pin_text $port]
}
dict for {base indices} $buses {
  set direction [expr {"$base\[[lindex $indices 0]\]" in $output_ports ? "output" : "input"}]
  puts $out "    bus(\"$base\") \{\n      bus_type : $base;\n      direction : $direction;"
  foreach index [lsort -integer -decreasing $indices] {
    puts -nonewline $out [pin_text "$base\[$index\]"]
  }
  puts $out "    \}"
}
puts $out "  \}\n\}"
close $out
puts "wrote $::env(VIEWS_LIBERTY)"
