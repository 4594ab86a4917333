# =============================================================================
# views.mk  Hand-off views of the final layout
# =============================================================================

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The views are written from an ECO's final layout, whose rules are in the
# flow's own make fragment.
ifndef ECO_RESULTS
include $(VIEWS_ROOT)/flow/flow.mk
endif

# -----------------------------------------------------------------------------
# Releases
# -----------------------------------------------------------------------------
# VIEWS_RELEASE picks the layout variant and the make target that builds it,
# the sign-off configuration, its speed grades and runs, the views folder,
# the pin places of the release whose slot it fills, and the spare list.
# Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 3.2 are built from their own commits.
VIEWS_RELEASE ?= 3.3

VIEWS_VARIANT_3.3        ?= eco
VIEWS_BUILD_3.3          ?= eco
VIEWS_CONFIG_3.3         ?= signoff/chn.toml
VIEWS_GRADES_3.3         ?= standard fast
VIEWS_SIGNOFF_3.3        ?= $(VIEWS_ROOT)/build/signoff/views-3.3
VIEWS_REFERENCE_PINS_3.3 ?= $(VIEWS_ROOT)/flow/pin_places.txt
VIEWS_SPARE_LIST_3.3     ?= $(VIEWS_ROOT)/eco/spare_list.csv

ifeq ($(VIEWS_VARIANT_$(VIEWS_RELEASE)),)
$(error VIEWS_RELEASE=$(VIEWS_RELEASE) names no release of the views)
endif

VIEWS_VARIANT        := $(VIEWS_VARIANT_$(VIEWS_RELEASE))
VIEWS_CONFIG         := $(VIEWS_CONFIG_$(VIEWS_RELEASE))
VIEWS_GRADES         := $(VIEWS_GRADES_$(VIEWS_RELEASE))
VIEWS_SIGNOFF        := $(VIEWS_SIGNOFF_$(VIEWS_RELEASE))
VIEWS_BUILD          := $(VIEWS_BUILD_$(VIEWS_RELEASE))
VIEWS_REFERENCE_PINS := $(VIEWS_REFERENCE_PINS_$(VIEWS_RELEASE))
VIEWS_SPARE_LIST     := $(VIEWS_SPARE_LIST_$(VIEWS_RELEASE))

# Constraints of each mode and grade: the file that is read first, then the
# files that it reads. The fast grade's file sets its period and reads the
# standard grade's. Sign-off reads the last file alone, with the grade's
# period set as a variable, so the views check looks for that one among the
# run's inputs.
VIEWS_MODES                  := func shift
VIEWS_SOURCES_func_standard  := constraints/chn_func.sdc
VIEWS_SOURCES_func_fast      := constraints/chn_func_fast.sdc constraints/chn_func.sdc
VIEWS_SOURCES_shift_standard := constraints/chn_shift.sdc
VIEWS_SOURCES_shift_fast     := constraints/chn_shift.sdc

VIEWS_DIR     := $(VIEWS_ROOT)/build/views/$(VIEWS_RELEASE)
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_DEV     := $(VIEWS_WORK)/planted
VIEWS_THREADS ?= 4
VIEWS_JOBS    ?= 4
VIEWS_STA     ?= sta
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_LAYOUT  := $(FLOW_WORK)/results/ihp-sg13g2/chn_top/$(VIEWS_VARIANT)/6_final
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

VIEWS_SDCS  := $(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),chn_top_$(mode)_$(grade).sdc))
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,chn_top.gds chn_top.lef chn_top.v \
                 chn_top_slow_1p08V_125C.lib chn_top_fast_1p32V_m40C.lib \
                 chn_top_slow.spef chn_top_fast.spef $(VIEWS_SDCS) \
                 $(if $(VIEWS_SPARE_LIST),chn_top_spares.csv))

.PHONY: views views-check-bad

views: $(VIEWS_DIR)/check.txt

# The release's ECO target rebuilds its final layout when its inputs change,
# so every view of the layout waits for it.
ifneq ($(VIEWS_BUILD),)
$(VIEWS_FILES): | $(VIEWS_BUILD)
endif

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
VIEWS_CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
VIEWS_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# -----------------------------------------------------------------------------
# Sign-off runs, one a grade
# -----------------------------------------------------------------------------
# The budgets of the stand-alone constraints are resolved on the sign-off
# command's parasitics, and their port slack is checked against its timing
# at the same grade. Both come from a run of those checks alone, in a folder
# of its own, so that a whole sign-off run's folder is never emptied.
SIGNOFF ?= signoff

