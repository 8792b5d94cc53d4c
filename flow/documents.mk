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

.PHONY: pin-table floorplan-figure documents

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
	  --settings flow/settings.tcl --out doc/floorplan.png
