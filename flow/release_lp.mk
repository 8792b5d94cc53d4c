# ============================================================================
# release_lp.mk
# Release 1.3: power and area recovery, a new layout
# ============================================================================

# Release 1.3 is built by the 1.0 rules in a folder of its own, from the
# release 1.1 sources and the 1.0 constraints, with a settings file that the
# builds of releases 1.0, 1.1 and 1.2 never read.
LP_BUILD    ?= build/dvf_lp
LP_SRC      := $(LP_BUILD)/src
LP_SETTINGS := flow/settings_lp.tcl
LP_CONFIG   := signoff/dvf_lp.toml

LP_MAKE = $(MAKE) BUILD=$(LP_BUILD) RTL_DIR=$(LP_SRC)/rtl GRADE_FILES="$(LP_SETTINGS)" SIGNOFF_CONFIG=$(LP_CONFIG)

.PHONY: lp-sources lp lp-place lp-ci-flow lp-bench lp-views lp-release-views lp-checks signoff-lp \
        lp-layout-image lp-reports flow-power report-hold-gap report-hold-leaves

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
lp-sources: $(LP_SRC)/sources.done

$(LP_SRC)/sources.inputs: FORCE
	$(call inputs,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)

$(LP_SRC)/sources.done: $(LP_SRC)/sources.inputs
	@rm -rf $(addprefix $(LP_SRC)/,rtl tb model tests)
	@mkdir -p $(LP_SRC)/tests
	@cp -r rtl tb model $(LP_SRC)/
	@cp tests/reset_xcheck_tb.sv $(LP_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@echo "== lp-sources: $(words $(ECO_PATCHES)) patches applied in $(LP_SRC)"
	@cp $< $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
lp: lp-sources
	$(LP_MAKE) backend bus-spef $(LP_BUILD)/shift_views.done

lp-place: lp-sources
	$(LP_MAKE) place

lp-ci-flow: lp-sources
	$(LP_MAKE) ci-flow

lp-bench: lp-sources
	$(SIGNOFF_TOOL) run $(LP_CONFIG) -D build=$(LP_BUILD) --only lock,design,bench \
	  --out $(LP_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
LP_VIEW_INPUTS := $(LP_BUILD)/6_final.odb $(LP_BUILD)/6_final_bus_max.spef $(LP_BUILD)/6_final_bus_min.spef

lp-views: lp-sources
	$(LP_MAKE) $(LP_BUILD)/shift_views.done

$(LP_BUILD)/shift_views.inputs: $(LP_BUILD)/bus_spef.done FORCE
	$(call inputs,$(LP_VIEW_INPUTS) $(SDC_SHIFT) $(FLOW_BASE) flow/timing_views.tcl tools/tools.mk,$(PNR_RUN))

$(LP_BUILD)/shift_views.done: $(LP_BUILD)/shift_views.inputs
	$(call step,shift_views,for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_TARGET=lp-views $(PNR_RUN) flow/timing_views.tcl \
	    || exit 1; done)

lp-release-views: lp-views
	cp $(LP_BUILD)/dvf_ss.lib views/dvf_1_3_ss.lib
	cp $(LP_BUILD)/dvf_ff.lib views/dvf_1_3_ff.lib
	cp $(LP_BUILD)/dvf_shift_ss.lib views/dvf_1_3_shift_ss.lib
	cp $(LP_BUILD)/dvf_shift_ff.lib views/dvf_1_3_shift_ff.lib

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
lp-checks: lp-sources
	@status=0; \
	$(LP_MAKE) -k backend-checks scan-flush || status=1; \
	$(MAKE) four-state RTL_DIR=$(LP_SRC)/rtl CHECKS_DIR=$(LP_BUILD)/checks_four_state || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-lp:
	@status=0; \
	if $(MAKE) lp; then \
	  $(SIGNOFF_TOOL) run $(LP_CONFIG) -D build=$(LP_BUILD) -D start=$(BUILD) \
	    --out $(LP_BUILD)/signoff --record || status=1; \
	  $(MAKE) -k lp-checks lp-reports || status=1; \
	else status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Power by group and hold cells by class
# ----------------------------------------------------------------------------
# Read from sign-off's power table of each layout, release 1.1 beside 1.3,
# and from each final netlist.
REPORT_LEFS := $(addprefix --lef ,$(wordlist 2,4,$(GDS_LEFS)))

lp-reports:
	@status=0; for build in $(ECO_BUILD) $(LP_BUILD); do \
	  $(PYTHON) scripts/report_power_groups.py --tsv $$build/signoff/power/instances.tsv \
	    --def $$build/6_final.def $(REPORT_LEFS) --csv $$build/reports/power_groups.csv \
	    > $$build/reports/power_groups.rpt || status=1; \
	  $(PYTHON) scripts/report_hold_cells.py --def $$build/6_final.def $(REPORT_LEFS) \
	    > $$build/reports/hold_cells.rpt || status=1; \
	  cat $$build/reports/power_groups.rpt $$build/reports/hold_cells.rpt; \
	done; exit $$status

# The flow's own estimate of a stage, by group, before routing. Its inputs
# toggle at a fixed rate, so it serves to compare builds at one stage only.
FLOW_POWER_STAGE ?= 4_cts

flow-power:
	@mkdir -p $(BUILD)/reports
	@$(FLOW_ENV) DESIGN_DB=$(BUILD)/$(FLOW_POWER_STAGE).odb CLOCKS_PROPAGATED=$(if $(filter 3_place,$(FLOW_POWER_STAGE)),0,1) \
	  POWER_TSV=$(BUILD)/reports/flow_power_$(FLOW_POWER_STAGE).tsv $(PNR_RUN) scripts/report_flow_power.tcl \
	  > $(BUILD)/logs/flow_power_$(FLOW_POWER_STAGE).log 2>&1 || { tail -20 $(BUILD)/logs/flow_power_$(FLOW_POWER_STAGE).log; exit 1; }
	$(PYTHON) scripts/report_power_groups.py --tsv $(BUILD)/reports/flow_power_$(FLOW_POWER_STAGE).tsv \
	  --def $(BUILD)/$(FLOW_POWER_STAGE).def $(REPORT_LEFS)

# Hold at sign-off's worst FF endpoints and at every endpoint under 20 ps,
# timed on the flow's extraction and on sign-off's, after a sign-off run.
report-hold-gap: $(BUILD)/bus_spef.done
	@$(FLOW_ENV) HOLD_REPORT=$(BUILD)/signoff/timing/func/FF/hold.rpt SIGNOFF_SPEF=$(BUILD)/signoff/parasitics/FF.spef \
	  DESIGN_SPEF=$(BUILD)/6_final.spef BUS_MIN_SPEF=$(BUILD)/6_final_bus_min.spef \
	  $(PNR_RUN) scripts/report_hold_gap.tcl 2>&1 | grep -v '^\[\|^read\|^generated' > $(BUILD)/reports/hold_gap.rpt; \
	  status=$${PIPESTATUS[0]}; grep '^hold gap' $(BUILD)/reports/hold_gap.rpt; exit $$status

# Register data inputs behind hold cells at FF, by launch and capture
# leaf. HOLD_LEAVES_SPEF can name sign-off's FF extraction instead.
HOLD_LEAVES_SPEF ?= $(BUILD)/6_final.spef

report-hold-leaves: $(BUILD)/finish.done
	@mkdir -p $(BUILD)/reports
	@DESIGN_SPEF=$(HOLD_LEAVES_SPEF) HOLD_LEAVES_TSV=$(BUILD)/reports/hold_leaves.tsv \
	  $(FLOW_ENV) $(PNR_RUN) scripts/report_hold_leaves.tcl 2>&1 | grep -v '^\[\|^read\|^generated' \
	  > $(BUILD)/reports/hold_leaves.rpt; \
	  status=$${PIPESTATUS[0]}; cat $(BUILD)/reports/hold_leaves.rpt; exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
lp-layout-image: lp-sources
	$(LP_MAKE) layout-image
	cp $(LP_BUILD)/layout.png doc/layout_1_3.png
