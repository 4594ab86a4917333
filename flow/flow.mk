# =============================================================================
# flow.mk  Synthesis and layout flow targets
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

DESIGN_JSON  ?= $(FLOW_ROOT)/designs/chn-standard.json
SYNTH_DIR    := $(FLOW_ROOT)/build/synth
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/chn_top/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
PLACED_DEF   := $(FLOW_WORK)/placed.def
PLACED_IMAGE := $(FLOW_WORK)/placed.png
FINAL_IMAGE  := $(FLOW_WORK)/final.png
ECO_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/chn_top/eco
ECO_IMAGE    := $(FLOW_WORK)/eco.png
PICTURE_EXE  ?= openroad
# The layout is made at the fast grade's period.
FLOW_SDC     := $(addprefix $(FLOW_ROOT)/constraints/,chn_flow.sdc chn_func_fast.sdc chn_func.sdc)

.PHONY: synth floorplan place cts route final eco placed-image check-floorplan check-clock flow-inputs \
        grade-report unit-area spare-delay \
        congestion-map route-reserves FORCE

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The file list is rewritten only when the design description names other sources, so
# that an unchanged list leaves the netlist alone. The list is written under
# the process number first, because CI's lanes pass through here together.
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(DESIGN_JSON) 2>/dev/null)

$(SYNTH_DIR)/chn_top.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + \
	                  ["+define+" + v for v in d.get("defines") or []] + d["files"]))' \
	  $(DESIGN_JSON) > $@.new.$$$$; \
	  cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@

$(SYNTH_DIR)/chn_top.v: $(SYNTH_DIR)/chn_top.f $(addprefix $(FLOW_ROOT)/,$(RTL_FILES)) \
                        $(FLOW_ROOT)/$(SYNTH_SCRIPT) $(FLOW_SDC)
	cd $(FLOW_ROOT) && $(SYNTH_CMD) $(SYNTH_DIR)/chn_top.f $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1; \
	  status=$$?; cat $(SYNTH_DIR)/synth.log; [ $$status -eq 0 ] || rm -f $@; exit $$status

synth: $(SYNTH_DIR)/chn_top.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Each stage of the layout flow saves a database. A stage whose own inputs
# changed in content loses its database, and the flow's own rules then
# rebuild it and every later stage. The flow is told that the synthesis
# outputs and the hook scripts are old, so that a new time stamp alone
# starts nothing.
STAGE_1_synth                := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
                                $(FLOW_RESULTS)/chn_func.sdc $(FLOW_RESULTS)/chn_func_fast.sdc \
                                $(FLOW_ROOT)/flow/config.mk \
                                $(FLOW_ROOT)/tools/tools.mk
STAGE_2_1_floorplan          := $(addprefix $(FLOW_ROOT)/flow/,outline.tcl floorplan_plan.tcl \
                                scan_swap.tcl make_tracks.tcl fastroute.tcl)
STAGE_2_2_floorplan_macro    := $(addprefix $(FLOW_ROOT)/flow/,macro_place.tcl floorplan_plan.tcl)
STAGE_2_3_floorplan_tapcell  := $(addprefix $(FLOW_ROOT)/flow/,tapcell.tcl floorplan_plan.tcl)
STAGE_2_4_floorplan_pdn      := $(FLOW_ROOT)/flow/pdn.tcl
STAGE_3_1_place_gp_skip_io   := $(addprefix $(FLOW_ROOT)/flow/,slice_place.tcl spare_plan.tcl spare_cells.tcl scan_stitch.tcl \
                                buffer_tree.tcl floorplan_plan.tcl)
STAGE_3_2_place_iop          := $(addprefix $(FLOW_ROOT)/flow/,pins.tcl pin_places.txt floorplan_plan.tcl)
STAGE_3_3_place_gp           := $(addprefix $(FLOW_ROOT)/flow/,reset_tree.tcl buffer_tree.tcl)
STAGE_4_1_cts                := $(addprefix $(FLOW_ROOT)/flow/,clock_trunk.tcl post_cts.tcl sram_clock.tcl \
                                clock_balance.tcl) $(FLOW_SDC)
STAGE_5_1_grt                := $(addprefix $(FLOW_ROOT)/flow/,fastroute.tcl global_route_finish.tcl \
                                route_overflow.tcl)
STAGE_5_2_route              := $(addprefix $(FLOW_ROOT)/flow/,route_gate.tcl fastroute.tcl route_overflow.tcl)
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
          3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 4_1_cts 5_1_grt 5_2_route

