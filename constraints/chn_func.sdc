# =============================================================================
# chn_func.sdc  Functional mode constraints
# =============================================================================

# The standard grade's clk period, 127.5 MHz, unless clk_period is set
# before this file is read. Sign-off sets it for each grade, and the fast
# grade's file sets it for synthesis and the layout flow.
if {![info exists clk_period]} {
  set clk_period 7.843
}
set cfg_clk_period 20.0

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional operation keeps test mode off, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# The layout flow reads this file through chn_flow.sdc, which sets
# chn_scan_free so that repair also sees the scan shift paths.
if {![info exists chn_scan_free]} {
  # Functional operation keeps shift off, so every flip-flop loads its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.235 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# -----------------------------------------------------------------------------
# Clock cfg_clk, 50 MHz, asynchronous to clk
# -----------------------------------------------------------------------------
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.235 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.050 [get_clocks cfg_clk]

# -----------------------------------------------------------------------------
# Variation and environment
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                        [all_outputs]
set_max_fanout   8                            [current_design]

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set on_clk     [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]
set clk_quarter     [expr {0.25 * $clk_period}]
set cfg_clk_quarter [expr {0.25 * $cfg_clk_period}]

# Formatter, west edge
set formatter_inputs [get_ports {adc_valid adc_sol adc_i* adc_q*}]
set_input_delay {*}$on_clk -max 3.1 $formatter_inputs
set_input_delay {*}$on_clk -min 0.0 $formatter_inputs

# Downlink stream, east edge
set_input_delay  {*}$on_clk -max 3.5 [get_ports dl_ready]
set_input_delay  {*}$on_clk -min 0.0 [get_ports dl_ready]
set_output_delay {*}$on_clk -max 3.5 [get_ports {dl_valid dl_data*}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {dl_valid dl_data*}]

# Register port, south-east corner
set register_inputs  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata* cfg_irq}]
set_input_delay  {*}$on_cfg_clk -max 9.0 $register_inputs
set_input_delay  {*}$on_cfg_clk -min 0.0 $register_inputs
set_output_delay {*}$on_cfg_clk -max 9.0 $register_outputs
set_output_delay {*}$on_cfg_clk -min 0.0 $register_outputs

# Core reset, test and scan ports, a quarter of the clk period. Each reset
# is timed on the clock of its own synchronizer (cfg_rst_n with the register
# port above), whose recovery check bounds it to one period. rst_n into the
# cfg_clk synchronizer is a crossing below.
set core_static [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$on_clk -max $clk_quarter $core_static
set_input_delay {*}$on_clk -min 0.0          $core_static

# Chain 9 ends in the cfg_clk flip-flops, the other chains in clk ones.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$on_clk     -max $clk_quarter     $core_scan_out
set_output_delay {*}$on_clk     -min 0.0              $core_scan_out
set_output_delay {*}$on_cfg_clk -max $cfg_clk_quarter [get_ports {scan_out[9]}]
set_output_delay {*}$on_cfg_clk -min 0.0              [get_ports {scan_out[9]}]

# -----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# -----------------------------------------------------------------------------
# cfg_clk to clk carries the request level into its two-stage synchronizer,
# and the address, write enable and data that clk captures once the
# synchronized request rises. Bound them to one clk period, and drop hold,
# because the two clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the setup bound above stays.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# clk to cfg_clk carries the acknowledge and interrupt levels into their
# synchronizers, the read data that cfg_clk captures once the synchronized
# acknowledge rises, and rst_n into the cfg_clk reset synchronizer. Bound
# them to one cfg_clk period, and drop hold for the same reason.
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between unrelated clocks has no meaning, and the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
