# ============================================================================
# eco2.mk
# Release 1.5: metal-only repair of release 1.4
# ============================================================================

# Release 1.5 is a spare-cell change on the routed layout of release 1.4.
# Its sources are those of release 1.4 with the patches in eco/release_1_5,
# and its shift mode times scan_en from its pin.
ECO2_BUILD    ?= build/dvf_eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES  := $(sort $(wildcard eco/release_1_5/*.patch))
ECO2_CONFIG   := signoff/dvf_eco2.toml
ECO2_START    ?= $(SPARE_BUILD)
SDC_SHIFT_1_5 := constraints/dvf_shift_1_5.sdc

ECO2_MAKE = $(MAKE) BUILD=$(ECO2_BUILD) RTL_DIR=$(ECO2_SRC)/rtl GRADE_FILES="$(LP_SETTINGS) $(SPARE_SETTINGS)" \
            SIGNOFF_CONFIG=$(ECO2_CONFIG) SDC_SHIFT=$(SDC_SHIFT_1_5) ECO_START=$(ECO2_START)

.PHONY: eco2-sources eco2-bench eco2-start eco2-synth eco2 eco2-layout eco2-views eco2-release-views \
        eco2-checks signoff-eco2 digests-1-4 digests-1-5

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
eco2-sources: $(ECO2_SRC)/sources.done

$(ECO2_SRC)/sources.inputs: FORCE
	$(call inputs,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) $(ECO2_PATCHES),)

$(ECO2_SRC)/sources.done: $(ECO2_SRC)/sources.inputs
	@rm -rf $(addprefix $(ECO2_SRC)/,rtl tb model tests)
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@cp tests/reset_xcheck_tb.sv $(ECO2_SRC)/tests/
	@for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@echo "== eco2-sources: $(words $(ECO_PATCHES) $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"
	@cp $< $@

eco2-bench: eco2-sources
	$(SIGNOFF_TOOL) run $(ECO2_CONFIG) -D build=$(ECO2_BUILD) --only lock,design,bench \
	  --out $(ECO2_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# The change is made only on the handed-over layout of release 1.4.
digests-1-4:
	@cd $(SPARE_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_4.sha256 \
	  || { echo "digests: the layout in $(SPARE_BUILD) differs from release 1.4"; exit 1; }
	@echo "== digests: $(SPARE_BUILD) holds the release 1.4 layout"

digests-1-5:
	@cd $(ECO2_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/release_1_5.sha256 \
	  || { echo "digests: the layout in $(ECO2_BUILD) differs from release 1.5"; exit 1; }
	@echo "== digests: $(ECO2_BUILD) holds the release 1.5 layout"

eco2-start: $(ECO2_START)/finish.done
	@cd $(ECO2_START) && sha256sum --quiet -c $(CURDIR)/eco/release_1_4.sha256 \
	  || { echo "eco2: the start layout differs from release 1.4"; exit 1; }
	@echo "== eco2-start: $(ECO2_START) holds the release 1.4 layout"

# The patched RTL with the synthesis settings of release 1.4, which
# equivalence compares the repaired netlist with.
eco2-synth: eco2-sources
	$(ECO2_MAKE) synth

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
eco2: eco2-sources
	$(MAKE) spare
	$(MAKE) eco2-start
	$(ECO2_MAKE) eco2-layout

ECO2_LATER = $(MAKE) BUILD=$(ECO2_BUILD) RTL_DIR=$(ECO2_SRC)/rtl GRADE_FILES="$(LP_SETTINGS) $(SPARE_SETTINGS)" \
             SIGNOFF_CONFIG=$(ECO2_CONFIG) SDC_SHIFT=$(SDC_SHIFT_1_5) ECO_START=$(ECO2_START) -o $(ECO2_BUILD)/eco_2.done

eco2-layout: $(ECO2_BUILD)/eco2_apply.done synth
	$(ECO2_LATER) finish views gds bus-spef $(ECO2_BUILD)/fakeregfile_128x64_nopower.lib \
	  $(ECO2_BUILD)/shift_views.done $(ECO2_BUILD)/spare_list.csv

$(ECO2_BUILD)/eco2_apply.inputs: FORCE
	$(call inputs,$(ECO_START)/6_final.odb $(ECO_START)/scan_chains.txt $(SDC_FUNC) $(FLOW_BASE) \
	  flow/eco2_apply.tcl tools/tools.mk,$(PNR_RUN))

$(ECO2_BUILD)/eco2_apply.done: $(ECO2_BUILD)/eco2_apply.inputs
	$(call step,eco2_apply,$(FLOW_ENV) ECO_START=$(ECO_START) $(PNR_RUN) flow/eco2_apply.tcl)
	@cp $@ $(ECO2_BUILD)/eco_2.done

# ----------------------------------------------------------------------------
# Shift views and the spare list
# ----------------------------------------------------------------------------
ECO2_VIEW_INPUTS := $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final_bus_max.spef $(ECO2_BUILD)/6_final_bus_min.spef

eco2-views: eco2-sources
	$(ECO2_LATER) $(ECO2_BUILD)/shift_views.done $(ECO2_BUILD)/spare_list.csv

$(ECO2_BUILD)/shift_views.inputs: $(ECO2_BUILD)/bus_spef.done FORCE
	$(call inputs,$(ECO2_VIEW_INPUTS) $(SDC_SHIFT) $(FLOW_BASE) flow/timing_views.tcl tools/tools.mk,$(PNR_RUN))

$(ECO2_BUILD)/shift_views.done: $(ECO2_BUILD)/shift_views.inputs
	$(call step,shift_views,for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_TARGET=eco2-views SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    $(PNR_RUN) flow/timing_views.tcl || exit 1; done)

$(ECO2_BUILD)/spare_list.csv: $(ECO2_BUILD)/finish.done scripts/spare_list.tcl
	@$(FLOW_ENV) SPARE_LIST=$@ $(PNR_RUN) scripts/spare_list.tcl > $(ECO2_BUILD)/logs/spare_list.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/spare_list.log; exit 1; }
	@grep '^spare list' $(ECO2_BUILD)/logs/spare_list.log

eco2-release-views: eco2-views
	cp $(ECO2_BUILD)/dvf_ss.lib views/dvf_1_5_ss.lib
	cp $(ECO2_BUILD)/dvf_ff.lib views/dvf_1_5_ff.lib
	cp $(ECO2_BUILD)/dvf_shift_ss.lib views/dvf_1_5_shift_ss.lib
	cp $(ECO2_BUILD)/dvf_shift_ff.lib views/dvf_1_5_shift_ff.lib
	cp $(ECO2_BUILD)/spare_list.csv views/dvf_1_5_spares.csv

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# The layout checks and the scan flush on the repaired layout, the
# four-state check on the patched RTL and the spare report.
eco2-checks: eco2-sources
	@status=0; \
	$(ECO2_LATER) -k backend-checks scan-flush || status=1; \
	$(MAKE) four-state RTL_DIR=$(ECO2_SRC)/rtl CHECKS_DIR=$(ECO2_BUILD)/checks_four_state || status=1; \
	$(MAKE) spare-report SPARE_BUILD=$(ECO2_BUILD) SPARE_REPORT_OPTIONS="--free $(ECO2_BUILD)/spare_list.csv" \
	  || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-eco2:
	@status=0; \
	if $(MAKE) eco2 && $(MAKE) --no-print-directory digests-1-5; then \
	  $(SIGNOFF_TOOL) run $(ECO2_CONFIG) -D build=$(ECO2_BUILD) -D start=$(ECO2_START) \
	    --out $(ECO2_BUILD)/signoff --record || status=1; \
	  $(MAKE) -k eco2-checks || status=1; \
	else status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
.PHONY: eco2-layout-image
eco2-layout-image: eco2-sources
	$(ECO2_LATER) layout-image
	cp $(ECO2_BUILD)/layout.png doc/layout_1_5.png

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------
# The track port's new path in the func mode and the scan enable in the
# shift mode, at SS and FF, on the flow's extraction.
.PHONY: report-change-paths
report-change-paths: eco2-sources
	@mkdir -p $(ECO2_BUILD)/reports; status=0; for mode in func shift; do for corner in ss ff; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner SHIFT_SDC_FILE=$(SDC_SHIFT_1_5) \
	    $(MAKE) --no-print-directory -s BUILD=$(ECO2_BUILD) GRADE_FILES="$(LP_SETTINGS) $(SPARE_SETTINGS)" \
	    change-paths-session > $(ECO2_BUILD)/reports/change_paths_$${mode}_$$corner.rpt 2>&1 || status=1; \
	  grep -v '^\[\|^read\|^generated' $(ECO2_BUILD)/reports/change_paths_$${mode}_$$corner.rpt; \
	done; done; exit $$status

.PHONY: change-paths-session
change-paths-session:
	@$(FLOW_ENV) $(PNR_RUN) scripts/report_change_paths.tcl
