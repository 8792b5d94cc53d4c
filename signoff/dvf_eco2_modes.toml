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

# ----------------------------------------------------------------------------
# Crossings of the shift mode
# ----------------------------------------------------------------------------
# With scan_en free the shift mode reaches the functional registers too.
# The tester applies the functional inputs ahead of a capture and holds
# them and the resets still while it shifts, and the shift SDC bounds them
# by set_max_delay alone.
[[crossing]]
scheme = "static"
from   = ["trk_data", "trk_valid", "trk_eoe", "vtx_ready", "axi_awvalid", "axi_awaddr", "axi_wvalid",
          "axi_wdata", "axi_wstrb", "axi_bready", "axi_arvalid", "axi_araddr", "axi_rready"]
modes  = ["shift"]
reason = "the tester holds the functional inputs still while it shifts and sets them ahead of each capture"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each reset pin acts on its domain directly, and the tester holds it still while it shifts and captures"
