# ============================================================================
# dvf_eco2_modes.toml
# Modes and scan port budgets of release 1.5
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The shift mode times scan_en from its pin.
[[mode]]
name = "func"
sdc  = ["constraints/dvf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dvf_shift_1_5.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# The chains are timed at speed in the functional mode with half a period
# outside the block, and at the shift clock in the shift mode, where
# scan_en takes the same budget as the scan inputs.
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
