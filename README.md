# KLODZKO-DVF displaced-vertex finder

`dvf` is the displaced-vertex finder of one azimuthal sector of a Level-1
track trigger, built as one flat ASAP7 hard macro at 1.12 GHz and, as
release 1.2, in a 1.2 GHz grade of the same outline and pins. Release
1.5, the current one, is release 1.4, the 1.12 GHz block with spare cells,
repaired by a metal-only change: after a control reset the track port
stays closed until software sets the enable again, and the shift mode
times `scan_en`. Tracks arrive on a 96-bit valid/ready
stream, five rasterizer lanes step each track over 32 programmed radii,
and every point votes into a 32 ring x 32 phi x 4 z histogram of 8-bit
saturating counts held in eight `fakeregfile_128x64` two-port SRAMs, two
copies per bank. When an event ends the histogram is scanned for local
maxima and the eight highest leave on a 32-bit stream, while the next
event fills the other copy. An AXI4-Lite slave on the half-rate control
clock holds the radius table, the threshold and the counters.

<img src="doc/layout_1_5.png" alt="Routed layout of release 1.5" width="360">

The specification is [doc/interface.rst](doc/interface.rst) and
[doc/plan.rst](doc/plan.rst), the reviews are in
[doc/design_review.rst](doc/design_review.rst), and what the chip needs
over the macro is in [doc/integration.rst](doc/integration.rst), with its
pin table [doc/pins.rst](doc/pins.rst) and, for release 1.4, the spare
cluster figure `doc/spares_1_4.png`.

## Releases

Release 1.5 repairs release 1.4 by a metal-only change on its routed
layout (section 16 of [doc/plan.rst](doc/plan.rst)). The track port takes
`CTRL.enable` ANDed with the control reset's port stage through one spare
`NAND2xp5`, so `trk_ready` is low from the `clk` edge after `ctl_clk` edge
2 of a control reset, where release 1.4 could still take a new event at
the edge after `ctl_clk` edge 4 and process it with the reset values. The
RTL change and the bench test `reset_entry` are patches in
`eco/release_1_5`. The `shift` SDC of release 1.5 times `scan_en` from its
pin with the scan inputs' 2,000 ps budget, and its `shift` views carry the
enable's arcs. No cell was added or moved; five nets were rerouted. The
layout of commit `10fc96f` was judged as run 14: `make signoff-eco2` on an
empty build folder in a clean checkout of `10fc96f` rebuilt release 1.4 to
its digests, made the change and gave **SIGNOFF PASS** with 30 checks
passed in 1,975 s, and on its build `signoff run signoff/dvf_eco2.toml
--release` in a clean checkout of `dc67992` gave **SIGNOFF PASS** with 32 checks passed, the
planted fault `eco2_enable_alone` among them. Section 1
of [runs/releases.rst](runs/releases.rst) gives the account, and
[runs/release_1_5.rst](runs/release_1_5.rst) records the builds and runs.

Release 1.4 is release 1.3 with 73 spare cell clusters placed and fixed
at the floorplan (section 15 of [doc/plan.rst](doc/plan.rst)): 65 on a
grid about 14 um apart and two in each bank channel, 1,225 cells and
128.0 um2, with 146 spare flops clocked on ungated leaves and every other
spare input tied. Its function, register map, bench, clocks and abstract
are those of release 1.1, so the chip can take it in place of release
1.3, and `views/dvf_1_4_spares.csv` lists the spares for a later change.
Sign-off reads 31.77 mW and 7,059.4 um2 of cells. The layout of commit
`f3920d7` was judged as run 13: one `make signoff` on an empty build
folder in a clean checkout of `ab2a014` rebuilt releases 1.0 to 1.3 to
their digests and gave **SIGNOFF PASS** for all five releases in
244 minutes, and on its build `signoff run signoff/dvf_spare.toml
--release` in a clean checkout of `ab2a014` gave **SIGNOFF PASS** with
32 checks passed. Section 2 of
[runs/releases.rst](runs/releases.rst) gives the account, and
[runs/release_1_4.rst](runs/release_1_4.rst) records the builds.

Release 1.3 is the release 1.1 function laid out again at 892.8 ps with
its power and area recovered by physical means (section 14 of
[doc/plan.rst](doc/plan.rst)): one clock gate for the radius table,
`BUFx4` leaf buffers, scan chains stitched again by clock leaf and the
library's hold cells in hold repair only. The layout of commit `d877908`
was judged as run 11 and rebuilt bit for bit by runs 13 and 14, as section 3 of
[runs/releases.rst](runs/releases.rst) records with
[runs/release_1_3.rst](runs/release_1_3.rst).

