# =============================================================================
# Makefile  Hintonia-CHN build, checks and sign-off
# =============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG  := signoff/chn.toml
SIGNOFF ?= signoff
# The one layout is signed off at both speed grades, standard (127.5 MHz)
# and fast (150 MHz). GRADE picks one for the single-grade targets.
GRADES  := standard fast
GRADE   ?= fast
JOBS    ?= 4
# --record writes the run's figures to runs/signoff.csv, --release applies
# the release bars.
SIGNOFF_ARGS ?=

include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/views.mk

.PHONY: all ci cases check-model check-grades bench function coverage early-synth early-place \
        routed-checks equiv-synth equiv-layout check-scan check-fourstate check-slice \
        check-em docs bench-internal check-resetrace signoff clean power-table power-split port-figures \
        check-spares check-spares-bad spare-list check-spare-list layout-pictures

all: place

# -----------------------------------------------------------------------------
# Model and cases
# -----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/chn_model.py --self-test

# -----------------------------------------------------------------------------
# Function: testbench, mutants and coverage
# -----------------------------------------------------------------------------
# The grades' descriptions, constraints and goals name the same periods.
check-grades:
	python3 checks/grades/check_grades.py

# The testbench at each grade's period; mutants and coverage at the
# standard grade's
bench: $(addprefix bench-,$(GRADES))

bench-%:
	$(SIGNOFF) run $(CONFIG) -D grade=$* --only lock,design,bench -j $(JOBS) --out build/signoff/bench-$*

function: bench-fast
	$(SIGNOFF) run $(CONFIG) -D grade=standard --only lock,design,bench,mutants,coverage -j $(JOBS) \
	  --out build/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) -D grade=standard --only coverage -j $(JOBS) --out build/signoff/coverage

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
early-synth: synth
	$(SIGNOFF) run $(CONFIG) -D grade=$(GRADE) --early build/synth/chn_top.v -j $(JOBS) --out build/signoff/early-synth

early-place: place
	$(SIGNOFF) run $(CONFIG) -D grade=$(GRADE) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early-place

# The routed layout's checks that CI runs: a router DRC marker, an unrouted
# net, an illegal macro, an unconnected supply, an unconstrained endpoint or
# negative slack fails unless signoff/pending lists it. The fast grade's
# constraints are the tighter ones.
routed-checks: eco
	$(SIGNOFF) run $(CONFIG) -D grade=$(GRADE) --only lock,routing,antenna,grid,macros,parasitics,slack,constrained \
	  -j $(JOBS) --out build/signoff/routed

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
equiv-synth: synth
	checks/equiv/run_equiv.sh synth

equiv-layout: eco
	checks/equiv/run_equiv.sh layout

check-scan: place
	checks/scan/run_scan.sh

check-fourstate: synth place
	checks/fourstate/run_fourstate.sh

check-slice: eco
	python3 checks/slice/check_slice.py --def $(ECO_RESULTS)/6_final.def

# The spare cluster items of the floorplan check on the routed layout, where
# the clock tree exists
check-spares: eco
	checks/floorplan/check_floorplan.sh --spares $(ECO_RESULTS)/6_final.def "" $(SLICE_SITES)

# The spare items must fail on a copy without a south-east cluster and on one
# with a spare input left open.
SPARE_FAULTS_LAYOUT ?= $(ECO_RESULTS)/6_final.def

check-spares-bad: eco
	checks/floorplan/spare_faults.sh $(SPARE_FAULTS_LAYOUT) $(SLICE_SITES) build/checks/spare_faults

# The spare list of the routed layout, committed as the start of every metal
# ECO. CI writes it again and fails when it differs from the committed one.
SPARE_LIST     := eco/spare_list.csv
SPARE_LIST_CMD  = python3 flow/spare_list.py --def $(ECO_RESULTS)/6_final.def \
                    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

spare-list: eco
	$(SPARE_LIST_CMD) --out $(SPARE_LIST)

check-spare-list: eco
	@mkdir -p build/checks
	$(SPARE_LIST_CMD) --out build/checks/spare_list.csv
	diff -u $(SPARE_LIST) build/checks/spare_list.csv

