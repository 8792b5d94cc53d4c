# ============================================================================
# checks.mk
# Simulator runs of the project's own checks
# ============================================================================

# Included at the end of the Makefile, whose build folder, RTL list, lane
# count and flow home these rules share. The outputs go to CHECKS_DIR, which
# can be pointed away from a build folder that must stay untouched.

SIM_TOOL    ?= poppy
PYTHON      ?= python3
SIM_SEED    ?= 1
SIM_THREADS ?= 4
CHECKS_DIR  ?= $(BUILD)/checks
CELL_KIT    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SIM_RUN      = $(SIM_TOOL) sim --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)

.PHONY: four-state scan-flush

# $(call timed_sim,ARGUMENTS) runs the simulator into the target's log in
# CHECKS_DIR, shows the log and notes the time.
define timed_sim
	@start=$$(date +%s); \
	  $(SIM_RUN) $(1) > $(CHECKS_DIR)/$@.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/$@.log; \
	  echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Four-state reset check on the RTL
# ----------------------------------------------------------------------------
four-state:
	@echo "== four-state"
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(RTL) $(wildcard sim/*.sv) tests/reset_xcheck_tb.sv > $(CHECKS_DIR)/four-state.f
	$(call timed_sim,-f $(CHECKS_DIR)/four-state.f --top reset_xcheck_tb -G LANES=$(LANES))

# ----------------------------------------------------------------------------
# Scan flush of the final netlist
# ----------------------------------------------------------------------------
# The netlist runs from X on the PDK's cell models, without timing, and with
# the project's own model of the register file.
scan-flush: $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	@echo "== scan-flush"
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/cell_models.py --kit $(CELL_KIT) --flavor L --flavor SL \
	  --netlist $(BUILD)/6_final.v --out $(CHECKS_DIR)/cell_models.v
	@$(PYTHON) scripts/scan_chain_table.py $(BUILD)/scan_chains.txt --out $(CHECKS_DIR)/scan_chains.svh
	@printf '%s\n' $(CHECKS_DIR)/cell_models.v sim/fakeregfile_128x64.sv $(BUILD)/6_final.v \
	  tests/scan_flush_tb.sv > $(CHECKS_DIR)/scan-flush.f
	$(call timed_sim,-nospecify +incdir+$(CHECKS_DIR) -f $(CHECKS_DIR)/scan-flush.f --top scan_flush_tb)
