# =============================================================================
# synth.tcl  Synthesis of chn_top at the slow corner
# =============================================================================
#
# gatesyn tools/synth.tcl FILE_LIST OUTPUT_DIR
#
# The file list holds one source a line, with +incdir+DIR and +define+NAME=VALUE
# lines for include folders and macros.

lassign $argv file_list output_dir
if {$file_list eq "" || $output_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl FILE_LIST OUTPUT_DIR"
}
set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set threads  8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads [expr {min($::env(SYNTH_THREADS), 8)}]
}
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology LEF, not the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set_thread_count $threads

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Scan flip-flops are swapped in after the floorplan, and delay cells are
# left to hold repair.
set_dont_use {
  sg13g2_sdf*      sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_lgcp_1    sg13g2_slgcp_1
  sg13g2_dlygate*  sg13g2_ebufn_*  sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_*   sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set sources {}
set options {}
set list_file [open $file_list r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend options -include $folder
  } elseif {[regexp {^\+define\+(.+)$} $line -> macro]} {
    lappend options -define $macro
  } else {
    lappend sources $line
  }
}
close $list_file
if {![llength $sources]} {
  error "$file_list names no source"
}
read_rtl -top chn_top {*}$options {*}$sources

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop, in its own polarity,
# so that the sign-off's RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The one netlist serves both grades, so it is built for the fast one.
read_sdc -read_dir /opt/signoff $root/constraints/chn_func_fast.sdc

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
synthesize -stages $output_dir/stages

report_results                    > $output_dir/chn_top.results.rpt
report_cell_usage                 > $output_dir/chn_top.cells.rpt
report_design_area                > $output_dir/chn_top.area.rpt
report_checks -path_count 20      > $output_dir/chn_top.timing.rpt
write_netlist $output_dir/chn_top.v