views_signoff_spefs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)-$1/parasitics/$(corner).spef)
views_signoff_files = $(VIEWS_SIGNOFF)-$1/report.json $(call views_signoff_spefs,$1) \
                      $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                        $(VIEWS_SIGNOFF)-$1/timing/$(mode)/$(corner)/sta.tsv))
VIEWS_SIGNOFF_FILES := $(foreach grade,$(VIEWS_GRADES),$(call views_signoff_files,$(grade)))

# A run that fails only on timing misses has measured every path, and its
# tables serve the views. Any other failure leaves parasitics and tables that
# may be partial, so its report is renamed to keep the next make call from
# taking the run as done.
define views_signoff_rule
$(call views_signoff_files,$1) &: $(VIEWS_LAYOUT).def | $(VIEWS_BUILD)
	cd $(VIEWS_ROOT) && $(SIGNOFF) run $(VIEWS_CONFIG) -D grade=$1 --only parasitics,slack -j $(VIEWS_JOBS) \
	  --out $(VIEWS_SIGNOFF)-$1 \
	  || $(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views_check.py --measured-run $(VIEWS_SIGNOFF)-$1 \
	  || { mv -f $(VIEWS_SIGNOFF)-$1/report.json $(VIEWS_SIGNOFF)-$1/report_failed.json 2>/dev/null; exit 1; }
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_signoff_rule,$(grade))))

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
# Spare list
# -----------------------------------------------------------------------------
# The committed list is handed over as it stands, and the views check holds
# it to the layout, so a list that a new layout has left behind fails there.
$(VIEWS_DIR)/chn_top_spares.csv: $(VIEWS_SPARE_LIST) $(VIEWS_LAYOUT).def
	@mkdir -p $(@D)
	cp $(VIEWS_SPARE_LIST) $@

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
$(VIEWS_DIR)/chn_top.lef: $(VIEWS_LAYOUT).def $(VIEWS_ROOT)/flow/views_abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_LEF=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { cat $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Stand-alone constraints of each mode and grade
# -----------------------------------------------------------------------------
# The budgets are measured in the timer that sign-off uses, on the views'
# netlist with the grade's sign-off parasitics, one corner a session: the
# fast corner first, then the slow one, whose session chooses each clock's
# reference pin from both corners' arrivals and writes the file.

# views_sdc MODE_GRADE, GRADE, CORNER_NAME, OUTPUT ARRIVALS, LOG, OTHER CORNERS' ARRIVALS, SDC
define views_sdc
	VIEWS_CORNER=$3 VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_LIBS="$(VIEWS_LIBS_$(firstword $(subst _, ,$3)))" \
	VIEWS_NETLIST=$(VIEWS_DIR)/chn_top.v VIEWS_TOP=chn_top VIEWS_SPEF=$(VIEWS_SIGNOFF)-$2/parasitics/$3.spef \
	VIEWS_CONSTRAINTS=$(VIEWS_ROOT)/$(firstword $(VIEWS_SOURCES_$1)) VIEWS_ARRIVALS_OUT=$4 \
	$(if $7,VIEWS_ARRIVALS_IN="$(strip $6)" VIEWS_SDC_OUT=$7) \
	  $(VIEWS_STA) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_sdc.tcl \
	  > $5 2>&1 || { cat $5; rm -f $4 $7; exit 1; }
endef

# views_sdc_rules MODE, GRADE
define views_sdc_rules
$(VIEWS_WORK)/arrivals_$1_$2_fast.tsv: $(addprefix $(VIEWS_ROOT)/,$(VIEWS_SOURCES_$1_$2)) $(VIEWS_DIR)/chn_top.v \
    $(VIEWS_ROOT)/flow/views_sdc.tcl $(call views_signoff_spefs,$2)
	@mkdir -p $$(@D)
	$$(call views_sdc,$1_$2,$2,fast_1p32V_m40C,$$@,$(VIEWS_WORK)/sdc_$1_$2_fast.log,,)

$(VIEWS_DIR)/chn_top_$1_$2.sdc: $(VIEWS_WORK)/arrivals_$1_$2_fast.tsv
	@mkdir -p $$(@D)
	$$(call views_sdc,$1_$2,$2,slow_1p08V_125C,$(VIEWS_WORK)/arrivals_$1_$2_slow.tsv,$(VIEWS_WORK)/sdc_$1_$2.log,\
	  $(VIEWS_WORK)/arrivals_$1_$2_fast.tsv,$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_sdc_rules,$(mode),$(grade)))))

