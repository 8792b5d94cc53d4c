# ============================================================================
# documents.mk
# Generated tables and figures of the integration notes
# ============================================================================

# Included by the Makefile. These rules read a finished build and write
# into doc/ or the build's reports, and are not part of CI.

LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: pin-table documents

documents: pin-table

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
pin-table: $(BUILD)/finish.done
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/6_final.def --settings flow/settings.tcl \
	  --source "layout of commit $(LAYOUT_COMMIT)" --out doc/pins.rst
