# ============================================================================
# Makefile
# Build of dvf from RTL through placement
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk

LANES         ?= $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" rtl/dvf.sv)
BUILD         ?= build/dvf
SYNTH_THREADS ?= 8
PLACE_THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

RTL_DIR   ?= rtl
RTL       := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC  := constraints/dvf_func.sdc
SDC_SHIFT := constraints/dvf_shift.sdc
# A faster grade adds its settings file and the SDC that its own reads.
GRADE_FILES ?=
FLOW_BASE := flow/settings.tcl flow/common.tcl $(GRADE_FILES)
FLOW_ENV   = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC_FUNC) THREADS=$(PLACE_THREADS) \
             GRADE_SETTINGS="$(filter flow/%,$(GRADE_FILES))"

.PHONY: all synth floorplan place check image equiv early ci-flow clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call inputs,FILES,WORDS) writes the hash of the files and the words to
# the target, but only where it changed, so a stage is redone when the
# content of its inputs changes and never for a date alone.
define inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call step,NAME,COMMAND) runs a stage into its log and notes its time.
define step
	@rm -f $@
	@echo "== $(1)"
	@start=$$(date +%s); ( $(2) ) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/logs/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -40 $(BUILD)/logs/$(1).log; exit $$status; fi
	@cp $< $@
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth.done

