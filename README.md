# KLODZKO-DVF displaced-vertex finder

`dvf` is the displaced-vertex finder of one azimuthal sector of a Level-1
track trigger, built as one flat ASAP7 hard macro at 1.12 GHz. Tracks
arrive on a 96-bit valid/ready stream, five rasterizer lanes step each
track over 32 programmed radii, and every point votes into a
32 ring x 32 phi x 4 z histogram of 8-bit saturating counts held in eight
`fakeregfile_128x64` two-port SRAMs, two copies per bank. When an event
ends the histogram is scanned for local maxima and the eight highest leave
on a 32-bit stream, while the next event fills the other copy. An
AXI4-Lite slave on the half-rate control clock holds the radius table, the
threshold and the counters.

![Routed layout](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, formats and rules) and [doc/plan.rst](doc/plan.rst) (units,
clocking, resets, budgets and floorplan). The findings of both design
reviews and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst). What the chip needs to
place, power, clock and route over the hard macro is in
[doc/integration.rst](doc/integration.rst), with its pin table
[doc/pins.rst](doc/pins.rst) and floorplan figure, which `make pin-table`
and `make floorplan-figure` generate from a finished build
(`flow/documents.mk`).

## Targets and results

The table compares the specification's targets with the measured
figures. Sign-off figures come from run 6 of [runs/README.rst](runs/README.rst),
`make signoff` run as one command on an empty build folder at commit
`42d4b57`: the flow to GDS and the views, the whole
`signoff run signoff/dvf.toml --record` and the project's own checks. The
later commits change no input of that layout but one line of
`tools/tools.mk` that only the early sign-off reads, and the rebuilt DEF
is byte for byte the same. Figures that rest on the register file's
typical-only Liberty, timing into and out of the macros and all power and
drop, are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 892.8 ps, slack >= 0 | +19.7 ps (`func`, SS) | sign-off, run 6 |
| Hold at FF and SS | slack >= 0 | +5.2 ps (FF), +16.0 ps (SS) | sign-off, run 6 |
| Shift mode, 5 ns | slack >= 0 | setup +1,855 ps, hold +5.2 ps | sign-off, run 6 |
| Timing with the chip's M7 buses beside the block | slack >= 0 (from the second review) | setup +4.7 ps at SS, hold +5.4 ps at FF, in the check's own extraction | `make check-bus-timing`, run 6 |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles; mean event interval 455 | bench `test=workload`, goal `bench_fill_cycles` |
| Placed timing bar at SS, scan flops and clock gates in | WNS >= -45 ps | -11.7 ps after placement, TNS -11.7 ps; +19.7 ps after the tree, routing and repair | `make place`, sign-off, run 6 |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 47,494 placed cells (39,084 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off, run 6 |
| Outline | 3:2, 54% starting utilization | die 155.52 x 103.68 um (16,124.3 um2), core 149.04 x 99.36 um, 53.7% | floorplan check |
| Scan | 16 chains, clock gating throughout | 16 chains of 478 to 479 flops, 1 lockup latch, every chain flushed; 826 clock gates | `make scan-flush`, synthesis |
| Signal layers | M1 to M7, every third M7 track free | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | `make check-m7` |
| SLVT share | <= 35% of cells | 6.2% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.58% (11.0 mV), worst rail | sign-off, run 6 |
| Power at the workload | estimate, 2.5 mW per SRAM | 34.2 mW, of which 20.0 mW for the eight SRAMs | sign-off, run 6 |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 35.3 ps (clk), 11.3 ps (ctl_clk); mean arrivals 14.9 ps apart | `make report-clock-trees`, run 6 |
| Update loop | every path closed, no exception | all 88 source and register pairs met at SS, none excepted | `make report-update-loop`, run 6 |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | sign-off coverage, run 6 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, run 6 |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off, run 6 |

## Status

The outline is frozen (section 11 of [doc/plan.rst](doc/plan.rst)). The
RTL changed after the freeze only for the second design review (R11, R12
and R14 in [doc/design_review.rst](doc/design_review.rst)): both edges of
each reset now pass the synchronizers, `STATUS.idle` tells software when
it may reprogram, and the first list after a core reset carries a restart
flag. The outline stays as frozen.

`make signoff`, run as one command on an empty build folder at commit
`42d4b57` (run 6), gives **SIGNOFF PASS**: 28 checks passed, and six had
nothing to judge (`frozen`: no ECO yet; `antenna`: ASAP7 has no antenna
rules; `rebuilt`: no committed views; `levels`: no hardened block;
`faults`: none listed; `record`: that run wrote `runs/signoff.csv`, which
later runs are held to). Every one of the project's own checks passed in
the same command. It took 37.5 minutes on 8 threads, of which about three
went on redoing the tree and routing stages after a mid-run edit of
`tools/tools.mk`; the rebuilt layout was byte for byte the same.

Nothing is pending: every check of run 6 and every project check passed,
and no limit was found to misstate the requirements, so neither
`signoff/pending` nor `tb/pending` exists. CI (`.ci/run`) passed on clean
clones of `5c08876` (17 min 8 s) and `5a77198` (16 min 31 s); the commits
after those change only the README.

Closed:

- The full-size RTL with five lanes passes all fourteen bench runs (in
  twelve entries, as sign-off allows), on the RTL and on both netlists
  from four starts, with coverage and mutants in CI; the review table
  names a covering run for each of R1 to R15.
- The routed block closes setup and hold with a switching bus wire on
  every reserved M7 track beside it, and the hand-off timing views are
  written from that extraction (`make check-bus-timing`).
- The flow runs from RTL to GDS, LEF, Liberty at SS and FF, netlist, SPEF
  and SDC in about four minutes (`make backend`).
- The netlist of the flow is proved equal to the RTL in CI.
- The project's own checks pass: four-state reset check, scan flush,
  M7 reservation, bus coupling timing, SLVT share, clock trees and update
  loop.

Open:

- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro, so they are estimates.
- Hold closes with +5.2 ps at FF, which leaves little for the chip's own
  clock offset beyond the 40 ps that the constraints already carry.
- The bus coupling check is a static bound with its own extraction: every
  bus wire is taken to switch against every block wire at the worst time,
  with no timing windows and no noise check, and its slack differs from
  sign-off's by a few picoseconds because sign-off's extraction sets its
  own via resistances. Its setup margin at SS is +4.7 ps.
- The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
  are rebuilt by `make backend` and not committed, so sign-off's `rebuilt`
  check has nothing to compare.
- DRC passes with 19,467 markers of the classes that stock ASAP7 blocks
  also show, which sign-off counts apart.

Weaknesses found and not closed:

- The scan flush covers shifting only, without delays and without
  capture. The four-state check runs on the RTL, not on a netlist.
- The M7 check ignores via orientation, and the update-loop report gives
  the worst path of each source and register pair rather than every path.
- About 560 buffers sit behind tie cells, mostly for the all-ones write
  masks of the register files.
- Three mutants survive, each found by reasoning to change no output:
  the lost reset of the fill-time flag (no histogram write follows a core
  reset before the next dispatch reloads it), the stall counter's add of
  zero, and the start term of the readout's idle output (no second start
  can come in the start cycle).
