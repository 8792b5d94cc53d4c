include = "signoff/dvf.limits.toml"
design = "design.json"

# ctl_clk is clk divided by two outside the block, with aligned edges.
related_clocks = [["clk", "ctl_clk"]]

[vars]
build = "build/dvf"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dvf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dvf_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# The chains are timed at speed in the functional mode with half a period
# outside the block, and at the shift clock in the shift mode.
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
