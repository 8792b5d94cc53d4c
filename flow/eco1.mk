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
