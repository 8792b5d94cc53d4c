# KLODZKO-DVF displaced-vertex finder

`dvf` is the displaced-vertex finder of one azimuthal sector of a Level-1
track trigger, built as one flat ASAP7 hard macro at 1.12 GHz and, as
release 1.2, in a 1.2 GHz grade of the same outline and pins. Release
1.3, the current one, is the 1.12 GHz block laid out again for lower
power and area. Tracks arrive on a 96-bit valid/ready stream, five
rasterizer lanes step each track over 32 programmed radii, and every
point votes into a
32 ring x 32 phi x 4 z histogram of 8-bit saturating counts held in eight
`fakeregfile_128x64` two-port SRAMs, two copies per bank. When an event
ends the histogram is scanned for local maxima and the eight highest leave
on a 32-bit stream, while the next event fills the other copy. An
AXI4-Lite slave on the half-rate control clock holds the radius table, the
threshold and the counters.

<img src="doc/layout_1_3.png" alt="Routed layout of release 1.3" width="360">

The specification is [doc/interface.rst](doc/interface.rst) and
[doc/plan.rst](doc/plan.rst), the reviews are in
[doc/design_review.rst](doc/design_review.rst), and what the chip needs
over the macro is in [doc/integration.rst](doc/integration.rst), with its
pin table [doc/pins.rst](doc/pins.rst).

## Releases

Release 1.3 is the release 1.1 function laid out again at 892.8 ps with
its power and area recovered by physical means (section 14 of
[doc/plan.rst](doc/plan.rst)): one clock gate for the radius table's
1,586 registers, `BUFx4` leaf buffers, scan chains stitched again by
clock leaf after the trees, and the library's hold cells in hold repair
only. Its function, register map, bench, clocks and abstract are those of
release 1.1, so the chip can take it in place of release 1.1. Sign-off
reads 31.17 mW (34.50 mW in release 1.1) and 6,902.8 um2 of cells
(7,307.3 um2). The layout of commit `d877908` was judged as run 11: one
`make signoff` in a clean checkout gave **SIGNOFF PASS** for all four
releases, and `signoff run signoff/dvf_lp.toml --release` gave
**SIGNOFF PASS** with 32 checks passed. Section 1 of
[runs/releases.rst](runs/releases.rst) gives the account, and
[runs/release_1_3.rst](runs/release_1_3.rst) records the builds.

Release 1.2 is the 1.2 GHz grade of release 1.1, with `clk` at 833.3 ps
and `ctl_clk` at 1666.6 ps, laid out again from synthesis on with the
outline, pins, macro placement, power grid and M7 reservation of release
1.0 (section 13 of [doc/plan.rst](doc/plan.rst)). Its function, register
map, bench and abstract are those of release 1.1, so the chip can take
either grade. The layout of commit `758c2d2` was judged as run 9 of
[runs/README.rst](runs/README.rst), and section 2 of
[runs/releases.rst](runs/releases.rst) gives the account.

Release 1.1 adds one read-only counter, `SAT_COUNT` at 0x05C, which counts
the votes on bins that already held 255. It is a functional ECO on the
routed layout of release 1.0, so the chip keeps the 1.0 abstract, pins and
floorplan. The ECO layout of commit `eda67e3` was judged as run 8 and
rebuilt bit for bit by runs 9 and 11, as section 3 of
[runs/releases.rst](runs/releases.rst) records.

Release 1.0 is the layout of commit `f44a7fb`, judged as run 7, which gave
every 1.0 figure in the table below. Runs 8, 9 and 11 rebuilt it bit for bit
and signed it off again, as section 4 of
[runs/releases.rst](runs/releases.rst) records.

## Targets and results

The table compares the specification's targets with the figures of
releases 1.3 (run 11), 1.2 (run 9), 1.1 (run 8, rebuilt equal by run 9)
and 1.0 (run 7). The clock targets of release 1.2 are its own limits, `clk` at 833.3 ps
and `ctl_clk` at 1666.6 ps, with 2.68 mW a register file. Figures that
rest on the register file's typical-only Liberty (timing into and out of
the macros, all power and drop) are estimates.

