# ============================================================================
# release_spare.mk
# Release 1.4: release 1.3 with spare cells
# ============================================================================

# Release 1.4 is built by the 1.0 rules in a folder of its own, from the
# release 1.1 sources and the 1.0 constraints, with the settings of release
# 1.3 and then its own, which no earlier release reads.
SPARE_BUILD    ?= build/dvf_spare
SPARE_SRC      := $(SPARE_BUILD)/src
SPARE_SETTINGS := flow/settings_spare.tcl
SPARE_CONFIG   := signoff/dvf_spare.toml
SPARE_PREFIX   := spare_

SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) RTL_DIR=$(SPARE_SRC)/rtl GRADE_FILES="$(LP_SETTINGS) $(SPARE_SETTINGS)" \
             SIGNOFF_CONFIG=$(SPARE_CONFIG)

.PHONY: spare-sources spare spare-place spare-ci-flow spare-bench spare-views spare-release-views \
        spare-checks signoff-spare spare-reports spare-report spare-list spare-layout-image

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
spare-sources: $(SPARE_SRC)/sources.done

$(SPARE_SRC)/sources.inputs: FORCE
	$(call inputs,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)

$(SPARE_SRC)/sources.done: $(SPARE_SRC)/sources.inputs
	@rm -rf $(addprefix $(SPARE_SRC)/,rtl tb model tests)
	@mkdir -p $(SPARE_SRC)/tests
	@cp -r rtl tb model $(SPARE_SRC)/
	@cp tests/reset_xcheck_tb.sv $(SPARE_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(SPARE_SRC) < $$patch || exit 1; done
	@echo "== spare-sources: $(words $(ECO_PATCHES)) patches applied in $(SPARE_SRC)"
	@cp $< $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
spare: spare-sources
	$(SPARE_MAKE) backend bus-spef $(SPARE_BUILD)/shift_views.done $(SPARE_BUILD)/spare_list.csv

spare-place: spare-sources
	$(SPARE_MAKE) place

spare-ci-flow: spare-sources
	$(SPARE_MAKE) ci-flow

spare-bench: spare-sources
	$(SIGNOFF_TOOL) run $(SPARE_CONFIG) -D build=$(SPARE_BUILD) --only lock,design,bench \
	  --out $(SPARE_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Timing views and the spare list
# ----------------------------------------------------------------------------
SPARE_VIEW_INPUTS := $(SPARE_BUILD)/6_final.odb $(SPARE_BUILD)/6_final_bus_max.spef $(SPARE_BUILD)/6_final_bus_min.spef

spare-views: spare-sources
	$(SPARE_MAKE) $(SPARE_BUILD)/shift_views.done $(SPARE_BUILD)/spare_list.csv

$(SPARE_BUILD)/shift_views.inputs: $(SPARE_BUILD)/bus_spef.done FORCE
	$(call inputs,$(SPARE_VIEW_INPUTS) $(SDC_SHIFT) $(FLOW_BASE) flow/timing_views.tcl tools/tools.mk,$(PNR_RUN))

$(SPARE_BUILD)/shift_views.done: $(SPARE_BUILD)/shift_views.inputs
	$(call step,shift_views,for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_TARGET=spare-views $(PNR_RUN) flow/timing_views.tcl \
	    || exit 1; done)

$(SPARE_BUILD)/spare_list.csv: $(SPARE_BUILD)/finish.done scripts/spare_list.tcl
	@$(FLOW_ENV) SPARE_LIST=$@ $(PNR_RUN) scripts/spare_list.tcl > $(SPARE_BUILD)/logs/spare_list.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/logs/spare_list.log; exit 1; }
	@grep '^spare list' $(SPARE_BUILD)/logs/spare_list.log

spare-release-views: spare-views
	cp $(SPARE_BUILD)/dvf_ss.lib views/dvf_1_4_ss.lib
	cp $(SPARE_BUILD)/dvf_ff.lib views/dvf_1_4_ff.lib
	cp $(SPARE_BUILD)/dvf_shift_ss.lib views/dvf_1_4_shift_ss.lib
	cp $(SPARE_BUILD)/dvf_shift_ff.lib views/dvf_1_4_shift_ff.lib
	cp $(SPARE_BUILD)/spare_list.csv views/dvf_1_4_spares.csv

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
spare-checks: spare-sources
	@status=0; \
	$(SPARE_MAKE) -k backend-checks scan-flush || status=1; \
	$(MAKE) four-state RTL_DIR=$(SPARE_SRC)/rtl CHECKS_DIR=$(SPARE_BUILD)/checks_four_state || status=1; \
	$(MAKE) spare-report || status=1; \
	exit $$status

# The spare cells by kind, their reach, the leaves of the spare flops at SS
# on the flow's extraction, and their connections. A changed layout passes
# its spare list in SPARE_REPORT_OPTIONS (--free), so that the spares it
# leaves out count as claimed.
spare-report: $(SPARE_BUILD)/finish.done
	@mkdir -p $(SPARE_BUILD)/reports
	@$(SPARE_MAKE) --no-print-directory spare-leaf-slews
	$(PYTHON) scripts/report_spares.py --def $(SPARE_BUILD)/6_final.def $(REPORT_LEFS) --prefix $(SPARE_PREFIX) \
	  --slews $(SPARE_BUILD)/reports/spare_leaves.tsv $(SPARE_REPORT_OPTIONS) | tee $(SPARE_BUILD)/reports/spares.rpt; \
	  exit $${PIPESTATUS[0]}

.PHONY: spare-leaf-slews
spare-leaf-slews:
	@DESIGN_DB=$(BUILD)/6_final.odb DESIGN_SPEF=$(BUILD)/6_final.spef SPARE_SLEWS=$(BUILD)/reports/spare_leaves.tsv \
	  $(FLOW_ENV) $(PNR_RUN) scripts/report_spare_leaves.tcl > $(BUILD)/logs/spare_leaves.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/spare_leaves.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-spare:
	@status=0; \
	if $(MAKE) spare; then \
	  $(SIGNOFF_TOOL) run $(SPARE_CONFIG) -D build=$(SPARE_BUILD) -D start=$(BUILD) \
	    --out $(SPARE_BUILD)/signoff --record || status=1; \
	  $(MAKE) -k spare-checks spare-reports || status=1; \
	else status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Power by group and hold cells by class
# ----------------------------------------------------------------------------
# With the spares as a group of their own. make lp-reports gives release
# 1.3's.
spare-reports:
	@status=0; for build in $(SPARE_BUILD); do \
	  $(PYTHON) scripts/report_power_groups.py --tsv $$build/signoff/power/instances.tsv \
	    --def $$build/6_final.def $(REPORT_LEFS) --spare-prefix $(SPARE_PREFIX) --csv $$build/reports/power_groups.csv \
	    > $$build/reports/power_groups.rpt || status=1; \
	  $(PYTHON) scripts/report_hold_cells.py --def $$build/6_final.def $(REPORT_LEFS) --spare-prefix $(SPARE_PREFIX) \
	    > $$build/reports/hold_cells.rpt || status=1; \
	  cat $$build/reports/power_groups.rpt $$build/reports/hold_cells.rpt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
spare-layout-image: spare-sources
	$(SPARE_MAKE) layout-image
	cp $(SPARE_BUILD)/layout.png doc/layout_1_4.png