OLD_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
              $(addprefix $(FLOW_ROOT)/flow/,macro_place.tcl tapcell.tcl pdn.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
         OPENROAD_EXE=$(OPENROAD_EXE) $(addprefix -o ,$(OLD_INPUTS))

# chn_flow.sdc reads the functional files from its own folder, so all three
# are copied.
# Each call writes its stamps under its own process number, because CI runs
# checks side by side whose targets all pass through here.
flow-inputs: $(SYNTH_DIR)/chn_top.v
	@mkdir -p $(FLOW_RESULTS) $(FLOW_STAMPS)
	@cmp -s $(SYNTH_DIR)/chn_top.v $(FLOW_RESULTS)/1_2_yosys.v \
	  || cp $(SYNTH_DIR)/chn_top.v $(FLOW_RESULTS)/1_2_yosys.v
	@cmp -s $(FLOW_ROOT)/constraints/chn_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc \
	  || cp $(FLOW_ROOT)/constraints/chn_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	@cmp -s $(FLOW_ROOT)/constraints/chn_func.sdc $(FLOW_RESULTS)/chn_func.sdc \
	  || cp $(FLOW_ROOT)/constraints/chn_func.sdc $(FLOW_RESULTS)/chn_func.sdc
	@cmp -s $(FLOW_ROOT)/constraints/chn_func_fast.sdc $(FLOW_RESULTS)/chn_func_fast.sdc \
	  || cp $(FLOW_ROOT)/constraints/chn_func_fast.sdc $(FLOW_RESULTS)/chn_func_fast.sdc
	@$(foreach stage,$(STAGES), \
	  sha256sum $(STAGE_$(stage)) | sed 's| $(FLOW_ROOT)/| |' > $(FLOW_STAMPS)/$(stage).new.$$$$; \
	  if ! cmp -s $(FLOW_STAMPS)/$(stage).new.$$$$ $(FLOW_STAMPS)/$(stage).sha256; then \
	    echo "Inputs of $(stage) changed: the flow restarts there."; \
	    rm -f $(FLOW_RESULTS)/$(stage).odb; \
	    mv $(FLOW_STAMPS)/$(stage).new.$$$$ $(FLOW_STAMPS)/$(stage).sha256; \
	  else \
	    rm $(FLOW_STAMPS)/$(stage).new.$$$$; \
	  fi;)

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(PLACED_DEF)

cts: flow-inputs
	$(ORFS) cts

# Detailed routing, fill and the final views. The route stage stops after
# global routing when that leaves overflow or far-missed setup.
route: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/5_2_route.odb

final: flow-inputs
	$(ORFS) finish
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(FINAL_IMAGE)

# -----------------------------------------------------------------------------
# Timing ECO on the routed database
# -----------------------------------------------------------------------------
# The ECO reads the final database of the base flow and writes its own as
# another variant, whose final report and GDS the flow then makes.
ECO_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,eco.tcl config.mk) $(FLOW_SDC)

eco: final
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(ECO_IMAGE)

