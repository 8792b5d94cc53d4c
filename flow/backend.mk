# ============================================================================
# backend.mk
# Clock tree, routing and hand-off views of dvf
# ============================================================================

# Included by the Makefile, whose inputs and step macros, build folder and
# tool commands these rules share.

PYTHON     ?= python3
PYTHON_EXE ?= python3

PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile_128x64

GDS_RUN = $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/6_final.def --tech $(GDS_TECH) \
          $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
          --allow-empty $(GDS_ALLOW_EMPTY) --top dvf --out $(BUILD)/6_final.gds

.PHONY: cts route eco finish bus-spef views release-views gds backend backend-checks layout-image \
        check-m7 check-slvt check-bus-timing report-clock-trees report-update-loop

backend: gds views $(BUILD)/fakeregfile_128x64_nopower.lib

# ----------------------------------------------------------------------------
# Register-file Liberty for power
# ----------------------------------------------------------------------------
# Power and drop charge each register file only the 2.5 mW that the
# specification states, so the kit's placeholder power tables are removed
# from a run-time copy of its Liberty.
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

$(BUILD)/fakeregfile_128x64_nopower.lib: scripts/macro_lib_without_power.py $(MACRO_LIB)
	$(PYTHON) scripts/macro_lib_without_power.py $(MACRO_LIB) $@

# ----------------------------------------------------------------------------
# Clock trees and post-tree repair
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts.done

$(BUILD)/cts.inputs: $(BUILD)/place.done FORCE
	$(call inputs,$(BUILD)/3_place.odb $(SDC_FUNC) $(FLOW_BASE) flow/cts.tcl flow/scan_procs.tcl flow/scan_reorder.tcl \
	  tools/tools.mk,$(PNR_RUN))