| Target | Specification | Release 1.3, run 11 | Release 1.2, run 9 | Release 1.1, run 8 | Release 1.0, run 7 | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 892.8 ps (1.2: 833.3 ps), slack >= 0 | +35.1 ps | +45.8 ps | +42.9 ps | +42.9 ps | sign-off |
| Hold at FF and SS | slack >= 0; the plan keeps +10 ps at FF | +12.5 ps (FF), +32.9 ps (SS) | +12.0 ps (FF), +30.6 ps (SS) | +11.9 ps (FF), +32.6 ps (SS) | +11.9 ps (FF), +32.6 ps (SS) | sign-off |
| Shift mode, 5 ns | slack >= 0 | setup +1,867 ps, hold +12.5 ps | setup +1,851 ps, hold +12.0 ps | setup +1,809 ps, hold +11.9 ps | setup +1,809 ps, hold +11.9 ps | sign-off |
| Timing with the chip's M7 buses beside the block | setup >= 0 at SS; the plan keeps +10 ps of hold at FF | setup +9.1 ps (SS), hold +12.9 ps (FF) | setup +21.3 ps (SS), hold +13.0 ps (FF) | setup +23.0 ps (SS), hold +13.0 ps (FF) | setup +23.0 ps, hold +12.9 ps | `make check-bus-timing` |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles | 492 cycles at 833.3 ps | 492 cycles (least 416, mean 451.3 over 24 events); interval 455 | the same | bench `test=workload`, goal `bench_fill_cycles`, [runs/fill_time.rst](runs/fill_time.rst) |
| Two-bank event | stalls the input, list exact | 776 cycles, list exact | 776 cycles, list exact | 776 cycles for 1,536 votes, list exact | the same | bench `test=corner` |
| `SAT_COUNT` | exact after each event, 0 after `rst_n`, kept over `ctl_rst_n` | the 1.1 bench passes, on the RTL and the release netlist | the 1.1 bench passes at 833.3 ps, on the RTL and the grade's netlist | exact in list and spy mode over 4 events, 0 and 448 after the resets | not in 1.0 (reads 0) | bench `test=saturation`, gatesim |
| ECO size | goals of the plan, section 12.4 | -- (a new layout) | -- (a new layout) | 333 cells added (at most 380), 471 nets rerouted (at most 1,000); 0 start cells moved, removed or resized | -- | sign-off `frozen`, `goals` |
| Abstract | 1.1, 1.2 and 1.3 LEF equal to 1.0 | equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout | equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout | equal | -- | sign-off `rebuilt`, `frozen` |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 47,081 placed cells | 5 lanes, 50,083 placed cells | 5 lanes, 49,980 placed cells | 5 lanes, 49,647 placed cells (39,084 synthesized) | [runs/lanes.rst](runs/lanes.rst), sign-off |
| Outline | 3:2, 54% starting utilization; die at most 16,124.32 um2 | the same die, 62.3% routed | die 155.52 x 103.68 um (16,124.3 um2), 65.5% routed | the same, unchanged | the same, 64.8% routed | goal `die_area_um2` |
| Scan | 16 chains, clock gating throughout | 16 chains of 477 to 486 flops, stitched by clock leaf, 1 lockup latch, every chain flushed; the radius table behind a clock gate | 16 chains of 481 to 482 flops, 1 lockup latch, every chain flushed | 16 chains of 478 to 483 flops, 1 lockup latch, every chain flushed | 478 to 479 flops | `make scan-flush` |
| Signal layers | M1 to M7, every third M7 track free | the same | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | the same | the same | `make check-m7` |
| SLVT share | <= 35% of cells | 11.7% | 14.2% | 9.7% | 9.8% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.61% (11.3 mV), worst rail | 1.77% (12.4 mV), worst rail, at 2.68 mW a macro | 1.58% (11.1 mV), worst rail | 1.58% | sign-off |
| Power at the workload | estimate, 2.5 mW per SRAM (1.2: 2.68 mW); goal of release 1.3: <= 33.0 mW | **31.17 mW** (goal <= 33.0 mW), of which 20.0 mW for the eight SRAMs; cells 11.16 mW against 14.49 mW in 1.1 | 37.15 mW, of which 21.45 mW for the eight SRAMs; +2.65 mW, of which 2.47 mW for the clock and 0.02 mW for Vt | 34.5 mW, of which 20.0 mW for the eight SRAMs | 34.4 mW | sign-off, [runs/grade_1200.rst](runs/grade_1200.rst) |
| Cell area | goal of release 1.3: <= 7,000 um2 | **6,902.8 um2** | 7,363.5 um2 | 7,307.3 um2 | 7,268 um2 | sign-off `goals` |
| Hold cells | release 1.3: hold cells in hold repair only, never `BUFx4` | 3,828 (243.8 um2), hold cells (`HB*xp67`) and 77 buffers, no `BUFx4`; 995 on scan inputs | 6,416 (514.6 um2); 3,539 on scan inputs | 6,626 (526.1 um2), `BUFx2` and `BUFx4`; 3,693 on scan inputs | 6,578 (522.3 um2) | `make lp-reports` |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk | skew 34.3 ps (clk), 22.8 ps (ctl_clk) at SS; ctl_clk mean 19.3 ps later; clock slew 49.7 ps | skew 32.4 ps (clk), 16.1 ps (ctl_clk) at SS; mean arrivals 7.7 ps apart | skew 36.4 ps (clk), 13.8 ps (ctl_clk) at SS; mean arrivals 8.3 ps apart | 36.4 ps, 13.9 ps, 8.5 ps | `make report-clock-trees` |
| Update loop | every path closed, no exception | worst +123.0 ps (SS setup) and +29.7 ps (FF hold), 13,532 paths, none negative, none excepted | worst +126.0 ps (SS setup) and +30.5 ps (FF hold), 13,532 paths, none negative, none excepted | worst +127.5 ps (SS setup) and +30.0 ps (FF hold), 13,592 paths, none negative, none excepted | +132.3 ps, +29.8 ps | `make report-update-loop`, [runs/eco1.rst](runs/eco1.rst) |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Planted faults | each caught | 1 of 1 in every run | 1 of 1 at the release | 2 of 2 at the release (1 in every run) | 6 of 6 at the release | sign-off faults |
| Committed views | equal to each rebuild | LEF and the four 1.3 Liberty views equal | LEF and the four 1.2 Liberty views (`func` and `shift`, SS and FF) equal | LEF and the four 1.1 Liberty views equal | LEF and two Liberty views equal | sign-off rebuilt |
| DRC, LVS, routing | clean | clean, 0 router violations, 18,871 stock markers | clean, 0 router violations, 20,068 stock markers | clean, 0 router violations, 19,604 stock markers | clean, 19,449 stock markers | sign-off |