# -----------------------------------------------------------------------------
# Corner extraction rules
# -----------------------------------------------------------------------------
# The flow's rules are nominal. Each corner scales their capacitance by the
# mean spread of the kit's max or min deck against its nominal deck, and
# their wire resistance layer by layer to the kit's corner sheet resistance.
# The kit's decks are not used directly, because this extractor reads them
# with several times the flow's wire capacitance. The via resistance of the
# corner goes beside the rules, to be set on the database's cut layers.
VIEWS_FLOW_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_KIT_RULES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2

$(VIEWS_WORK)/rc_%.rules $(VIEWS_WORK)/rc_%.vias: $(VIEWS_FLOW_RULES) $(VIEWS_ROOT)/flow/views_rules.py
	@mkdir -p $(@D)
	python3 $(VIEWS_ROOT)/flow/views_rules.py $(VIEWS_FLOW_RULES) \
	  $(VIEWS_KIT_RULES).nom.magic.rules $(VIEWS_KIT_RULES).$*.magic.rules $* \
	  $(VIEWS_WORK)/rc_$*.rules $(VIEWS_WORK)/rc_$*.vias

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
# Parasitics, one session a corner
# -----------------------------------------------------------------------------
VIEWS_SPEF_INPUTS := $(VIEWS_LAYOUT).def $(VIEWS_ROOT)/flow/views.tcl

# views_spef CORNER_NAME, RC, VIAS, SPEF, LOG
define views_spef
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$1 \
	VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_RULES=$(VIEWS_WORK)/rc_$2.rules VIEWS_CUT_RESISTANCE="$$(cat $3)" VIEWS_SPEF=$4 \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views.tcl > $5 2>&1 \
	  || { cat $5; rm -f $4; exit 1; }
endef

$(VIEWS_DIR)/chn_top_slow.spef: $(VIEWS_SPEF_INPUTS) $(VIEWS_WORK)/rc_max.rules $(VIEWS_WORK)/rc_max.vias
	$(call views_spef,slow_1p08V_125C,max,$(VIEWS_WORK)/rc_max.vias,$@,$(VIEWS_WORK)/spef_slow.log)

$(VIEWS_DIR)/chn_top_fast.spef: $(VIEWS_SPEF_INPUTS) $(VIEWS_WORK)/rc_min.rules $(VIEWS_WORK)/rc_min.vias
	$(call views_spef,fast_1p32V_m40C,min,$(VIEWS_WORK)/rc_min.vias,$@,$(VIEWS_WORK)/spef_fast.log)

# -----------------------------------------------------------------------------
# Timing views, one session a corner
# -----------------------------------------------------------------------------
# The models are measured in the timer that sign-off uses. The layout tool's
# delay on one a22oi arc of the dl_ready hold path fell 26 ps below the
# library's, and its models carried that error.
VIEWS_MODEL_INPUTS := $(VIEWS_DIR)/chn_top.v $(VIEWS_WORK)/func_model.sdc \
                      $(VIEWS_ROOT)/flow/views_model.tcl $(VIEWS_ROOT)/flow/views_derate.py

# views_model CORNER_NAME, SPEF
define views_model
	VIEWS_CORNER_LIBS="$(VIEWS_LIBS_$(firstword $(subst _, ,$1)))" VIEWS_NETLIST=$(VIEWS_DIR)/chn_top.v \
	VIEWS_SPEF=$2 VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	VIEWS_LIBRARY_NAME=chn_top_$1 VIEWS_LIBERTY=$(VIEWS_WORK)/chn_top_$1.lib \
	  $(VIEWS_STA) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(VIEWS_ROOT)/flow/views_model.tcl \
	  > $(VIEWS_WORK)/model_$1.log 2>&1 || { cat $(VIEWS_WORK)/model_$1.log; exit 1; }
	python3 $(VIEWS_ROOT)/flow/views_derate.py --sdc $(VIEWS_WORK)/func_model.sdc \
	  $(VIEWS_WORK)/chn_top_$1.lib $(VIEWS_DIR)/chn_top_$1.lib
