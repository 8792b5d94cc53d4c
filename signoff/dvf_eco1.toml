include = ["signoff/dvf_eco1.limits.toml", "signoff/dvf_common.toml"]
design  = "design_eco1.json"
name    = "dvf_eco1"

# Release 1.1 is an ECO on the routed layout of release 1.0. make eco-sources
# writes the patched RTL and bench, and make eco builds the layout.
[vars]
build = "build/dvf_eco1"
start = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"
