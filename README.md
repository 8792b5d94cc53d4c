# KLODZKO-DVF displaced-vertex finder

`dvf` is the displaced-vertex finder of one azimuthal sector of a Level-1
track trigger, built as one flat ASAP7 hard macro at 1.12 GHz and, as
release 1.2, in a 1.2 GHz grade of the same outline and pins. Tracks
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

Release 1.2 is the 1.2 GHz grade of release 1.1: `clk` at 833.3 ps and
`ctl_clk` at 1666.6 ps, with the function, register map, bench and
abstract of release 1.1. It is a new layout of the release 1.1 sources,
from synthesis on, with the 1.0 scripts and the outline, pins, macro
placement, power grid and M7 reservation of release 1.0, so that the chip
can take either grade (section 13 of [doc/plan.rst](doc/plan.rst)).

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, formats and rules) and [doc/plan.rst](doc/plan.rst) (units,
clocking, resets, budgets and floorplan). The findings of both design
reviews and of the reviews of releases 1.1 and 1.2, with the tests that
cover them, are in
[doc/design_review.rst](doc/design_review.rst). What the chip needs to
place, power, clock and route over the hard macro is in
[doc/integration.rst](doc/integration.rst), with its pin table
[doc/pins.rst](doc/pins.rst) and floorplan figure, which `make pin-table`
and `make floorplan-figure` generate from a finished build
(`flow/documents.mk`).

## Releases

### Release 1.2

Release 1.2 is the layout of the grade built at commit `758c2d2`, judged
as run 9 of [runs/README.rst](runs/README.rst). `make signoff`, run as one
command on an empty build folder in a clean checkout of `758c2d2`,
rebuilt release 1.0 and release 1.1, each equal to its recorded digests
(`eco/release_1_0.sha256`, `eco/release_1_1.sha256`), signed both off
again, then built the grade and gave **SIGNOFF PASS** for
`signoff/dvf_1200.toml`, with every project check passed on all three
layouts, and recorded the grade's figures in `runs/signoff.csv`
(commit `a96cc0b`), where the rows of releases 1.0 and 1.1 came out
unchanged; the command took 111 minutes. `signoff run signoff/dvf_1200.toml --release` on the same
build, in a clean checkout of `a96cc0b`, then gave **SIGNOFF PASS** at
the release bars, with 32 checks passed, among them `lock`, `frozen`,
`rebuilt` (5 of 5), the planted fault and `record` (22 of 22), in 60
minutes. The grade's
worst paths before and after, its builds and its figures beside release
1.1's are in [runs/grade_1200.rst](runs/grade_1200.rst), and what it
means for the chip in section 12 of
[doc/integration.rst](doc/integration.rst): the abstract, pins, register
map and function equal release 1.1's, and the timing views are the
grade's own.

![Routed layout of the 1.2 GHz grade](doc/layout_1_2.png)

