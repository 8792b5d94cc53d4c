include = ["signoff/dvf_eco1.limits.toml", "signoff/dvf_common.toml",
           "signoff/dvf_1120_modes.toml"]
design  = "design_eco1.json"
name    = "dvf_eco1"

# Release 1.1 is an ECO on the routed layout of release 1.0. make eco-sources
# writes the patched RTL and bench, and make eco1 builds the layout.
[vars]
build = "build/dvf_eco1"
start = "build/dvf"

# The reference for equivalence is the patched RTL, synthesized with the
# settings of release 1.0.
[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The 39 new registers are the only new clock sinks. Each joins an ungated
# clk leaf, as in the resynthesized netlist, where all of them are clocked
# by the clk port itself, the counter through an enable on its data.
except = ["g_bank[*].u_bank.c_sat$_SDFF_PP0_", "u_counters.sat_step_q[*]$_SDFF_PP0_",
          "u_counters.sats_q[*]$_SDFFE_PP0P_"]
reason = "the saturation flags, the step and the counter of SAT_COUNT are new clk registers"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Derived in the design plan, section 12.4, from the estimate of 190 cells
# and about 340 nets.
[[goal]]
figure = "cells_added"
max    = 380

[[goal]]
figure = "nets_rerouted"
max    = 1000

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract is that of release 1.0. make eco-release-views copies the
# 1.1 timing views, func and shift, from the build folder.
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_1_1_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_1_ff.lib"
built     = "$build/dvf_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_1_shift_ss.lib"
built     = "$build/dvf_shift_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_1_shift_ff.lib"
built     = "$build/dvf_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# One byte more at the end of the start DEF must stop the ECO before it
# starts. The finish stamp is taken as made, so that make reads the start
# files alone.
[[fault]]
name    = "start_layout_changed"
needs   = ["$start/6_final.def", "$start/6_final.v"]
build   = "sed -i '$ s/$/ /' $start/6_final.def"
command = "make eco-start ECO_START=$start -o $start/finish.done"
says    = "the start layout differs from release 1.0"

# A saturation flag that holds its value while the bank idles adds one a
# cycle after the last saturated vote. The bench build of the patched copy
# takes about ten minutes, so the catch is left to the release run.
[[fault]]
patch   = "tests/faults/eco1_sat_held_idle.patch"
build   = "make eco-sources"
fails   = "bench:run/test=enable_gap,restart,idle_window,saturation"
release = true