- A spy dump has no spare bit, so the first dump after a core reset
  carries no restart flag; calibration software must discard it itself.
- The register-file model gives no collision error in the first eight
  edges of a run, before the block's reset has reached the banks, and the
  bench judges the ports only from the fourth `ctl_clk` edge of power-up.
- The slave takes one read every third `ctl_clk` edge, so the bench
  samples `STATUS.idle` every twelve `clk` cycles between the end-of-event
  beat and the last vote write, with a `VOTE_COUNT` read between each
  pair. An idle bit that rises less than about 16 cycles before the last
  write can pass unseen.

## Building

The project needs the installed sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout (pictures and the GDS merge), Verilator, Python 3.11 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`). `build/` may be a link to a scratch folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the bench, coverage and mutants through sign-off, the flow through placement with its checks, equivalence and the early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan stitching |
| `make backend` | Clock trees, routing, final layout, GDS, LEF and Liberty views at SS and FF |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | Everything above from a clean build, then the full sign-off run, which records its figures in `runs/signoff.csv` |

Every stage writes its database to `build/dvf/` and is redone only when
the content of its inputs changes. CI runs `.ci/run`, which installs
pytest and calls `make ci`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The design, one module per file |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages; own checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration and locked limits; a `pending` list stands here while a target is unmet |
| `runs/` | Runs table and run records |
| `doc/` | Specification, plan and review |