The picture is the grade's routed layout, drawn by `make
grade-layout-image`; the one at the top is release 1.0's.

### Release 1.1

Release 1.1 is the ECO layout built at commit `eda67e3`, judged as run 8
of [runs/README.rst](runs/README.rst), and rebuilt bit for bit and signed
off again by run 9's one `make signoff`. In run 8, `make signoff` on an
empty build folder in a clean checkout of `d1990cc` rebuilt release 1.0,
whose netlist and DEF equal the digests of the release 1.0 layout, and
gave **SIGNOFF PASS** for it with 30 checks passed, then stopped at the
ECO build on a make error (a build-folder setting that reached the 1.0
stages). After the fix in `eda67e3`, `make signoff-eco1`, the release 1.1
half of `make signoff`, ran on the same build folder: it built the ECO,
gave **SIGNOFF PASS** for `signoff/dvf_eco1.toml` and recorded its
figures in `runs/signoff.csv` (commit `85c67ed`). On the same build
folder, in a clean checkout of `85c67ed`, `signoff run
signoff/dvf_eco1.toml --release` then gave **SIGNOFF PASS** at the
release bars, with 32 checks passed, among them `lock`, `frozen`,
`rebuilt` (5 of 5), both planted faults and `record` (22 of 22), in 51
minutes, and `signoff run signoff/dvf.toml --release` gave **SIGNOFF
PASS** for release 1.0 with 31 checks passed, among them all six of its
planted faults and `record`, in 43 minutes. The ECO itself, its cost and
the figures before and after are in [runs/eco1.rst](runs/eco1.rst), and
what changed for the chip in section 11 of
[doc/integration.rst](doc/integration.rst): the abstract is unchanged,
while the register map gains `SAT_COUNT` and the timing views are
written again from the ECO layout, with `shift` views added.

![Cells added by the ECO](doc/eco_cells.png)

The picture shows where the ECO put its cells over the release 1.0
layout, drawn by `make eco-figure`, with its legend in the picture: the
39 new registers in red, the copied and patched logic in orange, scan
buffers in blue and the repair round's buffers in green, over the start
cells in light grey and the register files in dark grey.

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
figures of release 1.2 (run 9), release 1.1 (run 8, rebuilt equal by run
9) and release 1.0 (run 7). Release 1.2's clock targets are those of its
own limits: `clk` at 833.3 ps and `ctl_clk` at 1666.6 ps, with 2.68 mW a
register file. Figures that rest on the register file's typical-only
Liberty, timing into and out of the macros and all power and drop, are
estimates.

| Target | Specification | Release 1.2, run 9 | Release 1.1, run 8 | Release 1.0, run 7 | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS | 892.8 ps (1.2: 833.3 ps), slack >= 0 | +45.8 ps | +42.9 ps | +42.9 ps | sign-off |
| Hold at FF and SS | slack >= 0; the plan keeps +10 ps at FF | +12.0 ps (FF), +30.6 ps (SS) | +11.9 ps (FF), +32.6 ps (SS) | +11.9 ps (FF), +32.6 ps (SS) | sign-off |
| Shift mode, 5 ns | slack >= 0 | setup +1,851 ps, hold +12.0 ps | setup +1,809 ps, hold +11.9 ps | setup +1,809 ps, hold +11.9 ps | sign-off |
| Timing with the chip's M7 buses beside the block | setup >= 0 at SS; the plan keeps +10 ps of hold at FF | setup +21.3 ps (SS), hold +13.0 ps (FF) | setup +23.0 ps (SS), hold +13.0 ps (FF) | setup +23.0 ps, hold +12.9 ps | `make check-bus-timing` |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles at 833.3 ps | 492 cycles (least 416, mean 451.3 over 24 events); interval 455 | the same | bench `test=workload`, goal `bench_fill_cycles`, [runs/fill_time.rst](runs/fill_time.rst) |
| Two-bank event | stalls the input, list exact | 776 cycles, list exact | 776 cycles for 1,536 votes, list exact | the same | bench `test=corner` |
| `SAT_COUNT` | exact after each event, 0 after `rst_n`, kept over `ctl_rst_n` | the 1.1 bench passes at 833.3 ps, on the RTL and the grade's netlist | exact in list and spy mode over 4 events, 0 and 448 after the resets | not in 1.0 (reads 0) | bench `test=saturation`, gatesim |
| ECO size | goals of the plan, section 12.4 | -- (a new layout) | 333 cells added (at most 380), 471 nets rerouted (at most 1,000); 0 start cells moved, removed or resized | -- | sign-off `frozen`, `goals` |
| Abstract | 1.1 and 1.2 LEF equal to 1.0 | equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout | equal | -- | sign-off `rebuilt`, `frozen` |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 50,083 placed cells | 5 lanes, 49,980 placed cells | 5 lanes, 49,647 placed cells (39,084 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off |
| Outline | 3:2, 54% starting utilization; die at most 16,124.32 um2 | die 155.52 x 103.68 um (16,124.3 um2), 65.5% routed | the same, unchanged | the same, 64.8% routed | goal `die_area_um2` |
| Scan | 16 chains, clock gating throughout | 16 chains of 481 to 482 flops, 1 lockup latch, every chain flushed | 16 chains of 478 to 483 flops, 1 lockup latch, every chain flushed | 478 to 479 flops | `make scan-flush` |
| Signal layers | M1 to M7, every third M7 track free | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | the same | the same | `make check-m7` |
| SLVT share | <= 35% of cells | 14.2% | 9.7% | 9.8% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.77% (12.4 mV), worst rail, at 2.68 mW a macro | 1.58% (11.1 mV), worst rail | 1.58% | sign-off |
| Power at the workload | estimate, 2.5 mW per SRAM (1.2: 2.68 mW) | 37.15 mW, of which 21.45 mW for the eight SRAMs; +2.65 mW, of which 2.47 mW for the clock and 0.02 mW for Vt | 34.5 mW, of which 20.0 mW for the eight SRAMs | 34.4 mW | sign-off, [runs/grade_1200.rst](runs/grade_1200.rst) |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 32.4 ps (clk), 16.1 ps (ctl_clk) at SS; mean arrivals 7.7 ps apart | skew 36.4 ps (clk), 13.8 ps (ctl_clk) at SS; mean arrivals 8.3 ps apart | 36.4 ps, 13.9 ps, 8.5 ps | `make report-clock-trees` |
| Update loop | every path closed, no exception | worst +126.0 ps (SS setup) and +30.5 ps (FF hold), 13,532 paths, none negative, none excepted | worst +127.5 ps (SS setup) and +30.0 ps (FF hold), 13,592 paths, none negative, none excepted | +132.3 ps, +29.8 ps | `make report-update-loop`, [runs/eco1.rst](runs/eco1.rst) |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Planted faults | each caught | 1 of 1 at the release | 2 of 2 at the release (1 in every run) | 6 of 6 at the release | sign-off faults |
| Committed views | equal to each rebuild | LEF and the four 1.2 Liberty views (`func` and `shift`, SS and FF) equal | LEF and the four 1.1 Liberty views equal | LEF and two Liberty views equal | sign-off rebuilt |
| DRC, LVS, routing | clean | clean, 0 router violations, 20,068 stock markers | clean, 0 router violations, 19,604 stock markers | clean, 19,449 stock markers | sign-off |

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

`make signoff` compares the 1.0 layout with `eco/release_1_0.sha256` and
the 1.1 layout with `eco/release_1_1.sha256`, and stops on a difference.
Release 1.2 is built by `make grade` (section 13 of the plan,
`flow/grade_1200.mk`):

- the same patches are applied to a copy in `build/dvf_1200/src`, which
  `design_1200.json` names with the grade's clocks, so the bench runs at
  833.3 ps; a patch of the grade's own would stand in `grade/`, which the
  1.1 build never reads, and none was needed;
- `constraints/dvf_1200_func.sdc` sets the grade's period and the scan
  ports' budget and reads the 1.0 constraints, which take both from it;
- the 1.0 scripts build the layout from synthesis on in
  `build/dvf_1200/`, with the settings of `flow/settings_1200.tcl`, which
  only the grade reads and which places each pin from the 1.0 abstract.

Nothing is pending: no limit was found to misstate the requirements, and
neither `signoff/pending` nor `tb/pending` exists. CI (`.ci/run`, `make
ci`) runs the 1.0 bench, the 1.1 bench, the grade's bench and the 1.0
and grade flows through placement with their checks, equivalence and
early sign-off side by side; it passed on a clean clone of `758c2d2`
in 12 min 16 s, against an aim of 20, while a whole `make signoff` ran
beside it, and on a clean clone of `e8d50b8` in 9 min 46 s; the commits
after `758c2d2` change only documents and `runs/signoff.csv`.

Closed in release 1.2:

- The grade closes at 833.3 ps with the 1.0 scripts and settings, the
  pins aside, at its first two builds: SIGNOFF PASS with setup +45.8 ps
  at SS, hold +12.0 ps at FF, and every project check passed. Run 9's
  record gives the worst paths before (206 endpoints under 0, worst
  -35.7 ps, on the flow's timer) and after (none under 20 ps, worst
  +35.8 ps), with the hold buffers and SLVT cells on them.
- Both levers of the plan show without a setting of their own: SLVT rose
  from 9.7% to 14.2% of cells, on the cones that missed, and 4 of the 5
  endpoints within 50 ps of setup pass no hold buffer, the fifth being a
  single-source crossing path that keeps +46.1 ps. The skew stayed at
  32.4 ps (clk). No retiming was needed.
- The abstract equals the 1.0 LEF, and sign-off finds the ports, pin
  shapes, pin order, outline and M8 and M9 mesh equal to the 1.0
  layout's. The four Liberty views of the grade are committed and
  compared with every rebuild.
- The release 1.1 bench passes unchanged at 833.3 ps, on the RTL and in
  gatesim on the grade's netlist; the drop is 1.77% at 2.68 mW a macro,
  and the power rise is split into clock frequency and Vt.
- One `make signoff` rebuilt releases 1.0 and 1.1 equal to their digests
  and signed both off again, which closes the item that release 1.1 was
  judged on two commands. The digest stop was seen to fail on a DEF and
  a netlist with one byte changed.
- The legend of `doc/eco_cells.png` now names each colour in the
  picture.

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

- Release 1.1's release run (`--release`) dates from run 8; run 9
  rebuilt its layout equal to the digests and passed its full sign-off
  again, but did not repeat its release run.
- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro (2.68 mW in the grade), so they are
  estimates. The grade's power split into frequency and Vt is an
  estimate too: it scales release 1.1's dynamic power by the clock and
  counts the rest as a different layout.
- The grade's planted fault is caught at the release run only, because
  sign-off's constraint check takes about 15 minutes on each of the
  clean and the patched copy.
- The bus coupling check is a static bound with its own extraction: every
  bus wire is taken to switch against every block wire at the worst time,
  with no timing windows and no noise check. Its timer reads setup at SS
  about 20 ps lower than sign-off (see [tools/README.rst](tools/README.rst)),
  so its absolute setup figure is pessimistic.
- The 13 ps hold margin of the repair rounds, and the 2 ps more on the
  ECO's own nets, cover the difference between the flow's extraction and
  sign-off's as seen on trial builds; they are not bounds.
- The 1.0 Liberty views cover the `func` mode only; the 1.1 and 1.2
  views add `shift`.
- DRC passes with 20,068 markers of the classes that stock ASAP7 blocks
  also show in the grade (19,604 in 1.1, 19,449 in 1.0), which sign-off
  counts apart.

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
- In the grade, one endpoint within 50 ps of setup still passes hold
  buffers, a crossing from `z_binning_q[0]` on `ctl_clk` to the lane's
  `z_base[15]` (five buffers, 120.5 ps, +46.1 ps of setup on the flow's
  timer), and the ranker paths that were worst in 1.0 pass one and two
  (+72.0 and +54.0 ps). The hold repair keeps setup slack positive, but
  nothing moves such buffers to branches of their own.
- The grade's margins rest on the 1.0 hold margins (10, 13 and 11 ps),
  which are empirical, and on sign-off's timer reading setup about 10 ps
  better than the flow's (+45.8 against +35.8 ps).
- Three mutants of the 1.0 RTL survive, each found by reasoning to change
  no output: the lost reset of the fill-time flag, the stall counter's
  add of zero, and the start term of the readout's idle output. On the
  1.1 RTL the first and the last survive again, and the draw of 30 other
  mutants left none. In the grade's run sign-off proved the fill-time
  flag's mutant equivalent, so only the start term survives there.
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
| `make ci` | The test command: model tests, then side by side the 1.0 bench with coverage and mutants, the 1.1 bench, the grade's bench, and the 1.0 and grade flows through placement with their checks, equivalence and the early sign-off |
| `make place` | Synthesis, floorplan, scan flops, power grid, placement and scan stitching |
| `make backend` | Clock trees, routing, the two ECO rounds, final layout, GDS, LEF and Liberty views at SS and FF |
| `make release-views` | Copies the LEF and Liberty views of a finished build to `views/` |
| `make pin-table`, `make floorplan-figure` | The pin table and floorplan figure of the integration notes, from a finished build |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | The 1.0 backend, its digests, its full sign-off run and the project's own checks, then the 1.1 ECO and its digests, `make signoff-eco1` and `make signoff-1200`; each run records its figures in `runs/signoff.csv` |
| `make eco1` | Release 1.1 from a finished 1.0 build: start digests, patched sources, both syntheses, netlist change, ECO layout, repair round, final files, views and GDS in `build/dvf_eco1/` |
| `make signoff-eco1` | `make eco1`, the sign-off of `signoff/dvf_eco1.toml` and `make eco-checks` (the project's checks on the ECO layout and the patched RTL) |
| `make eco-bench` | The 1.1 bench on the patched copy, which CI runs |
| `make eco-release-views`, `make eco-figure` | Copy the four 1.1 Liberty views to `views/`; draw `doc/eco_cells.png` |
| `make grade` | Release 1.2: patched sources, then the whole flow at 833.3 ps, final files, views, bus-coupled parasitics and GDS in `build/dvf_1200/` |
| `make signoff-1200` | `make grade`, the sign-off of `signoff/dvf_1200.toml` and `make grade-checks` (the project's checks on the grade's layout and RTL) |
| `make grade-bench`, `make grade-ci-flow` | The 1.1 bench at the grade's clock; the grade's flow through placement with its checks, equivalence and early sign-off, both in CI |
| `make grade-worst-paths` | The worst setup paths at 833.3 ps of the 1.0 layout and of the grade's, with their hold buffers and SLVT cells |
| `make grade-release-views`, `make grade-layout-image` | Copy the four 1.2 Liberty views to `views/`; draw `doc/layout_1_2.png` |

Every stage writes its database to `build/dvf/` (release 1.1 to
`build/dvf_eco1/`, release 1.2 to `build/dvf_1200/`) and is redone only
when the content of its inputs
changes. CI runs `.ci/run`, which installs
pytest and calls `make ci`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The design of release 1.0, one module per file, frozen |
| `eco/` | Release 1.1: the RTL and bench patches, the mapping spec, and the digests of the 1.0 and 1.1 layouts |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches, planted faults |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes, and the grade's `func` SDC with its period |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages, the ECO and the grade's make rules and settings; own checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configurations of releases 1.0 (`dvf.toml`), 1.1 (`dvf_eco1.toml`) and 1.2 (`dvf_1200.toml`), their shared settings, the modes of the 1.12 GHz releases and the locked limits; a `pending` list stands here while a target is unmet |
| `views/` | Committed hand-off views, generated by the flow: the LEF of all releases, Liberty of 1.0 at SS and FF, and of 1.1 (`dvf_1_1_*`) and 1.2 (`dvf_1_2_*`) in the `func` and `shift` modes |
| `runs/` | Runs table and run records |
| `doc/` | Specification, plan, review, integration notes and pin table |
