# =============================================================================
# spare_delay.tcl  Slow-corner delay of a spare gate at its reach
# =============================================================================

# A metal fix that takes a spare gate into a path adds the gate and the
# wires to and from it. A cluster serves cells up to 100 um away along each
# axis, so at the far corner of its box each of the two wires is 200 um
# long. The path is a register output, the wire to the spare's input, the
# spare gate, the wire to a register's D pin. The side inputs of each gate
# are tied to their non-controlling values.
#
# Environment: SPARE_LIB (slow Liberty), SPARE_WORK (folder for the netlist
# and parasitics), SPARE_WIRE_UM (one wire's length, 200 by default).

set wire_um 200.0
if {[info exists ::env(SPARE_WIRE_UM)]} {
  set wire_um $::env(SPARE_WIRE_UM)
}
set segments 10

# Signal wire per micron, as the layout flow estimates it (kilo-ohm, pF)
set wire_res_kohm 2.07259e-3
set wire_cap_pf   1.73072e-4

# Spare cell, its path input, its output, and its side inputs tied high
set cells {
  sg13g2_inv_1          A   Y {}
  sg13g2_nand2_1        A   Y {B}
  sg13g2_nor2_1         A   Y {}
  sg13g2_a21oi_1        A1  Y {A2}
  sg13g2_o21ai_1        A1  Y {B1}
  sg13g2_a22oi_1        A1  Y {A2}
  sg13g2_mux2_1         A0  X {}
  sg13g2_xor2_1         A   X {}
  sg13g2_buf_2          A   X {}
  sg13g2_buf_8          A   X {}
  sg13g2_dlygate4sd3_1  A   X {}
}

read_liberty $::env(SPARE_LIB)

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
# One path a cell: flip-flop, wire, spare, wire, flip-flop
file mkdir $::env(SPARE_WORK)
set lines {}
lappend lines "module spare_paths (clk, rst_n);"
lappend lines "  input clk;"
lappend lines "  input rst_n;"
lappend lines "  wire high;"
lappend lines "  wire low;"
lappend lines "  sg13g2_tiehi u_high (.L_HI(high));"
lappend lines "  sg13g2_tielo u_low (.L_LO(low));"
set paths {}
foreach {cell input output high_inputs} $cells {
  set name [string map {sg13g2_ ""} $cell]
  set pins {}
  foreach pin [get_lib_pins */$cell/*] {
    set pin_name [get_name $pin]
    set direction [get_property $pin direction]
    if {$pin_name eq $input} {
      lappend pins ".$pin_name\(${name}_in\)"
    } elseif {$pin_name eq $output} {
      lappend pins ".$pin_name\(${name}_out\)"
    } elseif {$direction eq "input"} {
      lappend pins ".$pin_name\([expr {$pin_name in $high_inputs ? "high" : "low"}]\)"
    }
  }
  lappend lines "  wire ${name}_in;"
  lappend lines "  wire ${name}_out;"
  lappend lines "  wire ${name}_q;"
  lappend lines "  sg13g2_dfrbpq_1 ${name}_launch (.CLK(clk), .RESET_B(rst_n), .D(${name}_q), .Q(${name}_in));"
  lappend lines "  $cell ${name}_spare ([join $pins {, }]);"
  lappend lines "  sg13g2_dfrbpq_1 ${name}_capture (.CLK(clk), .RESET_B(rst_n), .D(${name}_out), .Q(${name}_q));"
  lappend paths $name $input $output
}
lappend lines "endmodule"
set channel [open $::env(SPARE_WORK)/spare_paths.v w]
puts $channel [join $lines "\n"]
close $channel

# Each wire is a ladder of equal segments
proc chn_ladder {net driver load length} {
  global segments wire_res_kohm wire_cap_pf
  set res [expr {$wire_res_kohm * 1000.0 * $length / $segments}]
  set cap [expr {$wire_cap_pf * $length / $segments}]
  set text [format "*D_NET %s %.6f\n*CONN\n*I %s O\n*I %s I\n*CAP\n" $net [expr {$cap * $segments}] $driver $load]
  for {set node 1} {$node <= $segments} {incr node} {
    append text [format "%d %s:%d %.6f\n" $node $net $node $cap]
  }
  append text "*RES\n"
  append text [format "1 %s %s:1 %.4f\n" $driver $net $res]
  for {set node 1} {$node < $segments} {incr node} {
    append text [format "%d %s:%d %s:%d %.4f\n" [expr {$node + 1}] $net $node $net [expr {$node + 1}] $res]
  }
  append text [format "%d %s:%d %s 0.0\n*END\n\n" [expr {$segments + 1}] $net $segments $load]
  return $text
}

set spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_paths\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n"
append spef "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
append spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
foreach {name input output} $paths {
  append spef [chn_ladder ${name}_in ${name}_launch:Q ${name}_spare:$input $wire_um]
  append spef [chn_ladder ${name}_out ${name}_spare:$output ${name}_capture:D $wire_um]
}
set channel [open $::env(SPARE_WORK)/spare_paths.spef w]
puts -nonewline $channel $spef
close $channel

read_verilog $::env(SPARE_WORK)/spare_paths.v
link_design spare_paths
read_spef $::env(SPARE_WORK)/spare_paths.spef
create_clock -name clk -period 10 [get_ports clk]
set_input_transition 0.1 [get_ports clk]

# -----------------------------------------------------------------------------
# Delays
# -----------------------------------------------------------------------------
# Added delay from the launching register's Q pin to the capturing
# register's D pin, both wires and the spare gate included, each arc at its
# later edge
proc chn_arc_delay {from to} {
  set delay 0.0
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach transition {max_rise max_fall} {
      set delay [expr {max($delay, [get_property $edge delay_$transition])}]
    }
  }
  return $delay
}

# The arcs carry no derate, so the sign-off's 5% on cells and nets is
# applied to the sum.
set derate 1.05

report_checks > /dev/null
puts [format "%-22s %10s %10s %10s %10s %12s" cell wire_in_ns gate_ns wire_out_ns added_ns derated_ns]
foreach {cell input output high_inputs} $cells {
  set name [string map {sg13g2_ ""} $cell]
  set launch  [get_pins ${name}_launch/Q]
  set into    [get_pins ${name}_spare/$input]
  set from    [get_pins ${name}_spare/$output]
  set capture [get_pins ${name}_capture/D]
  set wire_in  [chn_arc_delay $launch $into]
  set gate     [chn_arc_delay $into $from]
  set wire_out [chn_arc_delay $from $capture]
  set added [expr {$wire_in + $gate + $wire_out}]
  puts [format "%-22s %10.3f %10.3f %10.3f %10.3f %12.3f" $cell $wire_in $gate $wire_out $added \
          [expr {$added * $derate}]]
}