Releases 1.2 (the 1.2 GHz grade, layout of `758c2d2`, run 9), 1.1 (the
`SAT_COUNT` ECO on the 1.0 layout, `eda67e3`, run 8) and 1.0 (`f44a7fb`,
run 7) were rebuilt bit for bit and signed off again by run 13, and
rebuilt to their digests again by run 14. Sections 4 to 6 of
[runs/releases.rst](runs/releases.rst) give their accounts, section 7 the
figures of release 1.3 and section 8 those of releases 1.0 to 1.2 against
the targets.

## Targets and results

The table compares the specification's targets with the figures of
releases 1.5 (run 14) and 1.4 (run 13, rebuilt equal by run 14). Figures
that rest on the register file's typical-only Liberty (timing into and
out of the macros, all power and drop) are estimates.

| Target | Specification | Release 1.5, run 14 | Release 1.4, run 13 | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 892.8 ps, slack >= 0 | +25.0 ps | +25.0 ps | sign-off |
| Hold at FF and SS | slack >= 0; the plan keeps +10 ps at FF | +12.5 ps (FF), +33.1 ps (SS) | +12.5 ps (FF), +33.1 ps (SS) | sign-off |
| Shift mode, 5 ns | slack >= 0 | setup +1,727 ps, hold +12.5 ps | setup +1,727 ps, hold +12.5 ps | sign-off |
| `scan_en` in the shift mode | timed from its pin, setup and hold | setup +2,370 ps (SS), hold +60.3 ps (FF), with 2,000 ps outside | held at 1, timed in no mode | sign-off, path group `scan_en` |
| Timing with the chip's M7 buses beside the block | setup >= 0 at SS; the plan keeps +10 ps of hold at FF | setup +9.1 ps (SS), hold +13.0 ps (FF) | setup +8.9 ps (SS), hold +13.0 ps (FF) | `make check-bus-timing` |
| Longest fill, sustained 48-track events | <= 672 cycles | 492 cycles | 492 cycles | bench `test=workload`, goal `bench_fill_cycles` |
| Two-bank event | stalls the input, list exact | 776 cycles, list exact | 776 cycles, list exact | bench `test=corner` |
| Track port after `ctl_rst_n` | no beat of a new event after `ctl_clk` edge 4; `trk_ready` low until `CTRL.enable` is set | a new event taken up to the `clk` edge after `ctl_clk` edge 2 and none later; its list exact under the setup written after the reset | a new event taken at the edge after `ctl_clk` edge 4, with the reset values | bench `test=reset_entry` (fails on the 1.4 RTL) |
| `SAT_COUNT` | exact after each event, 0 after `rst_n`, kept over `ctl_rst_n` | the 1.1 bench passes, on the RTL and the release netlist | the 1.1 bench passes, on the RTL and the release netlist | bench `test=saturation`, gatesim |
| Abstract | LEF equal to 1.0's | equal; ports, pins, pin order, outline, M8 and M9 equal to 1.4's layout, with its base layers | equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout | sign-off `rebuilt`, `frozen` |
| Metal-only change | base layers of release 1.4 | no cell added, moved or resized; 5 nets rerouted | -- | sign-off `frozen`, goals |
| Lane count | 3 to 5, nearest 50,000 placed cells | 5 lanes, 48,314 placed cells, 1,225 of them spares | 5 lanes, 48,314 placed cells, 1,225 of them spares | sign-off |
| Outline | 3:2, 54% starting utilization; die at most 16,124.32 um2 | the same die, 63.4% routed | die 155.52 x 103.68 um (16,124.3 um2), 63.4% routed | goal `die_area_um2` |
| Scan | 16 chains, clock gating throughout | the chains of release 1.4, every chain flushed | 16 chains of 451 to 509 flops, stitched by clock leaf, 1 lockup latch, every chain flushed; spare flops off the chains | `make scan-flush` |
| Signal layers | M1 to M7, every third M7 track free | the same | 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF | `make check-m7` |
| SLVT share | <= 35% of cells | 7.8% | 7.8% | `make check-slvt` |
| Static IR drop | <= 3% per rail | 1.57% (11.0 mV) | 1.57% (11.0 mV), worst rail | sign-off |
| Power at the workload | estimate, 2.5 mW per SRAM; goal of releases 1.3 and 1.4: <= 33.0 mW | **31.77 mW** | **31.77 mW**, of which 20.0 mW for the eight SRAMs and 0.18 mW for the spares | sign-off |
| Cell area | goal <= 7,000 um2 (1.3), <= 7,150 um2 (1.4) | **7,059.4 um2** | **7,059.4 um2**, of which 128.0 um2 spares | sign-off `goals` |
| Spare cells | clusters within 15 um (x plus y) of every cell; no spare connected but to its ties and, for a flop, its leaf | 1,224 free, 1 claimed (`spare_g03r03_nand0`); the free ones tied and open | 73 clusters, 1,225 cells; largest distance 13.0 um; 146 flops on 27 leaves of 21.5 to 48.5 ps at TT; no other connection | `make spare-report` |
| Hold cells | hold cells in hold repair only, never `BUFx4` | 3,870, as in 1.4 | 3,870 (246.6 um2), no `BUFx4`; 1,031 on scan inputs | `make spare-reports`, `make lp-reports` |
| Clock trees | bounded skew, ctl_clk within 40 ps of clk, slew <= 60 ps | as in 1.4; clock slew 47.4 ps | skew 34.2 ps (clk), 17.6 ps (ctl_clk) at SS; ctl_clk mean 17.9 ps later; clock slew 47.4 ps | `make report-clock-trees`, sign-off |
| Update loop | every path closed, no exception | +127.4 ps, +28.4 ps | worst +127.4 ps (SS setup) and +28.4 ps (FF hold), 13,532 paths, none negative, none excepted | `make report-update-loop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| Planted faults | each caught | 1 of 1 at the release run | 1 of 1 in every run | sign-off faults |
| Committed views | equal to each rebuild | LEF, the four 1.5 Liberty views and the spare list equal | LEF, the four 1.4 Liberty views and the spare list equal | sign-off rebuilt |
| DRC, LVS, routing | clean | clean, 0 router violations, 18,927 stock markers | clean, 0 router violations, 18,921 stock markers | sign-off |

## Status

Nothing is pending. No limit was found to misstate the requirements, and
neither `signoff/pending` nor `tb/pending` exists. Every figure below names
the run and commit that made it; run 14 is release 1.5's, runs 12 and 13
release 1.4's, and [runs/README.rst](runs/README.rst) lists every run.

Closed in release 1.5, each given in full in
[runs/release_1_5.rst](runs/release_1_5.rst):

- After `ctl_rst_n` falls, the last beat that begins an event is taken at the `clk` edge after `ctl_clk` edge 2, and `trk_ready` stays low until `CTRL.enable` is set again, so no event enters with the reset values. The bench test `reset_entry` fails on the release 1.4 RTL (12 errors) and passes on release 1.5, at 5 and 3 lanes (run 14 at `10fc96f`). A write that clears the enable still refuses a new event from the fourth `clk` edge after it is accepted.
- The `shift` mode times `scan_en` from its pin: setup +2,370 ps at SS and hold +60.3 ps at FF, with 2,000 ps outside the block (run 14).
- The change is metal-only: no cell added, moved or resized, five nets rerouted, the base layers equal to release 1.4's, and SIGNOFF PASS with 30 checks (run 14 at `10fc96f`, layout DEF `dec46835...`). The release run gave SIGNOFF PASS with 32 checks, the planted fault `eco2_enable_alone` caught by the bench (run 14, checkout of `dc67992`).
- `make ci` passed on a clean clone of `dc67992` in 865 s, with the release run beside it.
- Releases 1.0 to 1.4 rebuilt to their digests, with every committed view and spare list equal (run 14, working tree of `f85f26e`).
- The interface specification now states the AXI slave's choice of request, the edge from which a write that clears `CTRL.enable` refuses a new event, `FILL_LAST` and `FILL_MAX` under the resets, the clear after `rst_n`, the restart flag in spy mode, the five-lane fill time and the list latency (`05f2a5a`, measured in the simulator on the release 1.5 RTL).
- The plan, the integration notes and the design review's entry R14 state the restart flag as the interface specification does: it is on the list of the first event after a core reset, and on no word where that event is in spy mode (`793b8af`, `a54d0de`; documents only, so no layout or sign-off was repeated). `make ci` passed on a clean clone of `a54d0de` in 563 s.

Open in release 1.5, each given in full in [runs/release_1_5.rst](runs/release_1_5.rst):

- With `scan_en` free, the `shift` mode reaches the functional registers from the functional inputs and the bypassed resets. Sign-off's crossing check takes those on their listed reason (the tester holds them still while it shifts) and does not verify them (run 14).
- Run 14 ran `make signoff-eco2` alone. The whole `make signoff`, now six sign-offs, was not run for release 1.5. Releases 1.0 to 1.4 were rebuilt to their digests but not signed off again, and their release runs date from runs 7 to 13.
- The bench's run in Verilator exits 0 on a failed verdict; sign-off reads the printed verdict, and the planted fault shows that it does.
- In `reset_entry` the stall of the second case lasts 34 cycles, set by the test case's events, against 39 in the failing run that was reported.

Closed in release 1.4, each given in full in [runs/releases.rst](runs/releases.rst) and
[runs/release_1_4.rst](runs/release_1_4.rst):

- The spares and their exclusions are settings whose empty defaults rebuild releases 1.0 to 1.3 to their digests (run 12 at `fda4cf4`, run 13 at `ab2a014`).
- In release 1.4 every cell lies within 13.0 um of a spare cluster, with power 31.77 mW (goal 33.0) and cell area 7,059.4 um2 (goal 7,150) and every 1.3 target met. These are the figures of the layout of `f3920d7` (run 12, build 2), which run 13 rebuilt bit for bit at `ab2a014` and signed off (SIGNOFF PASS, 31 checks; release run SIGNOFF PASS, 32 checks).
- In release 1.3 power is 31.17 mW (goal 33.0) and cell area 6,902.8 um2 (goal 7,000). These figures come from run 11 at `d877908`, and run 13 rebuilt that layout equal to its digests and signed it off again.
- Each of these earlier releases was rebuilt equal to its digests and signed off again by run 13:
  - the grade closes at 833.3 ps (run 9 at `758c2d2`);
  - the ECO of release 1.1 moves no start cell (run 8 at `eda67e3`);
  - release 1.0 passes all sixteen bench runs (run 7 at `f44a7fb`).
- `make ci` passed on a clean clone of `c028c57`, the commit that records run 13, in 794 s.

Open in release 1.4 and kept by release 1.5, each given in full in [runs/release_1_4.rst](runs/release_1_4.rst) or in section 9 of [runs/releases.rst](runs/releases.rst):

- Release 1.4 gave up 10.1 ps of setup and 0.60 mW against release 1.3 (run 13 against run 11). Of that power, 0.18 mW is in the spare flops' clock pins (about 1.2 uW each against the plan's 0.5 uW) and 0.39 mW in the larger clock tree (`make spare-reports`, run 13).
- Sign-off's equivalence and RTL checks compare the registers of the synthesized netlist, so the 146 spare flops, which drive nothing, are no compare point (run 13).
- The 38 spare flops beside the AXI slave and the radius table take `ctl_clk`. A `clk` register there therefore lies up to 39.5 um from a `clk` spare flop, and eight leaves carry spare flops alone (`make spare-report`, run 13).
- The bus coupling check keeps +9.1 ps of setup at SS in release 1.5 and +8.9 ps in release 1.4, on a scan input into the radius table. Its limit, 0 ps, is met. The cause of the 0.2 ps between 1.4 and 1.5 was not traced. The same check read +9.1 ps in release 1.3 and +23.0 ps in release 1.1.

  | Release | Figure | Run | Commit |
  |---|---|---|---|
  | 1.5 | +9.1 ps | 14 | `10fc96f` |
  | 1.4 | +8.9 ps | 13 | `ab2a014` |
  | 1.3 | +9.1 ps | 11 | `d877908` |
  | 1.1 | +23.0 ps | 8 | `eda67e3` |
- The hold cells stay at 3,870 in releases 1.5 (run 14) and 1.4 (run 13) and 3,828 in release 1.3 (run 11), against about 2,300 to 2,500 estimated for release 1.3. Almost all of them stand between clock leaves (`make report-hold-leaves` on run 11's layout, at `ab2a014`).
- Synthesis gates no register whose synchronous reset overrides its enable. The radius table's gate is therefore added in the floorplan step, and 439 other such registers stay clocked on every edge (release 1.3, run 10).
- The SRAM clock taps lead their banks by 47.7 to 53.8 ps in releases 1.5 and 1.4 (runs 14 and 13), against the 60 ps aimed at.
- The release runs of releases 1.0 to 1.3 date from runs 7 to 11, and run 13 repeated only their whole sign-offs.
- `make signoff` took 244 minutes for five releases (run 13). With release 1.5 it runs six sign-offs; `make signoff-eco2` alone took 1,975 s (run 14), and the whole command was not run.
- CI took 19 min 33 s on a clean clone of `ab2a014` with a sign-off beside it, close to its 20-minute aim. Alone, it took 827 s at `1605b49` and 794 s at `c028c57`.
- Figures that involve the register files are estimates, and the hold margins are empirical. The weaknesses of releases 1.0 to 1.2 stand in section 10 of [runs/releases.rst](runs/releases.rst).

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
| `make ci` | The test command: model tests, then side by side the 1.0 bench with coverage and mutants, the 1.1 bench, the grade's, release 1.3's and release 1.5's benches, and the 1.0, grade, release 1.3 and release 1.4 flows through placement with their checks, equivalence and the early sign-off |
| `make place`, `make backend` | Synthesis, floorplan, scan flops, power grid, placement and scan stitching; clock trees, routing, the two ECO rounds, final layout, GDS, LEF and Liberty views at SS and FF |
| `make backend-checks` | M7 reservation, SLVT share, bus coupling timing, clock trees, update-loop timing |
| `make four-state`, `make scan-flush` | Four-state reset check on the RTL, scan flush of the final netlist |
| `make signoff` | The 1.0 backend, then the grade and release 1.3 side by side, the 1.0, 1.2 and 1.3 layouts checked against their digests, the 1.0 sign-off and the project's own checks, the 1.1 ECO and its digests, then `make signoff-eco1`, `make signoff-1200`, `make signoff-lp`, `make signoff-spare` and `make signoff-eco2`; each run records its figures in `runs/signoff.csv` |
| `make eco1` | Release 1.1 from a finished 1.0 build: start digests, patched sources, both syntheses, netlist change, ECO layout, repair round, final files, views and GDS in `build/dvf_eco1/` |
| `make signoff-eco1`, `make eco-bench` | `make eco1`, the sign-off of `signoff/dvf_eco1.toml` and `make eco-checks` (the project's checks on the ECO layout and the patched RTL); the 1.1 bench on the patched copy, which CI runs |
| `make grade` | Release 1.2: patched sources, then the whole flow at 833.3 ps, final files, views, bus-coupled parasitics and GDS in `build/dvf_1200/` |
| `make signoff-1200` | `make grade`, the sign-off of `signoff/dvf_1200.toml` and `make grade-checks` (the project's checks on the grade's layout and RTL) |
| `make grade-bench`, `make grade-ci-flow`, `make grade-worst-paths` | The 1.1 bench at the grade's clock and the grade's flow through placement, both in CI; the worst setup paths at 833.3 ps of the 1.0 and 1.2 layouts |
| `make lp` | Release 1.3: patched sources, then the whole flow with `flow/settings_lp.tcl`, final files, views, bus-coupled parasitics and GDS in `build/dvf_lp/` |
| `make signoff-lp` | `make lp`, the sign-off of `signoff/dvf_lp.toml`, `make lp-checks` (the project's checks on the layout and RTL of release 1.3) and `make lp-reports` |
| `make lp-bench`, `make lp-ci-flow` | The 1.1 bench under release 1.3's design file and release 1.3's flow through placement, both in CI |
| `make lp-reports`, `make flow-power`, `make report-hold-gap` | Power by group from sign-off's power table and hold cells by the pins they feed, for releases 1.1 and 1.3; the flow's own power estimate of a stage (`FLOW_POWER_STAGE`); the hold gap between the flow's extraction and sign-off's |
| `make spare` | Release 1.4: patched sources, then the whole flow with `flow/settings_lp.tcl` and `flow/settings_spare.tcl`, final files, views, the spare list, bus-coupled parasitics and GDS in `build/dvf_spare/` |
| `make signoff-spare` | `make spare`, the sign-off of `signoff/dvf_spare.toml`, `make spare-checks` (the project's checks and `make spare-report` on release 1.4) and `make spare-reports` |
| `make spare-ci-flow`, `make spare-report`, `make spare-reports` | Release 1.4's flow through placement, in CI; the spare report (kinds, reach, leaves at TT, connections); power by group with the spares as a group and hold cells by the pins they feed |
| `make eco2` | Release 1.5: `make spare`, the release 1.4 digests, the patched sources and their synthesis, the spare-cell change on the 1.4 database, final files, views, the spare list, bus-coupled parasitics and GDS in `build/dvf_eco2/` |
| `make signoff-eco2`, `make eco2-bench` | `make eco2`, the release 1.5 digests, the sign-off of `signoff/dvf_eco2.toml` and `make eco2-checks` (the project's checks and the spare report on release 1.5); the release 1.5 bench, which CI runs |
| `make report-change-paths` | The paths of the release 1.5 change at SS and FF: the new path to the ready register and `scan_en` in the `shift` mode |
| `make report-hold-leaves` | Register data inputs behind hold cells by launch and capture leaf, at FF, on a finished build |
| `make release-views`, `make eco-release-views`, `make grade-release-views`, `make lp-release-views`, `make spare-release-views`, `make eco2-release-views` | Copy the LEF and Liberty views of releases 1.0 to 1.5, and the spare lists of 1.4 and 1.5, from a finished build to `views/` |
| `make pin-table`, `make floorplan-figure`, `make spare-figure`, `make eco-figure`, `make grade-layout-image`, `make lp-layout-image`, `make spare-layout-image`, `make eco2-layout-image` | The pin table, floorplan figure and spare cluster figure of the integration notes (`flow/documents.mk`), `doc/eco_cells.png` and the layout pictures of releases 1.2 to 1.5, from a finished build |

Every stage writes its database to `build/dvf/` (release 1.1 to
`build/dvf_eco1/`, 1.2 to `build/dvf_1200/`, 1.3 to `build/dvf_lp/`, 1.4 to
`build/dvf_spare/`, 1.5 to `build/dvf_eco2/`) and is redone only when the
content of its inputs changes. CI runs `.ci/run`, which installs pytest
and calls `make ci`.

## Repository

The table lists what each folder holds.

| Folder | Content |
|---|---|
| `rtl/` | The design of release 1.0, one module per file, frozen |
| `eco/` | Release 1.1: the RTL and bench patches, which releases 1.2 to 1.5 apply too, and the mapping spec; release 1.5's RTL and bench patches in `eco/release_1_5/`; the digests of the 1.0 to 1.5 layouts |
| `sim/` | Simulation models of the SRAM macro and of the library cells that the RTL instantiates |
| `tb/`, `tests/` | Testbench, generated test cases, four-state and scan-flush benches, planted faults |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes, the grade's `func` SDC with its period, and release 1.5's `shift` SDC, which times `scan_en` |
| `flow/`, `scripts/` | Floorplan, power grid, placement, scan, clock tree, routing and finishing stages, the ECO of release 1.1 and the spare-cell change of release 1.5 (`eco2_apply.tcl`), the make rules and settings of the grade and releases 1.3 to 1.5 (`settings_lp.tcl` holds the power levers, `settings_spare.tcl` the spare cells); own checks and reports |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configurations of releases 1.0 (`dvf.toml`), 1.1 (`dvf_eco1.toml`), 1.2 (`dvf_1200.toml`), 1.3 (`dvf_lp.toml`), 1.4 (`dvf_spare.toml`) and 1.5 (`dvf_eco2.toml`), their shared settings, the modes of the 1.12 GHz releases and of release 1.5, and the locked limits; a `pending` list stands here while a target is unmet |
| `views/` | Committed hand-off views, generated by the flow: the LEF of all releases, Liberty of 1.0 at SS and FF, and of 1.1 (`dvf_1_1_*`), 1.2 (`dvf_1_2_*`), 1.3 (`dvf_1_3_*`), 1.4 (`dvf_1_4_*`) and 1.5 (`dvf_1_5_*`) in the `func` and `shift` modes, and the spare lists of 1.4 and 1.5 |
| `runs/` | Runs table and run records |
| `runs/releases.rst` | Release runs of releases 1.0 to 1.5, the figures of releases 1.0 to 1.3 against the targets, pictures, what each closed, the open items and the weaknesses |
| `runs/release_1_3.rst`, `runs/release_1_4.rst`, `runs/release_1_5.rst` | Builds of releases 1.3 to 1.5 and their figures beside those of the release before |
| `doc/` | Specification, plan, review, integration notes, pin table and pictures |
