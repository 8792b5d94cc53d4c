# ============================================================================
# dvf_common.toml
# Sign-off settings shared by releases 1.0, 1.1 and 1.2
# ============================================================================

# ctl_clk is clk divided by two outside the block, with aligned edges.
related_clocks = [["clk", "ctl_clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The power corner reads a copy of the kit's Liberty without its placeholder
# power tables, so the 2.5 mW of the limits is the only register-file power.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "$build/fakeregfile_128x64_nopower.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in open"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch holds the chain where it passes from ctl_clk to clk registers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["trk_data[66]", "trk_data[67]", "trk_data[68]", "trk_data[69]", "trk_data[70]",
          "trk_data[71]", "trk_data[72]", "trk_data[73]", "trk_data[74]", "trk_data[75]",
          "trk_data[76]", "trk_data[77]", "trk_data[78]", "trk_data[79]", "trk_data[80]",
          "trk_data[81]", "trk_data[82]", "trk_data[83]", "trk_data[84]", "trk_data[85]",
          "trk_data[86]", "trk_data[87]", "trk_data[88]", "trk_data[89]", "trk_data[90]",
          "trk_data[91]", "trk_data[92]", "trk_data[93]", "trk_data[94]", "trk_data[95]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the track word leaves bits 95 to 66 unused, and register addresses ignore bits 1 and 0"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst.first_stage", "u_core_rst_ctl.first_stage"]
modes  = ["func"]
reason = "the core reset enters a two-stage synchronizer on each clock, for assertion and release alike"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_ctl_rst.first_stage"]
modes  = ["func"]
reason = "the control reset enters a two-stage synchronizer, for assertion and release alike"