$(BUILD)/cts.done: $(BUILD)/cts.inputs
	$(call step,cts,$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route: $(BUILD)/route.done

$(BUILD)/route.inputs: $(BUILD)/cts.done FORCE
	$(call inputs,$(BUILD)/4_cts.odb $(SDC_FUNC) $(FLOW_BASE) flow/route.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/route.done: $(BUILD)/route.inputs
	$(call step,route,$(FLOW_ENV) $(PNR_RUN) flow/route.tcl)

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# Each round's input is extracted with the chip's buses, as the final layout
# is below, and repaired on those parasitics. Round 2 repairs what round 1
# rerouted on estimates.
bus_copies_run = $(PYTHON) scripts/spef_bus_coupling.py $(BUILD)/$(1)_bus.spef \
                 --max $(BUILD)/$(1)_bus_max.spef --min $(BUILD)/$(1)_bus_min.spef \
                 --nets $(BUILD)/$(1)_bus_nets.txt --factor $(BUS_FACTOR)

eco: $(BUILD)/eco_2.done

$(BUILD)/route_bus_extract.inputs: $(BUILD)/route.done FORCE
	$(call inputs,$(BUILD)/5_route.odb $(FLOW_BASE) flow/bus_context.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/route_bus_extract.done: $(BUILD)/route_bus_extract.inputs
	$(call step,route_bus_extract,$(FLOW_ENV) BUS_SOURCE=5_route $(PNR_RUN) flow/bus_context.tcl)

$(BUILD)/route_bus_spef.inputs: $(BUILD)/route_bus_extract.done FORCE
	$(call inputs,$(BUILD)/5_route_bus.spef scripts/spef_bus_coupling.py,$(call bus_copies_run,5_route))

$(BUILD)/route_bus_spef.done: $(BUILD)/route_bus_spef.inputs
	$(call step,route_bus_spef,$(call bus_copies_run,5_route))

$(BUILD)/eco_1.inputs: $(BUILD)/route_bus_spef.done FORCE
	$(call inputs,$(BUILD)/5_route.odb $(BUILD)/5_route_bus_max.spef $(BUILD)/5_route_bus_min.spef \
	  $(SDC_FUNC) $(FLOW_BASE) flow/eco.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/eco_1.done: $(BUILD)/eco_1.inputs
	$(call step,eco_1,$(FLOW_ENV) ECO_ROUND=1 $(PNR_RUN) flow/eco.tcl)

$(BUILD)/eco_1_bus_extract.inputs: $(BUILD)/eco_1.done FORCE
	$(call inputs,$(BUILD)/5_eco_1.odb $(FLOW_BASE) flow/bus_context.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/eco_1_bus_extract.done: $(BUILD)/eco_1_bus_extract.inputs
	$(call step,eco_1_bus_extract,$(FLOW_ENV) BUS_SOURCE=5_eco_1 $(PNR_RUN) flow/bus_context.tcl)

$(BUILD)/eco_1_bus_spef.inputs: $(BUILD)/eco_1_bus_extract.done FORCE
	$(call inputs,$(BUILD)/5_eco_1_bus.spef scripts/spef_bus_coupling.py,$(call bus_copies_run,5_eco_1))

$(BUILD)/eco_1_bus_spef.done: $(BUILD)/eco_1_bus_spef.inputs
	$(call step,eco_1_bus_spef,$(call bus_copies_run,5_eco_1))

$(BUILD)/eco_2.inputs: $(BUILD)/eco_1_bus_spef.done FORCE
	$(call inputs,$(BUILD)/5_eco_1.odb $(BUILD)/5_eco_1_bus_max.spef $(BUILD)/5_eco_1_bus_min.spef \
	  $(SDC_FUNC) $(FLOW_BASE) flow/eco.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/eco_2.done: $(BUILD)/eco_2.inputs
	$(call step,eco_2,$(FLOW_ENV) ECO_ROUND=2 $(PNR_RUN) flow/eco.tcl)

# ----------------------------------------------------------------------------
# Final layout files and abstract
# ----------------------------------------------------------------------------
finish: $(BUILD)/finish.done

$(BUILD)/finish.inputs: $(BUILD)/eco_2.done FORCE
	$(call inputs,$(BUILD)/5_eco.odb $(SDC_FUNC) $(FLOW_BASE) flow/finish.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/finish.done: $(BUILD)/finish.inputs
	$(call step,finish,$(FLOW_ENV) $(PNR_RUN) flow/finish.tcl)

# ----------------------------------------------------------------------------
# Parasitics with the chip's M7 buses
# ----------------------------------------------------------------------------
# The reserved tracks are extracted with a bus wire on each, and the
# couplings to them are then grounded at the Miller factor for the max copy
# and dropped for the min copy. BUS_FACTOR above 2 is for stress runs.
BUS_FACTOR ?= 2
BUS_SPEFS  := $(BUILD)/6_final_bus_max.spef $(BUILD)/6_final_bus_min.spef

BUS_SPEF_RUN = $(PYTHON) scripts/spef_bus_coupling.py $(BUILD)/6_final_bus.spef \
               --max $(BUILD)/6_final_bus_max.spef --min $(BUILD)/6_final_bus_min.spef \
               --nets $(BUILD)/6_final_bus_nets.txt --factor $(BUS_FACTOR)

bus-spef: $(BUILD)/bus_spef.done

$(BUILD)/bus_extract.inputs: $(BUILD)/finish.done FORCE
	$(call inputs,$(BUILD)/6_final.odb $(FLOW_BASE) flow/bus_context.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/bus_extract.done: $(BUILD)/bus_extract.inputs
	$(call step,bus_extract,$(FLOW_ENV) $(PNR_RUN) flow/bus_context.tcl)

$(BUILD)/bus_spef.inputs: $(BUILD)/bus_extract.done FORCE
	$(call inputs,$(BUILD)/6_final_bus.spef scripts/spef_bus_coupling.py,$(BUS_SPEF_RUN))

$(BUILD)/bus_spef.done: $(BUILD)/bus_spef.inputs
	$(call step,bus_spef,$(BUS_SPEF_RUN))

# ----------------------------------------------------------------------------
# Timing views, one session a corner
# ----------------------------------------------------------------------------
# SS is written from the max bus copy and FF from the min one.
views: $(BUILD)/views.done

$(BUILD)/views.inputs: $(BUILD)/bus_spef.done FORCE
	$(call inputs,$(BUILD)/6_final.odb $(BUS_SPEFS) $(SDC_FUNC) $(FLOW_BASE) flow/finish.tcl tools/tools.mk,$(PNR_RUN))

$(BUILD)/views.done: $(BUILD)/views.inputs
	$(call step,views,$(FLOW_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/finish.tcl && $(FLOW_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/finish.tcl)

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The abstract and the two timing views are kept under views/ as well, and
# sign-off compares them with every rebuild.
release-views: $(BUILD)/finish.done $(BUILD)/views.done
	mkdir -p views
	cp $(BUILD)/dvf.lef $(BUILD)/dvf_ss.lib $(BUILD)/dvf_ff.lib views/

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
gds: $(BUILD)/gds.done

$(BUILD)/gds.inputs: $(BUILD)/finish.done FORCE
	$(call inputs,$(BUILD)/6_final.def flow/merge_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(GDS_RUN))

$(BUILD)/gds.done: $(BUILD)/gds.inputs
	$(call step,gds,$(GDS_RUN))

# ----------------------------------------------------------------------------
# Project checks on the finished layout
# ----------------------------------------------------------------------------
backend-checks: check-m7 check-slvt check-bus-timing report-clock-trees report-update-loop

check-m7: $(BUILD)/finish.done
	$(PYTHON) scripts/check_m7_reservation.py --def $(BUILD)/6_final.def --lef $(BUILD)/dvf.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --settings flow/settings.tcl

check-slvt: $(BUILD)/finish.done
	$(PYTHON) scripts/check_slvt_share.py --def $(BUILD)/6_final.def --limit 35

# One session for each corner and mode, each with its log in logs/.
check-bus-timing: $(BUILD)/bus_spef.done
	@$(FLOW_ENV) SDC_SHIFT=$(SDC_SHIFT) $(PNR_RUN) scripts/bus_coupling_timing.tcl 2>&1 | grep -v '^\['; \
	  exit $${PIPESTATUS[0]}

report-clock-trees: $(BUILD)/finish.done
	@DESIGN_DB=$(BUILD)/6_final.odb DESIGN_SPEF=$(BUILD)/6_final.spef \
	  $(FLOW_ENV) $(PNR_RUN) scripts/report_clock_trees.tcl 2>&1 | tee $(BUILD)/reports/clock_trees.rpt | grep -v '^\[\|^read\|^wrote'; \
	  exit $${PIPESTATUS[0]}

# Setup at SS and hold at FF, one session each.
report-update-loop: $(BUILD)/finish.done
	@mkdir -p $(BUILD)/reports; status=0; for corner in ss ff; do \
	  REPORT_CORNER=$$corner DESIGN_DB=$(BUILD)/6_final.odb DESIGN_SPEF=$(BUILD)/6_final.spef \
	    $(FLOW_ENV) $(PNR_RUN) scripts/report_update_loop.tcl 2>&1 | tee $(BUILD)/reports/update_loop_$$corner.rpt \
	    | grep -v '^\[\|^read\|^wrote'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The README's picture, doc/layout.png, is a copy of this file.
layout-image: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/finish.done flow/image.tcl
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 $(IMAGE_RUN) flow/image.tcl > $(BUILD)/logs/layout_image.log 2>&1
