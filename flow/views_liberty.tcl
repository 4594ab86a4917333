# =============================================================================
# views_liberty.tcl  Timing view read back through a probe netlist
# =============================================================================

read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_PROBE)
link_design views_probe

foreach cell [get_lib_cells */*] {
  puts "cell [get_name $cell]"
}

# -----------------------------------------------------------------------------
# Probe conditions
# -----------------------------------------------------------------------------
# The clocks are propagated, as at the chip's top, so that clock-to-output
# includes the block's own tree.
create_clock -name clk     -period 10 [get_ports clk]
create_clock -name cfg_clk -period 20 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1  [all_inputs]
set_load             0.01 [all_outputs]

# -----------------------------------------------------------------------------
# Pins and arcs
# -----------------------------------------------------------------------------
foreach pin [get_pins block/*] {
  puts "pin [get_name $pin] [get_property $pin direction]"
}

foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
  regexp {^block/(\S+) -> block/(\S+) (.+)$} [get_property $edge full_name] -> from to role
  set delays {}
  foreach corner {max_rise max_fall min_rise min_fall} {
    lappend delays [format %.4f [get_property $edge delay_$corner]]
  }
  puts "arc $from $to [string map {{ } _} $role] [join $delays { }]"
}
