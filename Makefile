# =============================================================================
# Makefile  Hintonia-CHN build, checks and sign-off
# =============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG  := signoff/chn.toml
SIGNOFF ?= signoff
JOBS    ?= 4

include $(ROOT)/flow/flow.mk

.PHONY: all ci cases check-model bench function coverage early-synth early-place \
        equiv-synth equiv-layout check-scan check-fourstate signoff clean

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
early-synth: synth
	$(SIGNOFF) run $(CONFIG) --early build/synth/chn_top.v -j $(JOBS) --out build/signoff/early-synth

early-place: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early-place

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
equiv-synth: synth
	checks/equiv/run_equiv.sh synth

equiv-layout: place
	checks/equiv/run_equiv.sh layout

check-scan: place
	checks/scan/run_scan.sh

check-fourstate: synth place
	checks/fourstate/run_fourstate.sh

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci:
	bash checks/ci/run_ci.sh

signoff: place check-floorplan check-scan check-fourstate equiv-synth equiv-layout
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv
