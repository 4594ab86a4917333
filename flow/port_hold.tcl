# =============================================================================
# port_hold.tcl  Input and clock crossing hold slack at one corner
# =============================================================================

# -----------------------------------------------------------------------------
# Final netlist, sign-off parasitics and one mode's constraints
# -----------------------------------------------------------------------------
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design chn_top
read_spef $::env(PORT_SPEF)

# The constraints count their budgets from the built tree, and they are read
# from the project's root, as sign-off reads them.
set ::clock_tree_built 1
set constraints [file normalize $::env(PORT_CONSTRAINTS)]
cd [file dirname [file dirname $constraints]]
source $constraints
set_propagated_clock [all_clocks]

# Sign-off times recovery, removal and clock gating too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set out [open $::env(PORT_OUT) w]

# -----------------------------------------------------------------------------
# Reference pin of each clock's budgets
# -----------------------------------------------------------------------------
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set position [lsearch -exact $words -reference_pin]
  if {$position < 0} {
    error "$name: the budgets have no reference pin: $words"
  }
  set pin [lindex $words [expr {$position + 1}]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]: $text"
  }
  puts $out [join [list reference $name [get_full_name $pin] $early $late] \t]
}

# -----------------------------------------------------------------------------
# Worst hold or removal path from each input
# -----------------------------------------------------------------------------
# The start arrival is the port's, the reference pin's early arrival plus
# the minimum input delay.
set sources [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  foreach end [sta::find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    puts $out [join [list input $name [get_full_name [$end target_clk]] [$end check_role] [ns [$end slack]] \
      [ns [[[$end path] start_path] arrival]] [get_full_name [$end pin]]] \t]
  }
}

# -----------------------------------------------------------------------------
# Worst hold path between registers of two clocks
# -----------------------------------------------------------------------------
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    foreach end [sta::find_timing_paths -from $launch -to $capture -path_delay min -group_path_count 1] {
      puts $out [join [list crossing [get_name $launch] [get_name $capture] [$end check_role] [ns [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
    }
  }
}

puts $out end
close $out
