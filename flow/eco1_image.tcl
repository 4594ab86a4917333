# =============================================================================
# eco1_image.tcl  Picture of the ECO's cells in the routed block
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The ECO's cells and the four flip-flops that it adds, framed by the cones'
# gates and flip-flops; the buffers ahead of released nets sit at their
# drivers, which may lie outside the frame.
set patterns {eco1_* u_regs.sets_busy_last* u_regs.status?6?* u_regs.irq_enable?6?*}
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set own 0
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      set own 1
    }
  }
  if {!$own} continue
  gui::highlight_inst $name 0
  incr count
  if {[string match eco1_isolation_* $name]} continue
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
if {$count == 0} {
  error "no cell of the ECO in $::env(LAYOUT_DEF)"
}
puts "$count cells of the ECO, in [format {%.1f %.1f %.1f %.1f} [expr {$x_min / $dbu}] [expr {$y_min / $dbu}] \
  [expr {$x_max / $dbu}] [expr {$y_max / $dbu}]] um"

# The cells' bounding box with 20 um around it
set margin [expr {20 * $dbu}]
set area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]]
save_image -area $area -width 1200 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(LAYOUT_IMAGE)
exit
