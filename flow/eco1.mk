# =============================================================================
# eco1.mk  SET_FREE ECO: patched sources, synthesis and layout
# =============================================================================

ECO1_DIR     := $(FLOW_ROOT)/build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := $(FLOW_ROOT)/eco/chn_eco1.patch
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/chn_top/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/eco1
ECO1_IMAGE   := $(FLOW_WORK)/eco1.png

.PHONY: eco1-src eco1-synth eco1

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
# The released sources stay as they are. The patch is applied to a copy,
# the patched generator writes the copy's cases, and the copy's design
# description names the copied files from the project's root, so that the
# sign-off command reads the patched design from there.
ECO1_COPIED := rtl tb model tests design.json
ECO1_INPUTS := eco/chn_eco1.patch design.json \
               $(shell cd $(FLOW_ROOT) && find rtl tb model tests -type f 2>/dev/null)

$(ECO1_DIR)/design.json: $(addprefix $(FLOW_ROOT)/,$(ECO1_INPUTS))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cd $(FLOW_ROOT) && cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	cd $(ECO1_SRC) && python3 model/gen_cases.py > $(ECO1_DIR)/gen_cases.log
	cd $(ECO1_SRC) && python3 model/chn_model.py --self-test > $(ECO1_DIR)/model_self_test.log
	python3 $(FLOW_ROOT)/flow/eco_design.py $(ECO1_SRC)/design.json build/eco1/src > $@.new
	mv $@.new $@

eco1-src: $(ECO1_DIR)/design.json

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The released synthesis script and constraints, unchanged
$(ECO1_SYNTH)/chn_top.v: $(ECO1_DIR)/design.json $(FLOW_ROOT)/$(SYNTH_SCRIPT) $(FLOW_ROOT)/constraints/chn_func.sdc
	@mkdir -p $(ECO1_SYNTH)
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $< \
	  > $(ECO1_SYNTH)/chn_top.f
	cd $(FLOW_ROOT) && $(SYNTH_CMD) $(ECO1_SYNTH)/chn_top.f $(ECO1_SYNTH) > $(ECO1_SYNTH)/synth.log 2>&1; \
	  status=$$?; tail -5 $(ECO1_SYNTH)/synth.log; [ $$status -eq 0 ] || rm -f $@; exit $$status

eco1-synth: $(ECO1_SYNTH)/chn_top.v

# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------
ECO1_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO1_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(ECO1_DIR)/cones.tcl: $(ECO1_SYNTH)/chn_top.v $(SYNTH_DIR)/chn_top.v $(ECO_RESULTS)/6_final.def \
    $(FLOW_ROOT)/flow/eco_cones.py
	python3 $(FLOW_ROOT)/flow/eco_cones.py --old $(SYNTH_DIR)/chn_top.v --new $(ECO1_SYNTH)/chn_top.v \
	  --layout-def $(ECO_RESULTS)/6_final.def \
	  --lef $(ECO1_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(ECO1_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	        $(ECO1_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --liberty $(ECO1_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --tcl $@.new --report $(ECO1_DIR)/cones.txt
	mv $@.new $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# One script on release 1.0's final database, as a flow variant of its own.
# It saves a database after each of its steps.
ECO1_LAYOUT_INPUTS := $(ECO_RESULTS)/6_final.def $(ECO1_DIR)/cones.tcl \
                      $(addprefix $(FLOW_ROOT)/flow/,eco1.tcl config.mk) \
                      $(FLOW_ROOT)/constraints/chn_flow.sdc $(FLOW_ROOT)/constraints/chn_func.sdc

$(ECO1_RESULTS)/6_final.def: $(ECO1_LAYOUT_INPUTS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb
	ECO1_CONES=$(ECO1_DIR)/cones.tcl \
	  $(ORFS) FLOW_VARIANT=eco1 RUN_SCRIPT=$(FLOW_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_IMAGE): $(ECO1_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

eco1: eco
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(ECO1_IMAGE)
