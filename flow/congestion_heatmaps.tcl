# =============================================================================
# congestion_heatmaps.tcl  Congestion and density heat maps of a layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set_thread_count 4

# Fill cells would count as placed area
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Macro boxes, which the maps leave out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes [open $::env(IMAGE_DIR)/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}]]
  }
}
close $boxes

# Global routes with the flow's layers, tracks and capacity reserves
source $::env(FLOW_ROOT)/flow/make_tracks.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(IMAGE_DIR)/congestion.rpt

# Heat maps
# The heat maps are filled only with the GUI running, so this script runs
# under -gui offscreen, dumps them and exits; congestion_map.py draws them.
foreach {name file} {Routing congestion Placement density} {
  gui::set_heatmap $name rebuild
  gui::dump_heatmap $name $::env(IMAGE_DIR)/$file.csv
}
exit