## Status

Nothing is pending. No limit was found to misstate the requirements, and
neither `signoff/pending` nor `tb/pending` exists.

Closed, each given in full in [runs/releases.rst](runs/releases.rst) and,
for release 1.3, [runs/release_1_3.rst](runs/release_1_3.rst):

- In release 1.3 every lever is a setting whose default rebuilds releases 1.0, 1.1 and 1.2 to their digests (run 10 at `cc32865`, run 11 at `d877908`).
- In release 1.3 power is 31.17 mW (goal 33.0) and cell area 6,902.8 um2 (goal 7,000), with every 1.1 target met (run 11 at `d877908`, release run at `8f4f445`).
- In release 1.2 the grade closes at 833.3 ps with the 1.0 scripts, the pins aside.
- In release 1.2 one `make signoff` rebuilds releases 1.0 and 1.1 equal to their digests.
- In release 1.1 `SAT_COUNT` is specified and checked, and the ECO of 333 cells moves no start cell.
- In release 1.0 the five-lane RTL passes all sixteen bench runs, and hold at FF keeps over 10 ps.

Open, each given in full in section 5 of [runs/releases.rst](runs/releases.rst)
or in [runs/release_1_3.rst](runs/release_1_3.rst):

- Release 1.3 has 3,828 hold cells (run 11), against about 2,300 to 2,500 estimated in the plan, which sets no limit on them: the register data inputs keep one cell each (2,214).
- Synthesis gates no register whose synchronous reset overrides its enable, so the radius table's gate is added in the floorplan step, and the 439 other such registers stay clocked on every edge.
- In release 1.3 the bus coupling check keeps +9.1 ps of setup at SS (run 11), against +23.0 ps in release 1.1 (run 8); its limit, 0 ps, is met.
- The flow's own power estimate is only good for comparing builds at one stage.
- The release runs of releases 1.0, 1.1 and 1.2 date from runs 8 and 9, and run 11 did not repeat them; it repeated their whole sign-offs.
- The SRAM clock taps of release 1.3 lead their banks by 43.6 to 51.0 ps (run 11), against the 60 ps aimed at, as in release 1.0 (43.5 to 50.4 ps).
- Figures that involve the register files, and the grade's power split, are estimates.
- The grade's planted fault is caught at the release run only.
- The bus coupling check is a static bound, and its setup figure is pessimistic.
- The hold margins of the repair rounds are empirical, not bounds; release 1.3 sets its round 1 margin from a measured extraction gap of at most 1.7 ps.
- The 1.0 Liberty views cover the `func` mode only.
- DRC passes with 20,068 stock markers in the grade, which sign-off counts apart.

Weaknesses of releases 1.0 to 1.2, each given in full in section 6 of
[runs/releases.rst](runs/releases.rst):

- The ECO's mapping is checked by simulation, and only sign-off's equivalence proves it.
- The bound of 1,000 rerouted nets was set after a build had read 802.
- Scan hops over 10 um take 34 buffers in the ECO.
- The 1.1 bench does not reset the control side during saturation, and checks the wrap in the model only.
- The scan flush covers shifting only, and the four-state check runs on the RTL only.
- The M7 check ignores via orientation, and the update-loop report stops at 50 paths an input.
- The repair stages' stop on a routing violation was not seen to fail.
- In the grade, a crossing and the 1.0 ranker paths near setup still pass hold buffers.
- The grade's margins rest on empirical hold margins and on sign-off's timer reading 10 ps better.
- Mutants that change no output survive, one of them in every release.
- The first spy dump after a core reset carries no restart flag.
- The register-file model flags no collision in the first eight edges of a run, nor the bench a port before the fourth `ctl_clk` edge.
- An idle bit that rises less than about 16 cycles before the last vote can pass unseen.
- The input stall of the two-bank event is not measured on its own.
- The 1,536 radius constants and the 50 other configuration registers of
  the register table are clocked on every `ctl_clk` edge, although only a
  register write or the control reset loads them. Synthesis gates
  registers with a plain enable, but none whose synchronous reset
  overrides the enable. This falls short of the specification's clock
  gating throughout.
- 6,578 of the 49,647 placed cells of release 1.0 (13%) are hold buffers
  (5,110 `BUFx2`, 1,468 `BUFx4`, 522.3 um2 or 7.2% of the cell area),
  3,661 of them on scan inputs alone, because the stock don't-use list
  bars the library's hold cells (`HB1xp67` to `HB4xp67`) and the chains
  are stitched before the clock trees exist. Release 1.1 has 6,626 (5,149
  `BUFx2`, 1,477 `BUFx4`, 526.1 um2). Every clock buffer of the trees is
  a `BUFx12` (1,088), and the clock buffers take 5.40 mW of the 14.37 mW
  of the cells, taps and balance buffers included, in sign-off's power
  table of run 9.

Release 1.3 changes all three; see its paragraph and [runs/release_1_3.rst](runs/release_1_3.rst).

## Building