$(BUILD)/synth.inputs: FORCE
	$(call inputs,$(RTL) $(SDC_FUNC) $(GRADE_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(BUILD)/synth.done: $(BUILD)/synth.inputs
	$(call step,synth,$(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
FLOORPLAN_FILES := $(FLOW_BASE) flow/floorplan.tcl flow/scan_swap.tcl flow/clock_gates.tcl flow/spares.tcl flow/pdn.tcl

floorplan: $(BUILD)/floorplan.done

$(BUILD)/floorplan.inputs: $(BUILD)/synth.done FORCE
	$(call inputs,$(BUILD)/1_synth.v $(SDC_FUNC) $(FLOORPLAN_FILES) tools/tools.mk,)

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	$(call step,floorplan,$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place.done

$(BUILD)/place.inputs: $(BUILD)/floorplan.done FORCE
	$(call inputs,$(BUILD)/2_floorplan.def $(SDC_FUNC) $(FLOW_BASE) flow/place.tcl flow/spare_clocks.tcl flow/scan_stitch.tcl flow/scan_procs.tcl tools/tools.mk,)

$(BUILD)/place.done: $(BUILD)/place.inputs
	$(call step,place,$(FLOW_ENV) $(PNR_RUN) flow/place.tcl)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# The functional constraints are checked in placement, the shift mode's here.
check: $(BUILD)/place.done
	@echo "== check"
	@$(FLOW_ENV) SDC_FILE=$(SDC_SHIFT) $(PNR_RUN) flow/read_mode.tcl > $(BUILD)/logs/read_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/read_shift.log; exit 1; }
	@$(FLOW_ENV) SYNTH_NETLIST=$(BUILD)/1_synth.v CHECK_DESIGN=$(BUILD)/3_place.def \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log | grep -E '^(check|FAIL)'; \
	  exit $${PIPESTATUS[0]}

image: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.done flow/image.tcl
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl > $(BUILD)/logs/image.log 2>&1

equiv: $(BUILD)/equiv.done

$(BUILD)/equiv.inputs: $(BUILD)/place.done FORCE
	$(call inputs,$(BUILD)/1_synth.v $(BUILD)/3_place.v $(RTL) $(EQUIV_SCRIPT) tools/tools.mk,LANES=$(LANES))

$(BUILD)/equiv.done: $(BUILD)/equiv.inputs
	$(call step,equiv,$(EQUIV_RUN))

early: $(BUILD)/place.done $(BUILD)/fakeregfile_128x64_nopower.lib
	$(EARLY_RUN) $(BUILD)/3_place.def

ci-flow: place check image equiv early

# ----------------------------------------------------------------------------
# Model, bench and sign-off
# ----------------------------------------------------------------------------
.PHONY: model bench ci signoff signoff-eco1

model:
	python3 -m pytest model -q -p no:cacheprovider
	python3 model/check_cases.py

# The bench, coverage and mutants need the sources alone.
bench:
	$(SIGNOFF_TOOL) run signoff/dvf.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_bench

# The benches of releases 1.1, 1.2, 1.3 and 1.5 and the flows of releases
# 1.2 to 1.4 through placement run beside the 1.0 bench and flow, to keep CI
# short. Release 1.4 shares its bench with release 1.3.
ci: model
	$(MAKE) -j8 --output-sync=target bench eco-bench ci-flow grade-bench grade-ci-flow lp-bench lp-ci-flow \
	  spare-ci-flow eco2-bench

# The layouts of releases 1.0 to 1.5 with their sign-offs and the project's
# own checks. The grade and release 1.3 are built side by side once release
# 1.0 is, release 1.1 is the ECO on release 1.0, release 1.4 is built
# before its sign-off, and release 1.5 is the metal-only change on it.
# Each run records its figures in runs/signoff.csv, which later runs are
# compared with. The layouts of releases 1.0 to 1.3 must equal their
# recorded digests, and make stops on a difference. A failed sign-off of
# one release is reported at the end and does not stop the next.
signoff: backend
	@$(MAKE) --no-print-directory digests-1-0
	@$(MAKE) -j2 --output-sync=target grade lp
	@$(MAKE) --no-print-directory digests-1-2
	@$(MAKE) --no-print-directory digests-1-3
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/dvf.toml -D build=$(BUILD) --out $(BUILD)/signoff --record || status=1; \
	$(MAKE) -k backend-checks four-state scan-flush || status=1; \
	$(MAKE) eco1 ECO_START=$(BUILD) && $(MAKE) --no-print-directory digests-1-1 || exit 1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-1200 || status=1; \
	$(MAKE) signoff-lp || status=1; \
	$(MAKE) signoff-spare || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	exit $$status

# The digests of the handed-over layouts of releases 1.0 to 1.3.
.PHONY: digests-1-0 digests-1-1 digests-1-2 digests-1-3
digests-1-0: $(BUILD)/finish.done
	@cd $(BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_0.sha256 \
	  || { echo "digests: the layout in $(BUILD) differs from release 1.0"; exit 1; }
	@echo "== digests: $(BUILD) holds the release 1.0 layout"

digests-1-1:
	@cd $(ECO_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_1.sha256 \
	  || { echo "digests: the layout in $(ECO_BUILD) differs from release 1.1"; exit 1; }
	@echo "== digests: $(ECO_BUILD) holds the release 1.1 layout"

digests-1-2:
	@cd $(GRADE_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_2.sha256 \
	  || { echo "digests: the layout in $(GRADE_BUILD) differs from release 1.2"; exit 1; }
	@echo "== digests: $(GRADE_BUILD) holds the release 1.2 layout"

digests-1-3:
	@cd $(LP_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_3.sha256 \
	  || { echo "digests: the layout in $(LP_BUILD) differs from release 1.3"; exit 1; }
	@echo "== digests: $(LP_BUILD) holds the release 1.3 layout"

# The release 1.1 half alone, on a finished release 1.0 build.
signoff-eco1:
	@status=0; \
	if $(MAKE) eco1 ECO_START=$(BUILD); then \
	  $(SIGNOFF_TOOL) run signoff/dvf_eco1.toml -D build=$(ECO_BUILD) -D start=$(BUILD) \
	    --out $(ECO_BUILD)/signoff --record || status=1; \
	  $(MAKE) -k eco-checks ECO_START=$(BUILD) || status=1; \
	else status=1; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include flow/eco1.mk
include flow/grade_1200.mk
include flow/release_lp.mk
include flow/release_spare.mk
include flow/eco2.mk
include flow/documents.mk
include tools/checks.mk
