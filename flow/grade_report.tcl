# =============================================================================
# grade_report.tcl  Failing paths by unit and class on the global routes
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# Functional mode of the grade that the layout is made for. The flow's own
# constraints leave scan_en free, which would mix shift paths into the
# classes below.
set ::clock_tree_built 1
unset -nocomplain ::chn_scan_free ::clk_period
source [file join [file dirname [info script]] .. constraints $::env(GRADE_SDC)]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing

set report [open $::env(GRADE_REPORT) w]
set block  [ord::get_db_block]

proc line {args} {
  global report
  puts $report [join $args]
}

proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_property $pin instance]]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc kind_of {pin} {
  global block
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {RESET_B$} [get_full_name $pin]]} {
    return reset
  }
  return reg
}

proc path_class {end} {
  set start [get_property $end startpoint]
  return "[kind_of $start]->[kind_of [$end pin]]"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
line "Layout      [file tail $::env(RESULTS_DIR)]/5_1_grt.odb"
line "Constraints $::env(GRADE_SDC), clk period [get_property [get_clocks clk] period] ns"
foreach corner {slow fast} {
  line [format "%-6s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Failing setup endpoints by unit and by class, slow corner
# -----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1]
set by_unit  [dict create]
set by_class [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  foreach {table key} [list by_unit [unit_of [$end pin]] by_class [path_class $end]] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 0.0 0.0]
    }
    lassign [dict get [set $table] $key] count worst total
    dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}
line ""
line "Failing setup endpoints, slow corner: [llength $ends]"
foreach {title table} {"By endpoint unit" by_unit "By path class (start->end)" by_class} {
  line ""
  line [format "%-28s %8s %9s %11s" $title endpoints "WNS ns" "TNS ns"]
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] count worst total
    line [format "%-28s %8d %9.3f %11.3f" $key $count $worst $total]
  }
}

# -----------------------------------------------------------------------------
# Worst path into each unit
# -----------------------------------------------------------------------------
line ""
line [format "%-16s %9s  %-60s %s" "Worst path into" "slack ns" startpoint endpoint]
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set units $unit 1
  }
}
foreach unit [lsort [dict keys $units]] {
  set pins [get_pins -quiet "$unit.*/D $unit.*/B_* $unit.*/A_*"]
  if {![llength $pins]} continue
  foreach end [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1] {
    line [format "%-16s %9.3f  %-60s %s" $unit [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

# -----------------------------------------------------------------------------
# SRAM read paths and the SRAM clock lead
# -----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
line ""
line "SRAM read paths (data outputs to their capture registers) and clock lead, slow corner"
line [format "%-44s %9s %9s %9s %9s" SRAM "slack ns" "SRAM clk" "capture" "lead ns"]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$macro getName]
  set outputs [get_pins -quiet "$name/B_DOUT* $name/A_DOUT*"]
  set worst ""
  foreach end [find_timing_paths -path_delay max -corner slow -from $outputs -group_path_count 1] {
    set worst $end
  }
  if {$worst eq ""} {
    line [format "%-44s %9s" $name "no path"]
    continue
  }
  set clock_pin [get_property $worst startpoint]
  set capture [get_pins [get_full_name [get_property [$worst pin] instance]]/CLK]
  set sram_clock [get_property [get_pins "$name/[expr {[llength [get_pins -quiet $name/B_CLK]] ? "B_CLK" : "A_CLK"}]"] arrival_max_rise]
  set capture_clock [get_property $capture arrival_max_rise]
  line [format "%-44s %9.3f %9.3f %9.3f %9.3f" $name [get_property $worst slack] $sram_clock $capture_clock \
    [expr {$capture_clock - $sram_clock}]]
}

# -----------------------------------------------------------------------------
# SRAM inputs: setup at slow, hold at slow and fast
# -----------------------------------------------------------------------------
line ""
line "SRAM inputs by pin group: setup slack at slow, hold slack at slow and fast, ns"
line [format "%-44s %-6s %9s %9s %9s" SRAM pins setup "hold slow" "hold fast"]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$macro getName]
  foreach group {ADDR DIN BM WEN REN MEN} {
    set pins [get_pins -quiet "$name/A_$group* $name/B_$group*"]
    set pins [lmap pin $pins {expr {[string match *BIST* [get_full_name $pin]] ? [continue] : $pin}}]
    if {![llength $pins]} continue
    set figures {}
    foreach {delay corner} {max slow min slow min fast} {
      set slack ""
      foreach end [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1] {
        set slack [format %.3f [get_property $end slack]]
      }
      lappend figures [expr {$slack eq "" ? "-" : $slack}]
    }
    line [format "%-44s %-6s %9s %9s %9s" $name $group {*}$figures]
  }
}

# -----------------------------------------------------------------------------
# Single-cycle loops, quantizer and port paths
# -----------------------------------------------------------------------------
proc worst_to {title pins} {
  if {![llength $pins]} {
    line [format "%-40s %s" $title "no such pins"]
    return
  }
  foreach end [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1] {
    line [format "%-40s %9.3f  %s -> %s" $title [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

proc worst_from {title pins} {
  if {![llength $pins]} {
    line [format "%-40s %s" $title "no such pins"]
    return
  }
  foreach end [find_timing_paths -path_delay max -corner slow -from $pins -group_path_count 1] {
    line [format "%-40s %9.3f  %s -> %s" $title [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

line ""
line "Loops, quantizer and ports, setup slack at slow, ns"
worst_to   "packer bit pointer (fill)"       [get_pins -quiet u_packer.fill*/D]
worst_to   "packer partial word"             [get_pins -quiet u_packer.partial*/D]
worst_to   "subband credit"                  [get_pins -quiet u_quantizer.credit*/D]
worst_to   "quantizer, any register"         [get_pins -quiet u_quantizer.*/D]
worst_from "echo capture registers, onward"   [get_pins -quiet u_echo.capture*/CLK]
worst_from "FIFO capture registers, onward"   [get_pins -quiet u_output.capture_data*/CLK]
worst_from "replica capture registers, onward" [get_pins -quiet u_replica.capture*/CLK]
worst_from "formatter inputs"                [get_ports {adc_valid adc_sol adc_i* adc_q*}]
worst_from "downlink dl_ready"               [get_ports dl_ready]
worst_to   "downlink outputs"                [get_ports {dl_valid dl_data*}]
worst_from "register port inputs"            [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
worst_to   "register port outputs"           [get_ports {cfg_ack cfg_rdata* cfg_irq}]

# -----------------------------------------------------------------------------
# Worst paths in full
# -----------------------------------------------------------------------------
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} >> $::env(GRADE_REPORT)
