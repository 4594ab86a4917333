# =============================================================================
# chn_shift.sdc  Scan shift mode constraints
# =============================================================================

set shift_period 40.0

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan modes run with test mode on, so every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan enable high, so every flip-flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks clk and cfg_clk, 25 MHz from one tester waveform
# -----------------------------------------------------------------------------
create_clock -name clk     -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name cfg_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.235 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk cfg_clk}]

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
# Port budgets, a quarter of the period from the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set on_clk     [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]
set quarter    [expr {0.25 * $shift_period}]

# Ports of the clk side, with the scan ports of chains 0 to 8
set core_inputs  [get_ports {rst_n adc_valid adc_sol adc_i* adc_q* dl_ready test_mode scan_en scan_in*}]
set core_outputs [get_ports {dl_valid dl_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$on_clk -max $quarter $core_inputs
set_input_delay  {*}$on_clk -min 0.0      $core_inputs
set_output_delay {*}$on_clk -max $quarter $core_outputs
set_output_delay {*}$on_clk -min 0.0      $core_outputs

# Ports of the cfg_clk side. Chain 9 ends in the cfg_clk flip-flops, so its
# scan output is timed on cfg_clk.
set register_inputs  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata* cfg_irq scan_out[9]}]
set_input_delay  {*}$on_cfg_clk -max $quarter $register_inputs
set_input_delay  {*}$on_cfg_clk -min 0.0      $register_inputs
set_output_delay {*}$on_cfg_clk -max $quarter $register_outputs
set_output_delay {*}$on_cfg_clk -min 0.0      $register_outputs

# -----------------------------------------------------------------------------
# Functional crossings
# -----------------------------------------------------------------------------
# No chain passes from cfg_clk to clk, and with scan_en high no D pin loads,
# so cfg_clk to clk holds only the functional crossings of the register
# port. Their hold check would compare the small cfg_clk tree with the
# clk tree, which shift never exercises. Keep a bound of one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold on the functional crossings is not exercised in shift, and the bound above stays.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
