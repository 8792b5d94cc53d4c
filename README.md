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

## Releases

Release 1.1 is the ECO layout built at commit `eda67e3`, judged as run 8 of
[runs/README.rst](runs/README.rst). `make signoff` on an empty build
folder in a clean checkout of `d1990cc` rebuilt release 1.0, whose netlist and DEF
equal the digests of the release 1.0 layout, and gave **SIGNOFF PASS**
for it with 30 checks passed, then stopped at the ECO build on a make
error (a build-folder setting that reached the 1.0 stages). After the fix
in `eda67e3`, `make signoff-eco1`, the release 1.1 half of `make
signoff`, ran on the same build folder: it built the ECO, gave
**SIGNOFF PASS** for `signoff/dvf_eco1.toml` and recorded its figures in
`runs/signoff.csv` (commit `85c67ed`). On the same build folder, in a
clean checkout of `85c67ed`, `signoff run signoff/dvf_eco1.toml
--release` then gave **SIGNOFF PASS** at the release bars, with 32 checks
passed, among them `lock`, `frozen`, `rebuilt` (5 of 5), both planted
faults and `record` (22 of 22), in 51 minutes, and `signoff run
signoff/dvf.toml --release` gave **SIGNOFF PASS** for release 1.0 with
31 checks passed, among them all six of its planted faults and `record`,
in 43 minutes. The ECO itself, its cost and the
figures before and after are in [runs/eco1.rst](runs/eco1.rst), and what
changed for the chip in section 11 of
[doc/integration.rst](doc/integration.rst): nothing in the abstract, the
register map and the timing views.

![Cells added by the ECO](doc/eco_cells.png)

The picture shows where the ECO put its cells over the release 1.0
layout, drawn by `make eco-figure`: the 39 new registers in red, the
copied and patched logic in orange, scan buffers in blue and the repair
round's buffers in green, with the register files in dark grey.

### Release 1.0

Release 1.0 is the layout of commit `f44a7fb`, judged as run 7 of
[runs/README.rst](runs/README.rst): `make signoff` as one command on an
empty build folder in a clean checkout of `f44a7fb` gave **SIGNOFF PASS**
and recorded its figures in `runs/signoff.csv` (commit `c0d2b3e`), and
`signoff run signoff/dvf.toml --release` on the same build in a clean
checkout of `c0d2b3e` gave **SIGNOFF PASS** at the release bars, with
31 checks passed, among them `lock`, `rebuilt`, all six planted faults
and `record`, and `frozen`, `antenna` and `levels` not applicable. Every
figure of release 1.0 in the table below comes from run 7. Run 8 rebuilt
the same layout bit for bit and signed it off again.

## Targets and results

The table compares the specification's targets with the measured
figures of release 1.1 (run 8) and of release 1.0 (run 7). Figures that
rest on the register file's typical-only Liberty, timing into and out of
the macros and all power and drop, are estimates.

