include = ["signoff/dvf_spare.limits.toml", "signoff/dvf_common.toml",
           "signoff/dvf_1120_modes.toml"]
design  = "design_spare.json"
name    = "dvf_spare"

# Release 1.4 is release 1.3 with spare cells: the release 1.1 function laid
# out again at 892.8 ps with the settings of release 1.3 and of
# flow/settings_spare.tcl, in the outline and with the pins of release 1.0.
# make spare-sources writes the release 1.1 sources and bench, and make
# spare builds the layout.
[vars]
build = "build/dvf_spare"
start = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# What stays as in release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_1_4_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_4_ff.lib"
built     = "$build/dvf_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_4_shift_ss.lib"
built     = "$build/dvf_shift_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_4_shift_ff.lib"
built     = "$build/dvf_shift_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_4_spares.csv"
built     = "$build/spare_list.csv"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A committed spare list whose clock leaf of one spare flop was edited by
# hand no longer equals the list that the layout gives.
[[fault]]
patch   = "tests/faults/spare_list_edited.patch"
fails   = "rebuilt"
