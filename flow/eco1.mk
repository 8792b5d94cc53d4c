# ============================================================================
# eco1.mk
# Release 1.1: saturation counter as an ECO on release 1.0
# ============================================================================

ECO_BUILD   ?= build/dvf_eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests/reset_xcheck_tb.sv

.PHONY: eco-sources eco-synth eco-structure

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The 1.0 sources stay as they are. The patches in eco/ are applied to a
# copy, which the 1.1 bench, synthesis and checks read.
eco-sources: $(ECO_SRC)/sources.done

$(ECO_SRC)/sources.inputs: FORCE
	$(call inputs,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/sources.done: $(ECO_SRC)/sources.inputs
	@rm -rf $(addprefix $(ECO_SRC)/,rtl tb model tests)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp tests/reset_xcheck_tb.sv $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "== eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@cp $< $@

# The 1.1 bench on the patched copy, for CI.
.PHONY: eco-bench
eco-bench: eco-sources
	$(SIGNOFF_TOOL) run signoff/dvf_eco1.toml -D build=$(ECO_BUILD) --only lock,design,bench \
	  --out $(ECO_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The 1.0 synthesis script on the patched copy. Its netlist is what
# equivalence compares the ECO's netlist with.
eco-synth: eco-sources
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl

# The new logic is copied from a second synthesis of the same RTL at a
# 600 ps clock. The 1.0 counters met timing only after the placement-driven
# repair of the 1.0 flow, which the ECO doesn't run: at the real clock
# synthesis builds SAT_COUNT's increment 22 gates deep, at 600 ps 14.
ECO_STRUCTURE     := $(ECO_BUILD)/structure
ECO_STRUCTURE_SDC := $(ECO_STRUCTURE)/dvf_func_600ps.sdc

eco-structure: eco-sources
	@mkdir -p $(ECO_STRUCTURE)
	@sed -e 's/^set core_period .*/set core_period    600.0/' \
	     -e 's/^set control_period .*/set control_period 1200.0/' $(SDC_FUNC) > $(ECO_STRUCTURE_SDC).new
	@if cmp -s $(ECO_STRUCTURE_SDC).new $(ECO_STRUCTURE_SDC); then rm $(ECO_STRUCTURE_SDC).new; \
	  else mv $(ECO_STRUCTURE_SDC).new $(ECO_STRUCTURE_SDC); fi
	$(MAKE) synth BUILD=$(ECO_STRUCTURE) RTL_DIR=$(ECO_SRC)/rtl SDC_FUNC=$(ECO_STRUCTURE_SDC)

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# The ECO is made only on the handed-over layout: the rebuilt 1.0 netlist
# and DEF must equal the digests recorded from release 1.0.
ECO_START ?= build/dvf

eco-start: $(ECO_START)/finish.done
	@cd $(ECO_START) && sha256sum --quiet -c $(CURDIR)/eco/release_1_0.sha256 \
	  || { echo "eco: the start layout differs from release 1.0"; exit 1; }
	@echo "== eco-start: $(ECO_START) holds the release 1.0 layout"

# ----------------------------------------------------------------------------
# Netlist change and layout
# ----------------------------------------------------------------------------
ECO_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_MAP_RUN = $(PYTHON) scripts/eco_map.py --start $(ECO_START)/6_final.v --patched $(ECO_BUILD)/1_synth.v \
              --structure $(ECO_STRUCTURE)/1_synth.v \
              --spec eco/sat_count.json $(addprefix --lib ,$(ECO_LIBS)) --tcl $(ECO_BUILD)/eco_change.tcl \
              --report $(ECO_BUILD)/reports/eco_map.rpt

$(ECO_BUILD)/map.inputs: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/map.inputs: eco-start eco-synth eco-structure FORCE
	$(call inputs,$(ECO_START)/6_final.v $(ECO_BUILD)/1_synth.v $(ECO_STRUCTURE)/1_synth.v eco/sat_count.json scripts/eco_map.py scripts/eco_netlist.py,$(ECO_MAP_RUN))

$(ECO_BUILD)/map.done: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/map.done: $(ECO_BUILD)/map.inputs
	$(call step,eco_map,$(ECO_MAP_RUN))

# The change enters as the first repair round's result, so the 1.0 rules
# extract it with the chip's buses. The ECO's own repair round follows,
# then the 1.0 rules again for the final files, views and GDS.
$(ECO_BUILD)/eco_apply.inputs: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_apply.inputs: $(ECO_BUILD)/map.done FORCE
	$(call inputs,$(ECO_START)/6_final.odb $(ECO_START)/scan_chains.txt $(ECO_BUILD)/eco_change.tcl \
	  $(SDC_FUNC) $(FLOW_BASE) flow/eco1_apply.tcl tools/tools.mk,$(PNR_RUN))

$(ECO_BUILD)/eco_apply.done: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_apply.done: $(ECO_BUILD)/eco_apply.inputs
	$(call step,eco_apply,$(FLOW_ENV) ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_BUILD)/eco_change.tcl \
	  $(PNR_RUN) flow/eco1_apply.tcl)
	@cp $@ $(ECO_BUILD)/eco_1.done

ECO_LATER := $(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/eco_1.done

$(ECO_BUILD)/eco_repair.inputs: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_repair.inputs: $(ECO_BUILD)/eco_apply.done FORCE
	$(ECO_LATER) $(ECO_BUILD)/eco_1_bus_spef.done
	$(call inputs,$(ECO_BUILD)/5_eco_1.odb $(ECO_BUILD)/5_eco_1_bus_max.spef $(ECO_BUILD)/5_eco_1_bus_min.spef \
	  $(SDC_FUNC) $(FLOW_BASE) flow/eco1_repair.tcl $(ECO_HOOKS) tools/tools.mk,$(PNR_RUN))

$(ECO_BUILD)/eco_repair.done: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_repair.done: $(ECO_BUILD)/eco_repair.inputs
	$(call step,eco_repair,$(FLOW_ENV) ECO_HOOKS=$(ECO_HOOKS) $(PNR_RUN) flow/eco1_repair.tcl)
	@cp $@ $(ECO_BUILD)/eco_2.done

.PHONY: eco-start eco-apply eco-repair eco1
eco-apply: $(ECO_BUILD)/eco_apply.done
eco-repair: $(ECO_BUILD)/eco_repair.done

eco1: eco-repair
	$(ECO_LATER) -o $(ECO_BUILD)/eco_2.done finish views gds bus-spef $(ECO_BUILD)/fakeregfile_128x64_nopower.lib
	$(MAKE) eco-views

# ----------------------------------------------------------------------------
# Shift-mode timing views
# ----------------------------------------------------------------------------
# The func views come from the 1.0 rule above. The shift views add the scan
# ports' arcs, one session a corner, each from the bus copy of its corner.
ECO_VIEW_INPUTS := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_bus_max.spef $(ECO_BUILD)/6_final_bus_min.spef

.PHONY: eco-views eco-release-views
eco-views: $(ECO_BUILD)/shift_views.done

$(ECO_BUILD)/shift_views.inputs: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/shift_views.inputs: FORCE
	$(call inputs,$(ECO_VIEW_INPUTS) $(SDC_SHIFT) $(FLOW_BASE) flow/timing_views.tcl tools/tools.mk,$(PNR_RUN))

$(ECO_BUILD)/shift_views.done: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/shift_views.done: $(ECO_BUILD)/shift_views.inputs
	$(call step,shift_views,for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner $(PNR_RUN) flow/timing_views.tcl || exit 1; done)

# The 1.1 views stand beside those of 1.0 under views/, and sign-off of the
# ECO compares them with every rebuild. Its abstract is 1.0's.
eco-release-views: $(ECO_BUILD)/views.done $(ECO_BUILD)/shift_views.done
	cp $(ECO_BUILD)/dvf_ss.lib views/dvf_1_1_ss.lib
	cp $(ECO_BUILD)/dvf_ff.lib views/dvf_1_1_ff.lib
	cp $(ECO_BUILD)/dvf_shift_ss.lib views/dvf_1_1_shift_ss.lib
	cp $(ECO_BUILD)/dvf_shift_ff.lib views/dvf_1_1_shift_ff.lib

# ----------------------------------------------------------------------------
# Project checks of release 1.1
# ----------------------------------------------------------------------------
# The layout checks and the scan flush on the ECO layout, and the four-state
# check on the patched RTL.
.PHONY: eco-checks
eco-checks: eco-sources
	@status=0; \
	$(ECO_LATER) -o $(ECO_BUILD)/eco_2.done -k backend-checks scan-flush || status=1; \
	$(MAKE) four-state RTL_DIR=$(ECO_SRC)/rtl CHECKS_DIR=$(ECO_BUILD)/checks_four_state || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture of the ECO's cells
# ----------------------------------------------------------------------------
.PHONY: eco-figure
eco-figure:
	$(PYTHON_EXE) scripts/eco_figure.py --start $(ECO_START)/6_final.def --final $(ECO_BUILD)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --source "layout of commit $(LAYOUT_COMMIT)" \
	  --out doc/eco_cells.png
