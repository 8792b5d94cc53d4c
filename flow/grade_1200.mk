# ============================================================================
# grade_1200.mk
# Release 1.2: the 1.2 GHz grade of the release 1.1 function, a new layout
# ============================================================================

# The grade is built by the 1.0 rules in a folder of its own, from the
# release 1.1 sources, with its own functional constraints and a settings
# file that the 1.0 and 1.1 builds never read.
GRADE_BUILD    ?= build/dvf_1200
GRADE_SRC      := $(GRADE_BUILD)/src
GRADE_SDC      := constraints/dvf_1200_func.sdc
GRADE_SETTINGS := flow/settings_1200.tcl
GRADE_CONFIG   := signoff/dvf_1200.toml

# The 1.1 patches, then any of the grade's own, which stand in grade/ and
# which the 1.1 build never applies.
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))

GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_SRC)/rtl SDC_FUNC=$(GRADE_SDC) \
             GRADE_FILES="$(GRADE_SETTINGS) constraints/dvf_func.sdc" SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-sources grade grade-place grade-ci-flow grade-bench grade-views grade-release-views \
        grade-checks signoff-1200

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
grade-sources: $(GRADE_SRC)/sources.done

$(GRADE_SRC)/sources.inputs: FORCE
	$(call inputs,$(shell find $(ECO_COPIED) -type f | sort) $(GRADE_PATCHES),)

$(GRADE_SRC)/sources.done: $(GRADE_SRC)/sources.inputs
	@rm -rf $(addprefix $(GRADE_SRC)/,rtl tb model tests)
	@mkdir -p $(GRADE_SRC)/tests
	@cp -r rtl tb model $(GRADE_SRC)/
	@cp tests/reset_xcheck_tb.sv $(GRADE_SRC)/tests/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	@echo "== grade-sources: $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SRC)"
	@cp $< $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# From synthesis to the GDS, the final views and the bus-coupled copies.
grade: grade-sources
	$(GRADE_MAKE) backend bus-spef $(GRADE_BUILD)/shift_views.done

# CI takes the grade through placement, its checks, the equivalence of its
# netlist and its early sign-off.
grade-place: grade-sources
	$(GRADE_MAKE) place

grade-ci-flow: grade-sources
	$(GRADE_MAKE) ci-flow

# The bench of release 1.1 at the grade's clock.
grade-bench: grade-sources
	$(SIGNOFF_TOOL) run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) --only lock,design,bench \
	  --out $(GRADE_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The func views come from the 1.0 rule, the shift views as for release 1.1,
# one session a corner. The rules below run inside the grade's own make,
# whose build folder and flow inputs are the grade's.
GRADE_VIEW_INPUTS := $(GRADE_BUILD)/6_final.odb $(GRADE_BUILD)/6_final_bus_max.spef $(GRADE_BUILD)/6_final_bus_min.spef

grade-views: grade-sources
	$(GRADE_MAKE) $(GRADE_BUILD)/shift_views.done

$(GRADE_BUILD)/shift_views.inputs: $(GRADE_BUILD)/bus_spef.done FORCE
	$(call inputs,$(GRADE_VIEW_INPUTS) $(SDC_SHIFT) $(FLOW_BASE) flow/timing_views.tcl tools/tools.mk,$(PNR_RUN))

$(GRADE_BUILD)/shift_views.done: $(GRADE_BUILD)/shift_views.inputs
	$(call step,shift_views,for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_TARGET=grade-views $(PNR_RUN) flow/timing_views.tcl \
	    || exit 1; done)

# The grade's views stand beside those of 1.0 and 1.1 under views/, and
# its sign-off compares them with every rebuild. Its abstract is 1.0's.
grade-release-views: grade-views
	cp $(GRADE_BUILD)/dvf_ss.lib views/dvf_1_2_ss.lib
	cp $(GRADE_BUILD)/dvf_ff.lib views/dvf_1_2_ff.lib
	cp $(GRADE_BUILD)/dvf_shift_ss.lib views/dvf_1_2_shift_ss.lib
	cp $(GRADE_BUILD)/dvf_shift_ff.lib views/dvf_1_2_shift_ff.lib

# ----------------------------------------------------------------------------
# Project checks of the grade
# ----------------------------------------------------------------------------
# The layout checks and the scan flush on the grade's layout, and the
# four-state check on its RTL.
grade-checks: grade-sources
	@status=0; \
	$(GRADE_MAKE) -k backend-checks scan-flush || status=1; \
	$(MAKE) four-state RTL_DIR=$(GRADE_SRC)/rtl CHECKS_DIR=$(GRADE_BUILD)/checks_four_state || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------
signoff-1200:
	@status=0; \
	if $(MAKE) grade; then \
	  $(SIGNOFF_TOOL) run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) -D start=$(BUILD) \
	    --out $(GRADE_BUILD)/signoff --record || status=1; \
	  $(MAKE) -k grade-checks || status=1; \
	else status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Worst paths at the grade's clock
# ----------------------------------------------------------------------------
# The release 1.0 layout read at 833.3 ps, and the grade's layout, with the
# worst path of release 1.0 followed into both. Each report goes to the
# layout's own reports folder.
GRADE_PATH_ENDS := u_readout.u_ranker.sort_1[1][9]$$_DFFE_PP_ u_readout.u_ranker.sort_1[3][0]$$_DFFE_PP_

.PHONY: grade-worst-paths
grade-worst-paths:
	@status=0; for build in $(BUILD) $(GRADE_BUILD); do \
	  BUILD_DIR=$$build SDC_FILE=$(GRADE_SDC) THREADS=$(PLACE_THREADS) PATH_COUNT=3 \
	    ENDPOINTS='$(GRADE_PATH_ENDS)' $(PNR_RUN) scripts/report_worst_paths.tcl 2>&1 \
	    | grep -v '^\[\|^read\|^generated' > $$build/reports/worst_paths_1200.rpt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  grep '^worst_paths' $$build/reports/worst_paths_1200.rpt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The README's picture of the grade, doc/layout_1_2.png, is a copy of the
# grade's layout picture.
.PHONY: grade-layout-image
grade-layout-image: grade-sources
	$(GRADE_MAKE) layout-image
	cp $(GRADE_BUILD)/layout.png doc/layout_1_2.png
