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

Release 1.1 adds one read-only counter, `SAT_COUNT` at 0x05C, which
counts the votes on bins that already held 255. It is built as a
functional ECO on the routed layout of release 1.0, so the chip keeps the
1.0 abstract, pins and floorplan; the RTL change is the patch in `eco/`,
which make applies to a copy, and the frozen 1.0 sources still build the
1.0 layout bit for bit.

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

## Release 1.0

Release 1.0 is the layout of commit `f44a7fb`, judged as run 7 of
[runs/README.rst](runs/README.rst): `make signoff` as one command on an
empty build folder in a clean checkout of `f44a7fb` gave **SIGNOFF PASS**
and recorded its figures in `runs/signoff.csv` (commit `c0d2b3e`), and
`signoff run signoff/dvf.toml --release` on the same build in a clean
checkout of `c0d2b3e` gave **SIGNOFF PASS** at the release bars, with
31 checks passed, among them `lock`, `rebuilt`, all six planted faults
and `record`, and `frozen`, `antenna` and `levels` not applicable. Every
figure below comes from run 7. The commits after `c0d2b3e` change only documents. The hand-off
views and what the chip must do are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The table compares the specification's targets with the measured
figures of run 7. Figures that rest on the register file's typical-only
Liberty, timing into and out of the macros and all power and drop, are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 892.8 ps, slack >= 0 | +42.9 ps (`func`, SS) | sign-off, run 7 |
| Hold at FF and SS | slack >= 0; the plan keeps +10 ps at FF | +11.9 ps (FF), +32.6 ps (SS) | sign-off, run 7 |
| Shift mode, 5 ns | slack >= 0 | setup +1,809 ps, hold +11.9 ps | sign-off, run 7 |
| Timing with the chip's M7 buses beside the block | setup >= 0 at SS; the plan keeps +10 ps of hold at FF | setup +23.0 ps at SS, hold +12.9 ps at FF, in the check's own extraction | `make check-bus-timing`, run 7 |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles (least 416, mean 451.3 over 24 events); event interval 455 | bench `test=workload`, goal `bench_fill_cycles`, [runs/fill_time.rst](runs/fill_time.rst) |
| Two-bank event | stalls the input, list exact | 776 cycles for 1,536 votes, list exact | bench `test=corner`, run 7 |
| Placed timing bar at SS, scan flops and clock gates in | WNS >= -45 ps | -8.7 ps after placement; +42.9 ps at sign-off | `make place`, sign-off, run 7 |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 49,647 placed cells (39,084 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off, run 7 |
| Outline | 3:2, 54% starting utilization; die at most 16,124.32 um2 | die 155.52 x 103.68 um (16,124.3 um2), core 149.04 x 99.36 um, 53.7% at the start, 64.8% routed | floorplan check, goal `die_area_um2` |
| Scan | 16 chains, clock gating throughout | 16 chains of 478 to 479 flops, 1 lockup latch, every chain flushed; 826 clock gates | `make scan-flush`, synthesis |
| Signal layers | M1 to M7, every third M7 track free | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | `make check-m7` |
| SLVT share | <= 35% of cells | 9.8% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.58% (11.1 mV), worst rail | sign-off, run 7 |
| Power at the workload | estimate, 2.5 mW per SRAM | 34.4 mW, of which 20.0 mW for the eight SRAMs | sign-off, run 7 |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 36.4 ps (clk), 13.9 ps (ctl_clk) at SS; mean arrivals 8.5 ps apart | `make report-clock-trees`, run 7 |
| Update loop | every path closed, no exception | 92 source and register pairs, worst +132.3 ps (SS setup) and +29.8 ps (FF hold), 13,592 paths, none negative, none excepted | `make report-update-loop`, [runs/update_loop.rst](runs/update_loop.rst) |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | sign-off coverage, run 7 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, run 7 |
| Planted faults | each caught | 6 of 6 at the release (4 in every run) | sign-off faults, run 7 |
| Committed views | equal to each rebuild | LEF equal, both Liberty views with 0 entries differing | sign-off rebuilt, run 7 |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off, run 7 |

## Status

The RTL and the outline are frozen (section 11 of
[doc/plan.rst](doc/plan.rst)). Since run 6 the flow gained an ECO stage
that repairs hold on the extracted routed layout, with the chip's buses
beside it, a tie cell for every tied pin, and committed hand-off views;
the bench gained checks of `STATUS.idle` after an end-of-event beat and of
AXI responses held across each reset. [runs/closure.rst](runs/closure.rst)
records the ECO and the tie cells.

Run 7 gave SIGNOFF PASS in `make signoff` with 29 checks passed, and
`lock`, `frozen` (no ECO of the frozen design is configured), `antenna`
(ASAP7 has no antenna rules), `levels` (no hardened block) and `record`
(written by that run) not applicable; `lock` was not applicable there
only because that checkout had no locked files beside it, and the
release run compared it. Every one of the project's own checks passed in
the same command: four-state, scan flush, M7, bus coupling timing, SLVT,
clock trees and update loop. `make signoff` took 43 minutes on 8 threads.

Nothing is pending: no limit was found to misstate the requirements, and
neither `signoff/pending` nor `tb/pending` exists. CI (`.ci/run`) passed
on a clean clone of `0185a3a` in 16 min 21 s, against an aim of 20; the
commit after it changes only this README.

Closed:

- The full-size RTL with five lanes passes all sixteen bench runs (in
  twelve entries, as sign-off allows), on the RTL and on both netlists
  from four starts, with coverage and mutants in CI; the review table
  names a covering run for each of R1 to R15.
- Hold at FF keeps more than the block's 10 ps margin in sign-off and
  with the chip's buses, after an ECO of 1,595 hold buffers (118.7 um2).
- No buffer sits on a constant net: 528 tie cells drive the 524 tied pins
  and the 4 constant ports.
- The LEF and the SS and FF Liberty views are committed under `views/`
  and compared with every rebuild.
- Six planted faults of this design fail the check that guards each.
- The netlist of the flow is proved equal to the RTL in CI.

Open:

- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro, so they are estimates.
- The bus coupling check is a static bound with its own extraction: every
  bus wire is taken to switch against every block wire at the worst time,
  with no timing windows and no noise check. Its timer reads setup at SS
  about 20 ps lower than sign-off (see [tools/README.rst](tools/README.rst)),
  so its absolute setup figure is pessimistic and the buses' own cost is
  the difference between its two readings (0.8 ps).
- The ECO's 13 ps margin covers the difference between the flow's
  extraction and sign-off's as seen on trial builds, not a bound.
- The Liberty views cover the `func` mode only.
- DRC passes with 19,449 markers of the classes that stock ASAP7 blocks
  also show, which sign-off counts apart.

Weaknesses found and not closed:

- The scan flush covers shifting only, without delays and without
  capture. The four-state check runs on the RTL, not on a netlist.
- The M7 check ignores via orientation, and the update-loop report
  enumerates at most 50 paths into each register input.
- The ECO stage's stop on a routing violation was not seen to fail,
  because the router left no violation in any trial.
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
- The two-bank event's own input stall is not measured: the bench checks
  that `STALL_COUNT` is not 0 after the corner run as a whole.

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
| `make backend` | Clock trees, routing, the two ECO rounds, final layout, GDS, LEF and Liberty views at SS and FF |
| `make release-views` | Copies the LEF and Liberty views of a finished build to `views/` |
| `make pin-table`, `make floorplan-figure` | The pin table and floorplan figure of the integration notes, from a finished build |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | The backend, the full sign-off run, which records its figures in `runs/signoff.csv`, and the project's own checks |

Every stage writes its database to `build/dvf/` and is redone only when
the content of its inputs changes. CI runs `.ci/run`, which installs
pytest and calls `make ci`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The design, one module per file |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches, planted faults |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages; own checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration and locked limits; a `pending` list stands here while a target is unmet |
| `views/` | Committed hand-off views (LEF, Liberty at SS and FF), generated by the flow |
| `runs/` | Runs table and run records |
| `doc/` | Specification, plan, review, integration notes and pin table |
