# =============================================================================
# Makefile  Hintonia-CHN build, checks and sign-off
# =============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG  := signoff/chn.toml
SIGNOFF ?= signoff
JOBS    ?= 4
# --record writes the run's figures to runs/signoff.csv, --release applies
# the release bars.
SIGNOFF_ARGS ?=

include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/views.mk

.PHONY: all ci cases check-model bench function coverage early-synth early-place \
        routed-checks equiv-synth equiv-layout check-scan check-fourstate check-slice \
        check-em docs bench-internal signoff clean bench-eco1 function-eco1 check-floorplan-eco1 \
        check-scan-eco1 check-fourstate-eco1 check-slice-eco1 equiv-eco1 check-em-eco1 signoff-eco1 \
        routed-checks-eco1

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
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
early-synth: synth
	$(SIGNOFF) run $(CONFIG) --early build/synth/chn_top.v -j $(JOBS) --out build/signoff/early-synth

early-place: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early-place

# The routed layout's checks that CI runs: a router DRC marker, an unrouted
# net, an illegal macro, an unconnected supply, an unconstrained endpoint or
# negative slack fails unless signoff/pending lists it.
routed-checks: eco
	$(SIGNOFF) run $(CONFIG) --only lock,routing,antenna,grid,macros,parasitics,slack,constrained \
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

# Reads the current files of the last whole sign-off run.
check-em:
	python3 checks/em/check_em.py build/signoff/chn/ir/VDD.current.csv build/signoff/chn/ir/VSS.current.csv

# Testbench runs with the checks that read state inside the design
bench-internal:
	checks/bench/run_internal.sh

# Every .rst of the repository through docutils, into build/docs
docs:
	python3 checks/docs/build_docs.py

# -----------------------------------------------------------------------------
# SET_FREE ECO (release 1.1)
# -----------------------------------------------------------------------------
# The patched design is signed off against release 1.0's layout with its own
# configuration. Each own check reads the ECO's layout and the patched RTL.
ECO1_CONFIG  := signoff/chn_eco1.toml
ECO1_CHECKS  := $(ROOT)/build/checks/eco1
ECO1_NETLIST := $(ECO1_CHECKS)/chn_top_eco1.v
ECO1_DESIGN  := build/eco1/design.json

bench-eco1: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/bench-eco1

function-eco1: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) \
	  --out build/signoff/function-eco1

# The ECO layout's checks that CI runs, as routed-checks does for release
# 1.0, with the frozen table. The goals check judges every goal of the
# configuration, the specification's testbench and die area goals too, which
# only a whole run measures, so the ECO's size goals are judged by
# signoff-eco1; the frozen check here counts the same cells.
routed-checks-eco1: eco1
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,routing,antenna,grid,macros,parasitics,slack,constrained,frozen \
	  -j $(JOBS) --out build/signoff/routed-eco1

$(ECO1_NETLIST): $(ECO1_RESULTS)/6_final.def
	LAYOUT_DATABASE=$(ECO1_RESULTS)/6_final.odb checks/scan/placed_netlist.sh $@

check-floorplan-eco1: eco1
	checks/floorplan/check_floorplan.sh $(ECO1_RESULTS)/6_final.def \
	  $(FLOW_WORK)/reports/ihp-sg13g2/chn_top/base/2_1_outline.txt

check-scan-eco1: eco1
	@$(MAKE) --no-print-directory $(ECO1_NETLIST)
	CHECK_WORK=$(ECO1_CHECKS)/scan checks/scan/run_scan.sh $(ECO1_NETLIST)

check-fourstate-eco1: eco1
	@$(MAKE) --no-print-directory $(ECO1_NETLIST)
	DESIGN_JSON=$(ECO1_DESIGN) FOURSTATE_PLUSARGS=+id_version=2 CHECK_WORK=$(ECO1_CHECKS)/fourstate \
	  checks/fourstate/run_fourstate.sh \
	  rtl synth=$(ECO1_SYNTH)/chn_top.v layout=$(ECO1_NETLIST)

check-slice-eco1: eco1
	python3 checks/slice/check_slice.py --def $(ECO1_RESULTS)/6_final.def

equiv-eco1: eco1
	DESIGN_JSON=$(ECO1_DESIGN) EQUIV_NAME=layout-eco1 checks/equiv/run_equiv.sh layout $(ECO1_RESULTS)/6_final.odb

# Reads the current files of the ECO's last whole sign-off run
check-em-eco1:
	python3 checks/em/check_em.py build/signoff/chn_eco1/ir/VDD.current.csv build/signoff/chn_eco1/ir/VSS.current.csv

# Rebuilds release 1.0 and the ECO from the sources and signs the ECO off
signoff-eco1: eco1 check-floorplan-eco1 check-scan-eco1 check-fourstate-eco1 check-slice-eco1 equiv-eco1
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco1 CLOCK_CORNER=slow
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco1 CLOCK_CORNER=fast
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)
	$(MAKE) check-em-eco1

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci:
	bash checks/ci/run_ci.sh

signoff: eco check-floorplan check-scan check-fourstate check-slice equiv-synth equiv-layout
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=slow
	$(MAKE) check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=fast
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)
	$(MAKE) check-em

# The README's picture of the routed block
runs/layout.png: eco
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_IMAGE=$(ROOT)/$@ \
	  LAYOUT_IMAGE_WIDTH=1200 $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_ROOT)/flow/save_image.tcl

# The ECO's cells in the routed block of release 1.1
runs/eco1-cells.png: eco1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def LAYOUT_IMAGE=$(ROOT)/$@ \
	  $(PICTURE_EXE) -gui -no_init -no_splash $(FLOW_ROOT)/flow/eco1_image.tcl

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv build/eco1