The project needs the installed sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout (pictures and the GDS merge), Verilator, Python 3.11 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`). `build/` may be a link to a scratch folder.

The 1.0 RTL and outline stay frozen (section 11 of
[doc/plan.rst](doc/plan.rst)). `make eco-start` and `make signoff` stop
when a rebuilt layout differs from its digests in `eco/`. The make
targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, then side by side the 1.0 bench with coverage and mutants, the 1.1 bench, the grade's and release 1.3's benches, and the 1.0, grade and release 1.3 flows through placement with their checks, equivalence and the early sign-off |
| `make place`, `make backend` | Synthesis, floorplan, scan flops, power grid, placement and scan stitching; clock trees, routing, the two ECO rounds, final layout, GDS, LEF and Liberty views at SS and FF |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | The 1.0 backend, then the grade and release 1.3 side by side, the 1.0 and 1.2 layouts checked against their digests, the 1.0 sign-off and the project's own checks, the 1.1 ECO and its digests, then `make signoff-eco1`, `make signoff-1200` and `make signoff-lp`; each run records its figures in `runs/signoff.csv` |
| `make eco1` | Release 1.1 from a finished 1.0 build: start digests, patched sources, both syntheses, netlist change, ECO layout, repair round, final files, views and GDS in `build/dvf_eco1/` |
| `make signoff-eco1`, `make eco-bench` | `make eco1`, the sign-off of `signoff/dvf_eco1.toml` and `make eco-checks` (the project's checks on the ECO layout and the patched RTL); the 1.1 bench on the patched copy, which CI runs |
| `make grade` | Release 1.2: patched sources, then the whole flow at 833.3 ps, final files, views, bus-coupled parasitics and GDS in `build/dvf_1200/` |
| `make signoff-1200` | `make grade`, the sign-off of `signoff/dvf_1200.toml` and `make grade-checks` (the project's checks on the grade's layout and RTL) |
| `make grade-bench`, `make grade-ci-flow`, `make grade-worst-paths` | The 1.1 bench at the grade's clock and the grade's flow through placement, both in CI; the worst setup paths at 833.3 ps of the 1.0 and 1.2 layouts |
| `make lp` | Release 1.3: patched sources, then the whole flow with `flow/settings_lp.tcl`, final files, views, bus-coupled parasitics and GDS in `build/dvf_lp/` |
| `make signoff-lp` | `make lp`, the sign-off of `signoff/dvf_lp.toml`, `make lp-checks` (the project's checks on the layout and RTL of release 1.3) and `make lp-reports` |
| `make lp-bench`, `make lp-ci-flow` | The 1.1 bench under release 1.3's design file and release 1.3's flow through placement, both in CI |
| `make lp-reports`, `make flow-power`, `make report-hold-gap` | Power by group from sign-off's power table and hold cells by the pins they feed, for releases 1.1 and 1.3; the flow's own power estimate of a stage (`FLOW_POWER_STAGE`); the hold gap between the flow's extraction and sign-off's |
| `make release-views`, `make eco-release-views`, `make grade-release-views`, `make lp-release-views` | Copy the LEF and Liberty views of releases 1.0, 1.1, 1.2 and 1.3 from a finished build to `views/` |
| `make pin-table`, `make floorplan-figure`, `make eco-figure`, `make grade-layout-image`, `make lp-layout-image` | The pin table and floorplan figure of the integration notes (`flow/documents.mk`), `doc/eco_cells.png`, `doc/layout_1_2.png` and `doc/layout_1_3.png`, from a finished build |

Every stage writes its database to `build/dvf/` (release 1.1 to
`build/dvf_eco1/`, 1.2 to `build/dvf_1200/`, 1.3 to `build/dvf_lp/`) and is redone only when the
content of its inputs changes. CI runs `.ci/run`, which installs pytest
and calls `make ci`.

## Repository

The table lists what each folder holds.

| Folder | Content |
|---|---|
| `rtl/` | The design of release 1.0, one module per file, frozen |
| `eco/` | Release 1.1: the RTL and bench patches, which releases 1.2 and 1.3 apply too, the mapping spec, and the digests of the 1.0, 1.1 and 1.2 layouts |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches, planted faults |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes, and the grade's `func` SDC with its period |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages, the ECO, the grade's and release 1.3's make rules and settings (`settings_lp.tcl` holds the power levers); own checks and reports |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configurations of releases 1.0 (`dvf.toml`), 1.1 (`dvf_eco1.toml`), 1.2 (`dvf_1200.toml`) and 1.3 (`dvf_lp.toml`), their shared settings, the modes of the 1.12 GHz releases and the locked limits; a `pending` list stands here while a target is unmet |
| `views/` | Committed hand-off views, generated by the flow: the LEF of all releases, Liberty of 1.0 at SS and FF, and of 1.1 (`dvf_1_1_*`), 1.2 (`dvf_1_2_*`) and 1.3 (`dvf_1_3_*`) in the `func` and `shift` modes |
| `runs/` | Runs table and run records |
| `runs/releases.rst` | Release runs of releases 1.0 to 1.2 with their pictures, what each closed, the open items and the weaknesses |
| `runs/release_1_3.rst` | Builds of release 1.3 and its figures beside release 1.1's |
| `doc/` | Specification, plan, review, integration notes, pin table and pictures |
