# ============================================================================
# eco1.mk
# Release 1.1: saturation counter as an ECO on release 1.0
# ============================================================================

ECO_BUILD   ?= build/dvf_eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests/reset_xcheck_tb.sv

.PHONY: eco-sources eco-synth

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

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The 1.0 synthesis script on the patched copy. Its netlist is what
# equivalence compares the ECO's netlist with.
eco-synth: eco-sources
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl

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
              --spec eco/sat_count.json $(addprefix --lib ,$(ECO_LIBS)) --tcl $(ECO_BUILD)/eco_change.tcl \
              --report $(ECO_BUILD)/reports/eco_map.rpt

$(ECO_BUILD)/map.inputs: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/map.inputs: eco-start eco-synth FORCE
	$(call inputs,$(ECO_START)/6_final.v $(ECO_BUILD)/1_synth.v eco/sat_count.json scripts/eco_map.py scripts/eco_netlist.py,$(ECO_MAP_RUN))

$(ECO_BUILD)/map.done: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/map.done: $(ECO_BUILD)/map.inputs
	$(call step,eco_map,$(ECO_MAP_RUN))

# The change enters as the first repair round's result, so the 1.0 rules
# take it from there: bus-coupled extraction, the second repair round, the
# final files, views and GDS.
$(ECO_BUILD)/eco_apply.inputs: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_apply.inputs: $(ECO_BUILD)/map.done FORCE
	$(call inputs,$(ECO_START)/6_final.odb $(ECO_START)/scan_chains.txt $(ECO_BUILD)/eco_change.tcl \
	  $(SDC_FUNC) $(FLOW_BASE) flow/eco1_apply.tcl tools/tools.mk,$(PNR_RUN))

$(ECO_BUILD)/eco_apply.done: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/eco_apply.done: $(ECO_BUILD)/eco_apply.inputs
	$(call step,eco_apply,$(FLOW_ENV) ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_BUILD)/eco_change.tcl \
	  $(PNR_RUN) flow/eco1_apply.tcl)
	@cp $@ $(ECO_BUILD)/eco_1.done

.PHONY: eco-start eco-apply eco
eco-apply: $(ECO_BUILD)/eco_apply.done

eco: eco-apply
	$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/eco_1.done finish views gds bus-spef \
	  $(ECO_BUILD)/fakeregfile_128x64_nopower.lib
