# ============================================================================
# documents.mk
# Generated tables and figures of the integration notes
# ============================================================================

# Included by the Makefile. These rules read a finished build and write
# into doc/ or the build's reports, and are not part of CI.

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: pin-table floorplan-figure spare-figure report-clock-trees-ff report-boundary documents

documents: pin-table floorplan-figure

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
pin-table: $(BUILD)/finish.done
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/6_final.def --settings flow/settings.tcl \
	  --source "layout of commit $(LAYOUT_COMMIT)" --out doc/pins.rst

# ----------------------------------------------------------------------------
# Floorplan figure
# ----------------------------------------------------------------------------
floorplan-figure: $(BUILD)/finish.done
	$(PYTHON_EXE) scripts/floorplan_figure.py --def $(BUILD)/6_final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --settings flow/settings.tcl --source "layout of commit $(LAYOUT_COMMIT)" --out doc/floorplan.png

# ----------------------------------------------------------------------------
# Spare clusters of release 1.4
# ----------------------------------------------------------------------------
spare-figure: $(SPARE_BUILD)/finish.done
	$(PYTHON_EXE) scripts/spare_figure.py --def $(SPARE_BUILD)/6_final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --spares views/dvf_1_4_spares.csv --source "layout of commit $(LAYOUT_COMMIT)" --out doc/spares_1_4.png

# ----------------------------------------------------------------------------
# Clock trees at FF and slack at the ports
# ----------------------------------------------------------------------------
report-clock-trees-ff: $(BUILD)/finish.done
	@CLOCK_CORNER=ff DESIGN_DB=$(BUILD)/6_final.odb DESIGN_SPEF=$(BUILD)/6_final.spef \
	  $(FLOW_ENV) $(PNR_RUN) scripts/report_clock_trees.tcl 2>&1 | tee $(BUILD)/reports/clock_trees_ff.rpt | grep -v '^\[\|^read\|^wrote'; \
	  exit $${PIPESTATUS[0]}

# Each corner in a session of its own, with the parasitics of its view.
report-boundary: $(BUILD)/bus_spef.done
	@status=0; \
	for corner in ss ff; do \
	  side=$$( [ $$corner = ss ] && echo max || echo min ); \
	  BOUNDARY_CORNER=$$corner DESIGN_SPEF=$(BUILD)/6_final_bus_$$side.spef \
	    $(FLOW_ENV) $(PNR_RUN) scripts/report_boundary.tcl > $(BUILD)/reports/boundary_$$corner.rpt 2>&1 || status=1; \
	  grep -v '^\[\|^read\|^wrote' $(BUILD)/reports/boundary_$$corner.rpt; echo; \
	done; exit $$status
