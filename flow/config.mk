# =============================================================================
# config.mk  Layout flow settings for chn_top
# =============================================================================

export DESIGN_NAME     = chn_top
export DESIGN_NICKNAME = chn_top
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Netlist, constraints and views
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../build/synth/chn_top.v
export SDC_FILE            = $(DESIGN_DIR)/../constraints/chn_flow.sdc

export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

export NUM_CORES = 4

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is fixed at RTL freeze (Design Specification, section 11), so
# that no later netlist change moves it. The outline hook derives it again
# from the netlist's cell area and writes that derivation as a report, which
# the floorplan check compares with these numbers.
export DIE_AREA  = 0 0 3757.92 1243.62
export CORE_AREA = 9.60 11.34 3748.32 1232.28

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MAKE_TRACKS         = $(DESIGN_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(DESIGN_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The slices are fixed before the first placement, so that the scan chains
# are stitched by the registers' final places.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(DESIGN_DIR)/slice_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/reset_tree.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2
export PLACE_DENSITY_LB_ADDON        = 0.05

# Timing-driven placement removes every buffer before it starts, the
# scan_en tree among them, so placement is driven by wire length alone.
export GPL_TIMING_DRIVEN = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again once it is
# built and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# The cells' fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8

# -----------------------------------------------------------------------------
# Repair and global routing
# -----------------------------------------------------------------------------
# Hold into the SRAM inputs binds at the slow corner and needs margin there.
export HOLD_SLACK_MARGIN     = 0.1
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_finish.tcl

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# Setup on global routes reads up to about 0.6 ns worse than after
# extraction, so a small miss there is let through to detailed routing.
export PRE_DETAIL_ROUTE_TCL   = $(DESIGN_DIR)/route_gate.tcl
export DETAIL_ROUTE_MIN_SLACK = -0.3

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Decap cells break Metal1 spacing next to some cells, so fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
