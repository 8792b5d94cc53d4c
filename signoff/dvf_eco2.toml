include = ["signoff/dvf_eco2.limits.toml", "signoff/dvf_common.toml",
           "signoff/dvf_eco2_modes.toml"]
design  = "design_eco2.json"
name    = "dvf_eco2"

# Release 1.5 repairs release 1.4 by a metal-only change on its routed
# layout: the track port takes CTRL.enable together with the control
# reset's port stage, through one spare gate. make eco2-sources writes the
# patched sources and bench, and make eco2 builds the layout.
[vars]
build = "build/dvf_eco2"
start = "build/dvf_spare"

# The reference for equivalence is the patched RTL, synthesized with the
# settings of release 1.4.
[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.4
# ----------------------------------------------------------------------------
# The base layers stay as in release 1.4, so only metal and vias change.
# Its ports, pins and outline are those of release 1.0.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# A spare-cell change adds no cell, and touches the nets of the enable, the
# port stage, the ready register's tap and one spare's tie.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_1_5_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_5_ff.lib"
built     = "$build/dvf_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_5_shift_ss.lib"
built     = "$build/dvf_shift_ss.lib"

[[rebuilt]]
committed = "views/dvf_1_5_shift_ff.lib"
built     = "$build/dvf_shift_ff.lib"

[[rebuilt]]
committed = "views/dvf_1_5_spares.csv"
built     = "$build/spare_list.csv"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The release 1.5 patch with the enable alone at the track port, as in
# release 1.4, lets a new event in after a control reset, which the bench's
# reset_entry test, run after resets and held_responses, must catch. The
# bench build of the patched copy is long, so the catch is left to the
# release run.
[[fault]]
patch   = "tests/faults/eco2_enable_alone.patch"
build   = "make eco2-sources"
fails   = "bench:run/test=resets,held_responses,reset_entry"
release = true
