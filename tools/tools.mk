# =============================================================================
# tools.mk  Tool commands and options
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_EXE      ?= gatesyn
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_CMD       = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The layout tool takes OpenROAD's command line and scripts, so the flow
# runs it in place of openroad.
OPENROAD_EXE   ?= /usr/local/bin/laypnr

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------
SIM_EXE        ?= poppy
SIM_THREADS    ?= 4
SIM_CMD         = $(SIM_EXE) sim --threads $(SIM_THREADS)
SIM_VERILATE    = $(SIM_EXE) verilate

# -----------------------------------------------------------------------------
# Equivalence checker
# -----------------------------------------------------------------------------
EQUIV_EXE      ?= eqcheck
EQUIV_CMD       = $(EQUIV_EXE) --config