endef

$(VIEWS_DIR)/chn_top_slow_1p08V_125C.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_DIR)/chn_top_slow.spef
	$(call views_model,slow_1p08V_125C,$(VIEWS_DIR)/chn_top_slow.spef)

$(VIEWS_DIR)/chn_top_fast_1p32V_m40C.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_DIR)/chn_top_fast.spef
	$(call views_model,fast_1p32V_m40C,$(VIEWS_DIR)/chn_top_fast.spef)

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views_check.py --views $(VIEWS_DIR) \
  --layout $(VIEWS_LAYOUT) \
  $(foreach grade,$(VIEWS_GRADES),--grade $(grade) $(VIEWS_SIGNOFF)-$(grade)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES), \
    --constraints $(mode)_$(grade)=$(lastword $(VIEWS_SOURCES_$(mode)_$(grade))))) \
  --slow-libs "$(VIEWS_LIBS_slow)" --fast-libs "$(VIEWS_LIBS_fast)" \
  --macro-lefs "$(VIEWS_SRAM_LEFS)" --layer-map $(VIEWS_LAYER_MAP) --sta $(VIEWS_STA) --jobs $(VIEWS_JOBS) \
  $(if $(VIEWS_REFERENCE_PINS),--reference-pins $(VIEWS_REFERENCE_PINS)) \
  $(if $(VIEWS_SPARE_LIST),--spare-list $(VIEWS_DIR)/chn_top_spares.csv --cell-lef $(VIEWS_CELL_LEF))

$(VIEWS_DIR)/check.txt: $(VIEWS_FILES) $(VIEWS_SIGNOFF_FILES) $(VIEWS_REFERENCE_PINS) \
    $(addprefix $(VIEWS_ROOT)/flow/,views_check.py views_spef.py views_rules.py views_liberty.tcl views_ports.tcl)
	$(VIEWS_CHECK) --work $(VIEWS_WORK)/check > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# A timing model with one setup arc 0.1 ns late, an abstract with one pin
# moved by 2 um, and a slow SPEF extracted with the flow's 2 ohm vias must
# each fail their check, and so must the moved pin against the pin places of
# the reference release where there is one, and a spare list without one
# spare flip-flop. The outputs are kept.
VIEWS_PLANTS := model lef via $(if $(VIEWS_REFERENCE_PINS),release) $(if $(VIEWS_SPARE_LIST),spares)

$(VIEWS_DEV)/via/chn_top_slow.spef: $(VIEWS_SPEF_INPUTS) $(VIEWS_WORK)/rc_max.rules $(VIEWS_WORK)/rc_max.vias
	@mkdir -p $(@D)
	sed -E 's/(^| )(Via[1-4]) [0-9.]+/\1\2 2/g' $(VIEWS_WORK)/rc_max.vias > $(@D)/rc_max.vias
	$(call views_spef,slow_1p08V_125C,max,$(@D)/rc_max.vias,$@,$(@D)/spef_slow.log)

views-check-bad: $(VIEWS_DIR)/check.txt $(VIEWS_DEV)/via/chn_top_slow.spef
	@for fault in $(VIEWS_PLANTS); do \
	  $(VIEWS_CHECK) --work $(VIEWS_DEV)/$$fault/check --plant $$fault --planted-spef $(VIEWS_DEV)/via/chn_top_slow.spef \
	    > $(VIEWS_DEV)/check_planted_$$fault.txt 2>&1; \
	  status=$$?; cat $(VIEWS_DEV)/check_planted_$$fault.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL ' $(VIEWS_DEV)/check_planted_$$fault.txt \
	      || grep -q 'could not run' $(VIEWS_DEV)/check_planted_$$fault.txt; then \
	    echo "views-check-bad: the planted $$fault fault passed its check"; exit 1; \
	  fi; \
	done