| Target | Specification | Release 1.1, run 8 | Release 1.0, run 7 | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 892.8 ps, slack >= 0 | +42.9 ps | +42.9 ps | sign-off |
| Hold at FF and SS | slack >= 0; the plan keeps +10 ps at FF | +11.9 ps (FF), +32.6 ps (SS) | +11.9 ps (FF), +32.6 ps (SS) | sign-off |
| Shift mode, 5 ns | slack >= 0 | setup +1,809 ps, hold +11.9 ps | setup +1,809 ps, hold +11.9 ps | sign-off |
| Timing with the chip's M7 buses beside the block | setup >= 0 at SS; the plan keeps +10 ps of hold at FF | setup +23.0 ps (SS), hold +13.0 ps (FF) | setup +23.0 ps, hold +12.9 ps | `make check-bus-timing` |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles (least 416, mean 451.3 over 24 events); interval 455 | the same | bench `test=workload`, goal `bench_fill_cycles`, [runs/fill_time.rst](runs/fill_time.rst) |
| Two-bank event | stalls the input, list exact | 776 cycles for 1,536 votes, list exact | the same | bench `test=corner` |
| `SAT_COUNT` | exact after each event, 0 after `rst_n`, kept over `ctl_rst_n` | exact in list and spy mode over 4 events, 0 and 448 after the resets | not in 1.0 (reads 0) | bench `test=saturation` on the RTL and the ECO netlist |
| ECO size | goals of the plan, section 12.4 | 333 cells added (at most 380), 471 nets rerouted (at most 1,000); 0 start cells moved, removed or resized | -- | sign-off `frozen`, `goals` |
| Abstract | 1.1 LEF equal to 1.0 | equal | -- | sign-off `rebuilt` |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 49,980 placed cells | 5 lanes, 49,647 placed cells (39,084 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off |
| Outline | 3:2, 54% starting utilization; die at most 16,124.32 um2 | die 155.52 x 103.68 um (16,124.3 um2), unchanged | the same, 64.8% routed | goal `die_area_um2` |
| Scan | 16 chains, clock gating throughout | 16 chains of 478 to 483 flops, 1 lockup latch, every chain flushed | 478 to 479 flops | `make scan-flush` |
| Signal layers | M1 to M7, every third M7 track free | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | the same | `make check-m7` |
| SLVT share | <= 35% of cells | 9.7% | 9.8% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.58% (11.1 mV), worst rail | 1.58% | sign-off |
| Power at the workload | estimate, 2.5 mW per SRAM | 34.5 mW, of which 20.0 mW for the eight SRAMs | 34.4 mW | sign-off |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 36.4 ps (clk), 13.8 ps (ctl_clk) at SS; mean arrivals 8.3 ps apart | 36.4 ps, 13.9 ps, 8.5 ps | `make report-clock-trees` |
| Update loop | every path closed, no exception | worst +127.5 ps (SS setup) and +30.0 ps (FF hold), 13,592 paths, none negative, none excepted | +132.3 ps, +29.8 ps | `make report-update-loop`, [runs/eco1.rst](runs/eco1.rst) |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Planted faults | each caught | 2 of 2 at the release (1 in every run) | 6 of 6 at the release | sign-off faults |
| Committed views | equal to each rebuild | LEF and the four 1.1 Liberty views (`func` and `shift`, SS and FF) equal | LEF and two Liberty views equal | sign-off rebuilt |
| DRC, LVS, routing | clean | clean, 0 router violations, 19,604 stock markers | clean, 19,449 stock markers | sign-off |

## Status

The 1.0 RTL and outline stay frozen (section 11 of
[doc/plan.rst](doc/plan.rst)), and the 1.0 sources rebuild the 1.0 layout
bit for bit: `make eco-start` compares its netlist and DEF with the
digests in `eco/release_1_0.sha256` before every ECO build. Release 1.1
is built from them by `make eco1` (section 12 of the plan):

- `eco/rtl.patch` and `eco/bench.patch` are applied to a copy in
  `build/dvf_eco1/src`, which `design_eco1.json` names, so the 1.0
  configuration keeps judging the 1.0 design with its own bench;
- `scripts/eco_map.py` maps the resynthesized netlist onto the routed
  1.0 netlist and writes the smallest change that it finds, which it
  checks by simulation against the resynthesized netlist;
- `flow/eco1_apply.tcl` places, clocks, stitches and routes that change
  with every start cell locked, and `flow/eco1_repair.tcl` repairs only
  the ends that miss the 1.0 margins;
- the 1.0 rules then write the final files, the GDS and the `func`
  views, and `make eco-views` the `shift` views.

Nothing is pending: no limit was found to misstate the requirements, and
neither `signoff/pending` nor `tb/pending` exists. CI (`.ci/run`, `make
ci`) runs the 1.0 bench, the 1.1 bench and the flow through placement
side by side; it passed on a clean clone of `ff1eb03` in 9 min 53 s,
against an aim of 20, and also on `8d68fbb` before it; the commits
after `ff1eb03` change only documents.

Closed in release 1.1:

- `SAT_COUNT` is specified (section 6.2 of
  [doc/interface.rst](doc/interface.rst)), predicted by the model and
  checked by the bench run `saturation`, on the patched RTL and in
  gatesim on the ECO netlist. Two faulty patches were seen to fail it.
- The ECO adds 333 cells and reroutes 471 nets, with no start cell moved,
  removed or resized, the pins, outline, M8 and M9 unchanged and the 39
  added clock sinks listed; its netlist is proved equal to the
  resynthesized patched RTL. The review of the 1.1 plan (E1 to E5 in
  [doc/design_review.rst](doc/design_review.rst)) names the run that
  covers each finding.
- Every 1.0 target holds on the ECO layout, with the update loop 4.8 ps
  below its 1.0 margin at SS.
- The Liberty views of release 1.1 cover the `shift` mode too, at SS and
  FF, and are committed beside the 1.0 views.

Closed in release 1.0:

- The full-size RTL with five lanes passes all sixteen bench runs (in
  twelve entries, as sign-off allows), on the RTL and on both netlists
  from four starts, with coverage and mutants in CI; the review table
  names a covering run for each of R1 to R15.
- Hold at FF keeps more than the block's 10 ps margin in sign-off and
  with the chip's buses, after an ECO of 1,595 hold buffers.
- No buffer sits on a constant net: 528 tie cells drive the 524 tied pins
  and the 4 constant ports.
- The netlist of the flow is proved equal to the RTL in CI.

Open:

- Release 1.1 was judged after `make signoff` and then `make
  signoff-eco1` on one build folder, not after one uninterrupted `make
  signoff`, because the first stopped at the make error described above;
  the second runs the same commands as the second half of the first.
- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro, so they are estimates.
- The bus coupling check is a static bound with its own extraction: every
  bus wire is taken to switch against every block wire at the worst time,
  with no timing windows and no noise check. Its timer reads setup at SS
  about 20 ps lower than sign-off (see [tools/README.rst](tools/README.rst)),
  so its absolute setup figure is pessimistic.
- The 13 ps hold margin of the repair rounds, and the 2 ps more on the
  ECO's own nets, cover the difference between the flow's extraction and
  sign-off's as seen on trial builds; they are not bounds.
- The 1.0 Liberty views cover the `func` mode only; the 1.1 views add
  `shift`.
- DRC passes with 19,604 markers of the classes that stock ASAP7 blocks
  also show (19,449 in 1.0), which sign-off counts apart.

Weaknesses found and not closed:

- The ECO's mapping matches nets by simulation signatures (16,384
  patterns, a quarter of them with the read address at word 0x17), so its
  own check is a simulation; only sign-off's equivalence proves the
  result. The first sign-off of an ECO build found such a gap: the
  counter's reset had been taken from a net that equals the core reset
  only with `scan_mode` at 0.
