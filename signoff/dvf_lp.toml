include = ["signoff/dvf_lp.limits.toml", "signoff/dvf_common.toml",
           "signoff/dvf_1120_modes.toml"]
design  = "design_lp.json"
name    = "dvf_lp"

# Release 1.3 is the release 1.1 function laid out again at 892.8 ps with
# the power and area levers of flow/settings_lp.tcl, in the outline and with
# the pins of release 1.0. make lp-sources writes the release 1.1 sources and
# bench, and make lp builds the layout.
[vars]
build = "build/dvf_lp"
start = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# What stays as in release 1.0
# ----------------------------------------------------------------------------
# The layout is new, so its cells and wires differ. Its ports, pin shapes
# and order, outline and the power mesh on M8 and M9 must equal those of
# the release 1.0 layout.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract is that of release 1.0. make lp-release-views copies the
# timing views of release 1.3, func and shift, from the build folder.
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_1_3_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_3_ff.lib"
built     = "$build/dvf_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_3_shift_ss.lib"
built     = "$build/dvf_shift_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_3_shift_ff.lib"
built     = "$build/dvf_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A committed FF view whose clock-to-output of scan_out[0] was edited by
# hand no longer equals the view that the layout gives.
[[fault]]
patch   = "tests/faults/lp_view_edited.patch"
fails   = "rebuilt"