$(ECO_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb $(ECO_INPUTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_IMAGE): $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

# -----------------------------------------------------------------------------
# Placed design as DEF, and its picture
# -----------------------------------------------------------------------------
# The sign-off's early run and the picture read the layout as DEF, because
# the layout tool's database is its own.
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/write_def.tcl

$(PLACED_IMAGE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

placed-image: place
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(PLACED_IMAGE)

$(FINAL_IMAGE): $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

# -----------------------------------------------------------------------------
# Congestion map of the routed layout
# -----------------------------------------------------------------------------
# The flow's layers and reserves, routed globally again on the final
# placement without fill cells, and the placement density beside it.
CONGESTION_DIR := $(FLOW_WORK)/congestion

congestion-map: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(CONGESTION_DIR)
	cd $(CONGESTION_DIR) && QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) IMAGE_DIR=$(CONGESTION_DIR) \
	  LAYOUT_DEF=$< MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PICTURE_EXE) -gui -no_init -no_splash $(FLOW_ROOT)/flow/congestion_heatmaps.tcl > heatmaps.log 2>&1
	python3 $(FLOW_ROOT)/flow/congestion_map.py --congestion $(CONGESTION_DIR)/congestion.csv \
	  --density $(CONGESTION_DIR)/density.csv --macros $(CONGESTION_DIR)/macros.txt \
	  --out $(CONGESTION_DIR) | tee $(CONGESTION_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
SLICE_SITES := $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/base/slice_sites.txt

check-floorplan: place
	$(FLOW_ROOT)/checks/floorplan/check_floorplan.sh $(PLACED_DEF) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/base/2_1_outline.txt $(SLICE_SITES)

# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------
# CLOCK_STAGE is 4_1_cts after the tree or 6_final after routing, and
# CLOCK_VARIANT is base or eco. CLOCK_CORNER (slow or fast) passes through.
CLOCK_STAGE   ?= 4_1_cts
CLOCK_VARIANT ?= base
CLOCK_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/chn_top/$(CLOCK_VARIANT)
CLOCK_SDC      = $(if $(filter 4_1_cts,$(CLOCK_STAGE)),4_cts,$(CLOCK_STAGE)).sdc
CLOCK_REPORT   = $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/$(CLOCK_VARIANT)/clock_$(CLOCK_STAGE)$(if $(CLOCK_CORNER),_$(CLOCK_CORNER)).txt

# -----------------------------------------------------------------------------
# Global-route reserves, as a measurement
# -----------------------------------------------------------------------------
# The global route of the built tree at other Metal2 and Metal3 reserves, run
# once with congestion allowed; the log's last congestion table counts the
# overflow of each layer.
RESERVES_METAL2 ?= 0.65
RESERVES_METAL3 ?= 0.50
RESERVES_DIR     = $(FLOW_WORK)/reserves/$(RESERVES_METAL2)_$(RESERVES_METAL3)

route-reserves: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/route_reserves.tcl $(FLOW_ROOT)/flow/fastroute.tcl
	@mkdir -p $(RESERVES_DIR)
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 RESERVES_DB=$< RESERVES_THREADS=4 \
	RESERVES_METAL2=$(RESERVES_METAL2) RESERVES_METAL3=$(RESERVES_METAL3) \
	RESERVES_REPORT=$(RESERVES_DIR)/congestion.rpt \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/route_reserves.tcl > $(RESERVES_DIR)/route.log 2>&1 \
	  || { cat $(RESERVES_DIR)/route.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(RESERVES_DIR)/route.log

# -----------------------------------------------------------------------------
# Failing paths by unit and class on the global routes
# -----------------------------------------------------------------------------
GRADE_SDC    ?= chn_func_fast.sdc
GRADE_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/base/grade_report.txt

grade-report:
	test -s $(FLOW_RESULTS)/5_1_grt.odb
	GRADE_SDC=$(GRADE_SDC) GRADE_REPORT=$(GRADE_REPORT) \
	  $(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/grade_report.tcl RUN_LOG_NAME_STEM=grade_report run > /dev/null
	sed -n '1,/^Startpoint/p' $(GRADE_REPORT)

# Scan-counted cell area of the synthesized netlist by unit
UNIT_AREA_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,\
                    RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib)

unit-area: $(SYNTH_DIR)/chn_top.v
	python3 $(FLOW_ROOT)/flow/unit_area.py $< $(UNIT_AREA_LIBS)

check-clock:
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_LAYOUT=$(CLOCK_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(CLOCK_RESULTS)/$(CLOCK_SDC) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/checks/clock/clock_report.tcl \
	  > $(CLOCK_REPORT) 2>&1; status=$$?; cat $(CLOCK_REPORT); exit $$status

FORCE:

# -----------------------------------------------------------------------------
# Functional ECO on the routed database
# -----------------------------------------------------------------------------
# ECO_NAME names the flow variant, and ECO_NETLIST is the synthesized netlist
# of the changed RTL. The changed registers' cones are found by simulating
# both netlists, and flow/functional_eco.tcl brings them into the final
# database with every released cell locked.
ECO_NAME     ?=
ECO_NETLIST  ?=
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_WORK     := $(FLOW_WORK)/$(ECO_NAME)

.PHONY: functional-eco

functional-eco: eco
	@test -n "$(ECO_NAME)" && test -s "$(ECO_NETLIST)" || \
	  { echo "functional-eco needs ECO_NAME and ECO_NETLIST"; exit 1; }
	@mkdir -p $(ECO_WORK)
	python3 $(FLOW_ROOT)/flow/eco_cones.py --old $(SYNTH_DIR)/chn_top.v --new $(ECO_NETLIST) \
	  --layout-def $(ECO_RESULTS)/6_final.def \
	  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(ECO_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	        $(ECO_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --prefix $(ECO_NAME) --tcl $(ECO_WORK)/cones.tcl --report $(ECO_WORK)/cones.txt
	rm -f $(FLOW_WORK)/results/ihp-sg13g2/chn_top/$(ECO_NAME)/6_1_fill.odb
	ECO_NAME=$(ECO_NAME) ECO_CONES=$(ECO_WORK)/cones.tcl \
	  $(ORFS) FLOW_VARIANT=$(ECO_NAME) RUN_SCRIPT=$(FLOW_ROOT)/flow/functional_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_$(ECO_NAME) run
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds

# -----------------------------------------------------------------------------
# Spare gate delay
# -----------------------------------------------------------------------------
# Slow-corner delay that a spare gate adds at the far corner of its
# cluster's reach, for the Design Specification's spare cell section
SPARE_DELAY := $(FLOW_ROOT)/build/spare_delay

spare-delay:
	@mkdir -p $(SPARE_DELAY)
	SPARE_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib SPARE_WORK=$(SPARE_DELAY) \
	  sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/spare_delay.tcl > $(SPARE_DELAY)/spare_delay.log 2>&1 \
	  || { cat $(SPARE_DELAY)/spare_delay.log; exit 1; }
	@sed -n '/^cell /,$$p' $(SPARE_DELAY)/spare_delay.log
