# ============================================================================
# tools.mk
# Tool commands and their options
# ============================================================================

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQUIV_TOOL   := eqcheck
IMAGE_TOOL   := openroad
SIGNOFF_TOOL := signoff

# The port budgets in the SDC come from the sign-off helper, which synthesis
# may only read from a folder that it is told of.
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl out=$(BUILD) lanes=$(LANES) threads=$(SYNTH_THREADS) \
            sdc=$(SDC_FUNC) helper=$(SDC_HELPER_DIR) $(RTL)

PNR_RUN   = $(PNR_TOOL) -exit

EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_RUN     = $(EQUIV_SCRIPT) $(BUILD) $(LANES) $(RTL)

IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init

# Repair calls of the ECO of release 1.1
ECO_HOOKS := tools/eco_hooks.tcl

SIGNOFF_CONFIG ?= signoff/dvf.toml
EARLY_RUN = $(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early