- The bound of 1,000 rerouted nets was set after a first ECO build had
  read 802, so it is not an independent prediction (plan, section 12.4).
- A scan hop over 10 um gets a buffer, 34 in all, because balanced chains
  send some new registers to links up to 170 um away.
- The 1.1 bench does not reset the control side during a saturating
  event, whose count the specification leaves open, and checks the wrap
  at 2^32 in the model only. The other 1.0 runs on 1.1 treat 0x05C as a
  word that reads 0, which holds only because nothing saturates before
  they read it.
- The scan flush covers shifting only, without delays and without
  capture. The four-state check runs on the RTL, not on a netlist.
- The M7 check ignores via orientation, and the update-loop report
  enumerates at most 50 paths into each register input.
- The repair stages' stop on a routing violation was not seen to fail,
  because the router left no violation in any trial.
- Three mutants of the 1.0 RTL survive, each found by reasoning to change
  no output: the lost reset of the fill-time flag, the stall counter's
  add of zero, and the start term of the readout's idle output. On the
  1.1 RTL the first and the last survive again, and the draw of 30 other
  mutants left none.
- A spy dump has no spare bit, so the first dump after a core reset
  carries no restart flag; calibration software must discard it itself.
- The register-file model gives no collision error in the first eight
  edges of a run, and the bench judges the ports only from the fourth
  `ctl_clk` edge of power-up.
- The slave takes one read every third `ctl_clk` edge, so the bench
  samples `STATUS.idle` every twelve `clk` cycles between the end-of-event
  beat and the last vote write. An idle bit that rises less than about 16
  cycles before the last write can pass unseen.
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
| `make ci` | The test command: model tests, then side by side the 1.0 bench with coverage and mutants, the 1.1 bench, and the flow through placement with its checks, equivalence and the early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan stitching |
| `make backend` | Clock trees, routing, the two ECO rounds, final layout, GDS, LEF and Liberty views at SS and FF |
| `make release-views` | Copies the LEF and Liberty views of a finished build to `views/` |
| `make pin-table`, `make floorplan-figure` | The pin table and floorplan figure of the integration notes, from a finished build |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | The 1.0 backend, its full sign-off run and the project's own checks, then `make signoff-eco1`; each run records its figures in `runs/signoff.csv` |
| `make eco1` | Release 1.1 from a finished 1.0 build: start digests, patched sources, both syntheses, netlist change, ECO layout, repair round, final files, views and GDS in `build/dvf_eco1/` |
| `make signoff-eco1` | `make eco1`, the sign-off of `signoff/dvf_eco1.toml` and `make eco-checks` (the project's checks on the ECO layout and the patched RTL) |
| `make eco-bench` | The 1.1 bench on the patched copy, which CI runs |
| `make eco-release-views`, `make eco-figure` | Copy the four 1.1 Liberty views to `views/`; draw `doc/eco_cells.png` |

Every stage writes its database to `build/dvf/` (release 1.1 to
`build/dvf_eco1/`) and is redone only when the content of its inputs
changes. CI runs `.ci/run`, which installs
pytest and calls `make ci`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The design of release 1.0, one module per file, frozen |
| `eco/` | Release 1.1: the RTL and bench patches, the mapping spec and the 1.0 digests |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches, planted faults |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages; own checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configurations of releases 1.0 (`dvf.toml`) and 1.1 (`dvf_eco1.toml`), their shared settings and locked limits; a `pending` list stands here while a target is unmet |
| `views/` | Committed hand-off views, generated by the flow: the LEF of both releases, Liberty of 1.0 at SS and FF, and of 1.1 (`dvf_1_1_*`) in the `func` and `shift` modes |
| `runs/` | Runs table and run records |
| `doc/` | Specification, plan, review, integration notes and pin table |
