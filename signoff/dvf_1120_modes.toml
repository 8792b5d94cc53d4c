# ============================================================================
# dvf_1120_modes.toml
# Modes and scan port budgets of releases 1.0 and 1.1, clk at 892.8 ps
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dvf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dvf_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# The chains are timed at speed in the functional mode with half a period
# outside the block, and at the shift clock in the shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.446]
output_ns = [0.0, 0.446]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
