# =============================================================================
# views_ports.tcl  Port and endpoint slack at one corner
# =============================================================================

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_sdc $::env(VIEWS_SDC)
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
}

# Sign-off times recovery, removal and clock gating too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# -----------------------------------------------------------------------------
# Worst path of every endpoint, as sign-off lists them
# -----------------------------------------------------------------------------
if {[info exists ::env(VIEWS_ENDPOINTS)]} {
  set out [open $::env(VIEWS_ENDPOINTS) w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
      puts $out [join [list endpoint $side [$end check_role] [ns [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
  }
  close $out
}

# -----------------------------------------------------------------------------
# Worst path through each clocked port, by capturing clock
# -----------------------------------------------------------------------------
# Each line also gives the data arrival at the port, so that a model can be
# compared with the same arrival and required times.
if {[info exists ::env(VIEWS_PORTS)]} {
  set out [open $::env(VIEWS_PORTS) w]
  set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks || [get_property $port direction] ni {input output}} continue
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$key eq "-from"} {
          set arrival [[[$end path] start_path] arrival]
        } else {
          set arrival [$end data_arrival_time]
        }
        puts $out [join [list port $name $side [get_full_name [$end target_clk]] [$end check_role] \
          [ns [$end slack]] [ns $arrival] [ns [$end data_arrival_time]] [get_full_name [$end pin]]] \t]
      }
    }
  }
  close $out
}
puts "views_ports done"