# Reads the current files of the last whole sign-off run at the fast
# grade, whose currents are the higher.
check-em:
	python3 checks/em/check_em.py build/signoff/chn-fast/ir/VDD.current.csv build/signoff/chn-fast/ir/VSS.current.csv

# Power of a sign-off run by unit and group, and of the workload's first
# window and the gap after it, each in a power run of its own
POWER_RUN ?= build/signoff/chn-$(GRADE)

power-table:
	python3 checks/power/power_table.py $(POWER_RUN)

power-split: eco
	JOBS=$(JOBS) checks/power/power_split.sh

# Port register arrivals of a sign-off run, and the hold that its inputs
# need at the pins, from one timing session a mode and corner on that run's
# netlist and parasitics with the constraints of the run's grade
PORT_GRADE ?= $(GRADE)
PORT_RUN   ?= build/signoff/chn-$(PORT_GRADE)
PORT_WORK  ?= build/port_figures/$(notdir $(PORT_RUN))
PORT_STA   ?= sta

PORT_SOURCES_func  = $(VIEWS_SOURCES_func_$(PORT_GRADE))
PORT_SOURCES_shift = $(VIEWS_SOURCES_shift_$(PORT_GRADE))
PORT_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(PORT_WORK)/$(mode)_$(corner).tsv))

# A session's stem is MODE_CORNER, for example func_slow_1p08V_125C.
port_mode   = $(firstword $(subst _, ,$1))
port_corner = $(patsubst $(call port_mode,$1)_%,%,$1)

$(PORT_WORK)/%.tsv: $(ROOT)/flow/port_hold.tcl $(PORT_RUN)/layout/final.v \
    $(addprefix $(ROOT)/,$(sort $(PORT_SOURCES_func) $(PORT_SOURCES_shift)))
	@test -n "$(PORT_SOURCES_func)" || { echo "port-figures: PORT_GRADE=$(PORT_GRADE) is no grade"; exit 1; }
	@mkdir -p $(@D)
	PORT_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" PORT_NETLIST=$(PORT_RUN)/layout/final.v \
	PORT_SPEF=$(PORT_RUN)/parasitics/$(call port_corner,$*).spef \
	PORT_CONSTRAINTS=$(ROOT)/$(firstword $(PORT_SOURCES_$(call port_mode,$*))) PORT_OUT=$@ \
	  $(PORT_STA) -threads 1 -no_init -no_splash -exit $(ROOT)/flow/port_hold.tcl > $(PORT_WORK)/$*.log 2>&1 \
	  || { cat $(PORT_WORK)/$*.log; rm -f $@; exit 1; }

port-figures: $(PORT_SESSIONS)
	python3 flow/port_figures.py --grade $(PORT_GRADE) $(PORT_RUN) $(PORT_WORK)

# Testbench runs with the checks that read state inside the design
bench-internal:
	checks/bench/run_internal.sh

# Each reset placed on every cfg_clk edge of a register access, at both
# grades' clk periods and two slower ones
check-resetrace:
	checks/resetrace/run_resetrace.sh

# Every .rst of the repository through docutils, into build/docs
docs:
	python3 checks/docs/build_docs.py

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci:
	bash checks/ci/run_ci.sh

signoff: eco check-floorplan check-spares check-scan check-fourstate check-slice equiv-synth equiv-layout
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=slow
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=fast
	$(SIGNOFF) run $(CONFIG) -D grade=standard -j $(JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run $(CONFIG) -D grade=fast -j $(JOBS) $(SIGNOFF_ARGS)
	$(MAKE) check-em

# The README's floorplan picture (SRAMs, units, slice-placed registers and
# spare clusters) and a picture of the routed block
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

runs/layout.png: eco
	python3 flow/floorplan_image.py --def $(ECO_RESULTS)/6_final.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --slice-sites $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/base/slice_sites.txt --width 1200 --out $@

runs/layout-routed.png: eco
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_IMAGE=$(ROOT)/$@ \
	  LAYOUT_IMAGE_WIDTH=1200 $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

layout-pictures: runs/layout.png runs/layout-routed.png

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv
