# =============================================================================
# views.mk  Hand-off views of the final layout
# =============================================================================

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The views are written from the ECO's final layout, whose rules are in the
# flow's own make fragment.
ifndef ECO_RESULTS
include $(VIEWS_ROOT)/flow/flow.mk
endif

VIEWS_DIR     := $(VIEWS_ROOT)/build/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_DEV     := $(VIEWS_ROOT)/build/views-dev
VIEWS_THREADS ?= 4
VIEWS_JOBS    ?= 4
VIEWS_STA     ?= sta
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_LAYOUT  := $(ECO_RESULTS)/6_final
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,chn_top.gds chn_top.lef chn_top.v \
                 chn_top_slow_1p08V_125C.lib chn_top_fast_1p32V_m40C.lib \
                 chn_top_slow.spef chn_top_fast.spef chn_top_func.sdc chn_top_shift.sdc)

.PHONY: views views-check-bad

views: $(VIEWS_DIR)/check.txt $(VIEWS_DIR)/spef_compare.txt

# The ECO target rebuilds the final layout when its inputs change, so every
# view of the layout waits for it.
$(VIEWS_FILES): | eco

# -----------------------------------------------------------------------------
# Libraries and kit files
# -----------------------------------------------------------------------------
VIEWS_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

VIEWS_LIBS_slow := $(VIEWS_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(VIEWS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(VIEWS_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_LIBS_fast := $(VIEWS_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(VIEWS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(VIEWS_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEWS_SRAM_LEFS := $(VIEWS_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                   $(VIEWS_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
VIEWS_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
# The budgets of the stand-alone constraints are resolved on the sign-off
# run's parasitics, and their port slack is checked against that run's. When
# no run is there, its timing checks are run on their own.
SIGNOFF ?= signoff
CONFIG  ?= signoff/chn.toml
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/chn

VIEWS_SIGNOFF_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
VIEWS_SIGNOFF_FILES := $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF_SPEFS) \
                       $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS), \
                         $(VIEWS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

$(VIEWS_SIGNOFF_FILES) &: | eco
	cd $(VIEWS_ROOT) && $(SIGNOFF) run $(CONFIG) --only parasitics,slack -j $(VIEWS_JOBS) --out $(VIEWS_SIGNOFF)

# -----------------------------------------------------------------------------
# GDS and netlist
# -----------------------------------------------------------------------------
$(VIEWS_DIR)/chn_top.gds: $(VIEWS_LAYOUT).def
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT).gds $@

$(VIEWS_DIR)/chn_top.v: $(VIEWS_LAYOUT).def $(VIEWS_ROOT)/flow/views_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_NETLIST=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_netlist.tcl \
	  > $(VIEWS_WORK)/netlist.log 2>&1 || { cat $(VIEWS_WORK)/netlist.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
$(VIEWS_DIR)/chn_top.lef: $(VIEWS_LAYOUT).def $(VIEWS_ROOT)/flow/views_abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_LEF=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { cat $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Stand-alone constraints of each mode
# -----------------------------------------------------------------------------
# Both corners are loaded in one session, so that the reference pin of each
# budget is the register nearest the mean clock arrival at every corner.
$(VIEWS_DIR)/chn_top_%.sdc: $(VIEWS_ROOT)/constraints/chn_%.sdc $(VIEWS_ROOT)/flow/views_sdc.tcl \
    $(VIEWS_LAYOUT).def $(VIEWS_SIGNOFF_SPEFS)
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_LIBS_slow_1p08V_125C="$(VIEWS_LIBS_slow)" VIEWS_LIBS_fast_1p32V_m40C="$(VIEWS_LIBS_fast)" \
	VIEWS_SPEF_slow_1p08V_125C=$(VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	VIEWS_SPEF_fast_1p32V_m40C=$(VIEWS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_CONSTRAINTS=$< VIEWS_SDC_OUT=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_sdc.tcl \
	  > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { cat $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Corner extraction rules
# -----------------------------------------------------------------------------
# The flow's rules are nominal. Each corner scales their capacitance and
# resistance by the mean spread of the kit's max or min deck against its
# nominal deck. The kit's decks are not used directly, because this extractor
# reads them with several times the flow's wire capacitance.
VIEWS_FLOW_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_KIT_RULES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2

$(VIEWS_WORK)/rc_%.rules: $(VIEWS_FLOW_RULES) $(VIEWS_ROOT)/flow/views_rules.py
	@mkdir -p $(@D)
	python3 $(VIEWS_ROOT)/flow/views_rules.py $(VIEWS_FLOW_RULES) \
	  $(VIEWS_KIT_RULES).nom.magic.rules $(VIEWS_KIT_RULES).$*.magic.rules $@

# -----------------------------------------------------------------------------
# Constraints of the timing views
# -----------------------------------------------------------------------------
# A timing model can count the input driving cell into every arc from a
# clock port, and that cell belongs to one corner's library, so the views are
# written from the functional constraints without it.
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_ROOT)/constraints/chn_func.sdc
	@mkdir -p $(@D)
	test "$$(grep -c '^set_driving_cell' $<)" -eq 1
	grep -v '^set_driving_cell' $< > $@

# -----------------------------------------------------------------------------
# Timing views and parasitics, one session a corner
# -----------------------------------------------------------------------------
VIEWS_TIMING_INPUTS := $(VIEWS_LAYOUT).def $(VIEWS_WORK)/func_model.sdc $(VIEWS_ROOT)/flow/views.tcl

# views_timing CORNER, CORNER_NAME, RC
define views_timing
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$1 VIEWS_CORNER_LIBS="$(VIEWS_LIBS_$1)" \
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_RULES=$(VIEWS_WORK)/rc_$3.rules \
	VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/chn_top_$1.spef \
	VIEWS_LIBRARY_NAME=chn_top_$2 VIEWS_LIBERTY=$(VIEWS_DIR)/chn_top_$2.lib \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views.tcl \
	  > $(VIEWS_WORK)/timing_$1.log 2>&1 \
	  || { cat $(VIEWS_WORK)/timing_$1.log; rm -f $(VIEWS_DIR)/chn_top_$1.spef $(VIEWS_DIR)/chn_top_$2.lib; exit 1; }
endef

$(VIEWS_DIR)/chn_top_slow_1p08V_125C.lib $(VIEWS_DIR)/chn_top_slow.spef &: \
    $(VIEWS_TIMING_INPUTS) $(VIEWS_WORK)/rc_max.rules
	$(call views_timing,slow,slow_1p08V_125C,max)

$(VIEWS_DIR)/chn_top_fast_1p32V_m40C.lib $(VIEWS_DIR)/chn_top_fast.spef &: \
    $(VIEWS_TIMING_INPUTS) $(VIEWS_WORK)/rc_min.rules
	$(call views_timing,fast,fast_1p32V_m40C,min)

# -----------------------------------------------------------------------------
# Parasitics against sign-off
# -----------------------------------------------------------------------------
# A report only: the views' extraction rules are scaled from nominal ones.
$(VIEWS_DIR)/spef_compare.txt: $(VIEWS_DIR)/chn_top_slow.spef $(VIEWS_DIR)/chn_top_fast.spef \
    $(VIEWS_SIGNOFF_SPEFS) $(VIEWS_ROOT)/flow/views_spef.py
	python3 $(VIEWS_ROOT)/flow/views_spef.py \
	  --pair slow_1p08V_125C $(VIEWS_DIR)/chn_top_slow.spef $(VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --pair fast_1p32V_m40C $(VIEWS_DIR)/chn_top_fast.spef $(VIEWS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  > $@.new && mv $@.new $@

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views_check.py --views $(VIEWS_DIR) \
  --layout $(VIEWS_LAYOUT) --signoff $(VIEWS_SIGNOFF) \
  --slow-libs "$(VIEWS_LIBS_slow)" --fast-libs "$(VIEWS_LIBS_fast)" \
  --macro-lefs "$(VIEWS_SRAM_LEFS)" --layer-map $(VIEWS_LAYER_MAP) --sta $(VIEWS_STA) --jobs $(VIEWS_JOBS)

$(VIEWS_DIR)/check.txt: $(VIEWS_FILES) $(VIEWS_SIGNOFF_FILES) \
    $(addprefix $(VIEWS_ROOT)/flow/,views_check.py views_spef.py views_liberty.tcl views_ports.tcl)
	$(VIEWS_CHECK) --work $(VIEWS_WORK)/check > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# A timing model with one setup arc 0.1 ns late, and an abstract with one
# pin moved by 2 um, must each fail their check. The outputs are kept.
views-check-bad: $(VIEWS_DIR)/check.txt
	@mkdir -p $(VIEWS_DEV)
	@for fault in model lef; do \
	  $(VIEWS_CHECK) --work $(VIEWS_DEV)/planted_$$fault --plant $$fault \
	    > $(VIEWS_DEV)/check_planted_$$fault.txt 2>&1; \
	  status=$$?; cat $(VIEWS_DEV)/check_planted_$$fault.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(VIEWS_DEV)/check_planted_$$fault.txt; then \
	    echo "views-check-bad: the planted $$fault fault passed its check"; exit 1; \
	  fi; \
	done
