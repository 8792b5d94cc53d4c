include = ["signoff/dvf.limits.toml", "signoff/dvf_common.toml",
           "signoff/dvf_1120_modes.toml"]
design = "design.json"

[vars]
build = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make release-views copies them from the build folder.
[[rebuilt]]
committed = "views/dvf.lef"
built     = "$build/dvf.lef"

[[rebuilt]]
committed = "views/dvf_ss.lib"
built     = "$build/dvf_ss.lib"

[[rebuilt]]
committed = "views/dvf_ff.lib"
built     = "$build/dvf_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/bank_bypass_removed.patch"
fails   = "bench:run/test=r1"

# The reset fault is caught in seconds by the four-state check, and by the
# bench only after a build of about five minutes, so the bench's catch is
# left to the release run.
[[fault]]
name    = "port_reset_one_stage_four_state"
patch   = "tests/faults/port_reset_one_stage.patch"
command = "make four-state CHECKS_DIR=checks_four_state"
says    = "reset xcheck: FAIL"

[[fault]]
patch   = "tests/faults/port_reset_one_stage.patch"
fails   = "bench:run/test=reset_timing,counter_read_reset"
release = true

# The script edits the DEF in place and refuses a build folder outside the
# copy, so this fault and the next need a build path inside the project (a
# link is copied). The finish stamp is taken as made, as below.
[[fault]]
name    = "m7_wire_on_reserved_track"
build   = "python3 tests/faults/m7_wire_on_reserved_track.py $build/6_final.def"
command = "make check-m7 BUILD=$build -o $build/finish.done"
says    = "lie on reserved tracks"

# The stage stamps hash the SDC and the build path, so -o keeps make from
# rebuilding the tree, routing and finish stages under the patched SDC. The
# report writes into the build folder, which must therefore lie in the copy.
# The build folder passes 3 GB, so the report's inputs are named to be
# copied.
[[fault]]
patch   = "tests/faults/loop_multicycle.patch"
needs   = ["$build/6_final.odb", "$build/6_final.spef"]
command = "realpath $build | grep -q ^$PWD/ && make report-update-loop BUILD=$build PLACE_THREADS=4 -o $build/finish.done"
says    = "set_multicycle_path covers update-loop paths"

# Each bench fault costs a bench build of about five minutes, so this one
# is left to the release run.
[[fault]]
patch   = "tests/faults/status_idle_early.patch"
fails   = "bench:run/test=enable_gap,restart,idle_window"
release = true
