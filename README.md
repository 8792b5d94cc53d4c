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
clocking, resets, budgets and floorplan). The review findings and the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table compares the specification's targets with the measured
figures. Sign-off figures come from run 5 of [runs/README.rst](runs/README.rst),
the whole `signoff run signoff/dvf.toml` on the layout built from commit
`1406289` (the later commits up to the freeze leave that layout byte for
byte the same). Figures that rest on the register file's typical-only
Liberty, timing into and out of the macros and all power and drop, are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 892.8 ps, slack >= 0 | +17.7 ps (`func`, SS) | sign-off, run 5 |
| Hold at FF and SS | slack >= 0 | +5.6 ps (FF), +17.4 ps (SS) | sign-off, run 5 |
| Shift mode, 5 ns | slack >= 0 | setup +1,815 ps, hold +5.6 ps | sign-off, run 5 |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles; mean event interval 455 | bench `test=workload`, goal `bench_fill_cycles` |
| Placed timing bar at SS, scan flops and clock gates in | WNS >= -45 ps | -33.7 ps after placement of the frozen RTL (lane 0 binning stage), TNS -85 ps; +17.7 ps after the tree, routing and repair | `make place`, run 5 |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 47,552 placed cells (39,262 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off |
| Outline | 3:2, 54% starting utilization | die 155.52 x 103.68 um (16,124.3 um2), core 149.04 x 99.36 um, 53.7% | floorplan check |
| Scan | 16 chains, clock gating throughout | 16 chains of 478 to 479 flops, 1 lockup latch, every chain flushed; 824 clock gates | `make scan-flush`, synthesis |
| Signal layers | M1 to M7, every third M7 track free | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | `make check-m7` |
| SLVT share | <= 35% of cells | 9.3% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.66% (11.6 mV), worst rail | sign-off, run 5 |
| Power at the workload | estimate, 2.5 mW per SRAM | 33.9 mW, of which 20.0 mW for the eight SRAMs | sign-off, run 5 |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 32.7 ps (clk), 12.8 ps (ctl_clk); mean arrivals 6.8 ps apart | `make report-clock-trees` |
| Update loop | every path closed, no exception | all 90 source and register pairs met at SS, none excepted | `make report-update-loop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off mutants (after commit `c81105b`) |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off, run 5 |

## Status

The RTL and the outline are frozen (section 11 of
[doc/plan.rst](doc/plan.rst)). Later RTL changes need a reason from a
report, a review or a failing test.

The whole sign-off run gives **SIGNOFF PASS** on the layout of commit
`1406289` (run 5): 28 checks passed, and six had nothing to judge
(`frozen`: no ECO yet; `antenna`: ASAP7 has no antenna rules; `rebuilt`:
no committed views; `levels`: no hardened block; `faults`: none listed;
`record`: that run wrote `runs/signoff.csv`, which later runs are held
to). The run was made as `make backend` on an empty build folder, then
`signoff run signoff/dvf.toml --record` and the project's own checks,
which are the three steps of `make signoff`; `make signoff` itself was not
run as one command.

Closed:

- The full-size RTL with five lanes passes all ten bench runs, with
  coverage and mutants in CI; the review table names a covering run for
  each of R1 to R10.
- The flow runs from RTL to GDS, LEF, Liberty at SS and FF, netlist, SPEF
  and SDC in about four minutes (`make backend`).
- The netlist of the flow is proved equal to the RTL in CI.
- The project's own checks pass: four-state reset check, scan flush,
  M7 reservation, SLVT share, clock trees and update loop.

Open:

- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro, so they are estimates.
- Hold closes with +5.6 ps at FF, which leaves little for the chip's own
  clock offset beyond the 40 ps that the constraints already carry.
- The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
  are rebuilt by `make backend` and not committed, so sign-off's `rebuilt`
  check has nothing to compare.
- DRC passes with 18,614 markers of the classes that stock ASAP7 blocks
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
  can come in the start cycle). The mutation check was not rerun on the
  layout's own commit after the AXI case was extended; sign-off run 5
  counted 28 of 30 and 17 of 20 before that change.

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
| `make backend-checks` | M7 reservation, SLVT share, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | Everything above from a clean build, then the full sign-off run |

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
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Runs table and run records |
| `doc/` | Specification, plan and review |
