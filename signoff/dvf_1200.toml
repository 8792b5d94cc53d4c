include = ["signoff/dvf_1200.limits.toml", "signoff/dvf_common.toml"]
design  = "design_1200.json"
name    = "dvf_1200"

# Release 1.2 is the 1.2 GHz grade of the release 1.1 function: a new
# layout, from synthesis on, in the outline and with the pins of release
# 1.0. make grade-sources writes the release 1.1 sources and bench, and
# make grade builds the layout.
[vars]
build = "build/dvf_1200"
start = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The grade's functional constraints set its periods and read those of
# release 1.0. Shift runs at 5 ns in every grade.
[[mode]]
name = "func"
sdc  = ["constraints/dvf_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dvf_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# Half of the 833.3 ps period outside the block, in whole ps, in the
# functional mode, and the shift clock's budget in the shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# What stays as in release 1.0
# ----------------------------------------------------------------------------
# The grade is laid out afresh, so its cells and wires differ. Its ports,
# pin shapes and order, outline and the power mesh on M8 and M9 must equal
# those of the release 1.0 layout.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract is that of release 1.0. make grade-release-views copies the
# grade's timing views, func and shift, from the build folder.
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_1_2_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_2_ff.lib"
built     = "$build/dvf_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_2_shift_ss.lib"
built     = "$build/dvf_shift_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_2_shift_ff.lib"
built     = "$build/dvf_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The grade's constraints with the period of release 1.0 left in them.
# Sign-off's constraint check takes about 15 minutes on the clean copy and
# as long on the patched one, so the catch is left to the release run.
[[fault]]
patch   = "tests/faults/grade_period_left.patch"
fails   = "sdc"
release = true
