==========
Runs table
==========

.. sectnum::

Every run that decided something is listed below, at the SS corner in the
functional mode unless stated. Slacks from placement and global route use
estimated wires; sign-off slacks use extracted parasitics, 5% derates, 10%
on the register files and the 40 ps offset between the clocks. Figures
that rest on the register file's typical-only Liberty are estimates.
The release runs of each release, with what each release closed and
what stays open, are collected in ``releases.rst``.

Table
=====

The table gives, for each run, the commit of its inputs, the stage it
reached and its main figures. Area is the standard-cell area without the
macros (2,247.2 um2).

====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================
Run   Commit    Stage            Setup WNS   TNS       Hold WNS   Overflow  DRC    Area (um2)  Record
====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================
1     57ec8fe   placement, 3-5   +65 / +56   0         n/a        n/a       n/a    5,254 to    ``lanes.rst``
                lanes            / +42 ps                                          6,102
2     003e37d   placement        +29.3 ps    0         n/a        n/a       n/a    5,775       ``equivalence.rst`` (Booth
                                                                                               products)
3     003e37d   sign-off         -99.5 ps    -3,749    +2.2 ps    0         0      7,241       ``first_signoff.rst``
                                                       ps (FF)
4     d2e9869   placement        +56.4 ps    0         n/a        n/a       n/a    5,664       ``equivalence.rst``
5     1406289   sign-off         +17.7 ps    0         +5.6 ps    0         0      7,107       ``final_signoff.rst``
                                                       (FF)
6     42d4b57   sign-off         +19.7 ps    0         +5.2 ps    0         0      7,112       ``second_review.rst``
                                                       (FF)
7     f44a7fb   sign-off,        +42.9 ps    0         +11.9 ps   0         0      7,268       ``closure.rst``,
                release                                (FF)                                    ``update_loop.rst``,
                                                                                               ``fill_time.rst``
8     eda67e3   1.0 rebuilt,     +42.9 ps    0         +11.9 ps   0         0      7,307.3     ``eco1.rst``
                1.1 ECO sign-                          (FF)
                off, release
9     758c2d2   1.0 and 1.1      +45.8 ps    0         +12.0 ps   0         0      7,363.5     ``grade_1200.rst``
                rebuilt, 1.2                           (FF)
                grade sign-off,
                release
10    cc32865,  levers as        +35.1 ps    0         +12.5 ps   0         0      6,902.8     ``release_1_3.rst``
      d877908   settings, 1.3                          (FF)
                builds, 1.3
                sign-off
11    d877908   1.0, 1.1 and     +35.1 ps    0         +12.5 ps   0         0      6,902.8     ``release_1_3.rst``,
                1.2 rebuilt,                           (FF)                                    ``releases.rst``
                1.3 sign-off,
                release
12    fda4cf4,  spares as        +25.0 ps    0         +12.5 ps   0         0      7,059.4     ``release_1_4.rst``
      f3920d7   settings, 1.4                          (FF)
                builds, 1.4
                sign-off
13    ab2a014   1.0 to 1.3       +25.0 ps    0         +12.5 ps   0         0      7,059.4     ``release_1_4.rst``,
                rebuilt, 1.4                           (FF)                                    ``releases.rst``
                sign-off,
                release
14    10fc96f,  1.0 to 1.4       +25.0 ps    0         +12.5 ps   0         0      7,059.4     ``release_1_5.rst``,
      dc67992   rebuilt, 1.5                           (FF)                                    ``releases.rst``
                change, sign-
                off, release
====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================

Run 3's layout was built with constraint edits that were committed right
after it, in ``42cce39``. Runs 1, 2 and 4 give the synthesized cell area;
runs 3, 5, 6 and 7 the placed area that sign-off reports. Run 6 was made by
``make signoff`` as one command, and with the chip's M7 buses beside the
block its setup at SS is +4.7 ps in the project's bus coupling check.
Run 7 is release 1.0: ``make signoff`` as one command on an empty build
folder in a clean checkout of ``f44a7fb``, which gave SIGNOFF PASS and
wrote ``runs/signoff.csv``, then ``signoff run signoff/dvf.toml
--release`` on the same build in a clean checkout of ``c0d2b3e``, which
adds only that record. The release run also gave SIGNOFF PASS, with 31
checks passed, among them ``lock``, ``rebuilt``, the six planted faults
and ``record``, in 34 minutes. With the buses its setup at SS is +23.0 ps and its
hold at FF +12.9 ps in the bus coupling check. Run 1 gives the
synthesized area of three and five lanes.

Run 8 is release 1.1. ``make signoff`` on an empty build folder in a
clean checkout of ``d1990cc`` rebuilt release 1.0, whose netlist and DEF
equalled the release 1.0 digests, and signed it off again: SIGNOFF PASS
with 30 checks passed, every own check passed, and the recorded 1.0
figures unchanged but for their last digit. It then stopped at the ECO
build, because the ECO stages' build-folder setting reached the 1.0
stamps behind ``make eco-start`` (fixed in ``eda67e3``). ``make
signoff-eco1``, the release 1.1 half of ``make signoff``, then ran at
``eda67e3`` on the same build folder: it built the ECO (333 cells added,
471 nets rerouted), gave SIGNOFF PASS for ``signoff/dvf_eco1.toml`` with
31 checks passed, among them ``frozen``, ``equiv``, ``rebuilt`` and the
goals on cells and nets, wrote its figures to ``runs/signoff.csv``
(``85c67ed``), and every own check passed on the ECO layout and the
patched RTL, in 37 minutes. The table gives its 1.1 figures. On the same
build folder, in a clean checkout of ``85c67ed``, ``signoff run
signoff/dvf_eco1.toml --release`` gave SIGNOFF PASS with 32 checks
passed, among them ``lock``, ``frozen``, ``rebuilt`` (5 of 5), both
planted faults and ``record`` (22 of 22), in 51 minutes. ``signoff run signoff/dvf.toml --release`` then gave
SIGNOFF PASS for release 1.0 with 31 checks passed, among them its six
planted faults and ``record`` (22 of 22), in 43 minutes.

Run 9 is release 1.2, the 1.2 GHz grade, and its setup figure is at
833.3 ps. ``make signoff``, run as one command on an empty build folder
in a clean checkout of ``758c2d2``, rebuilt releases 1.0 and 1.1, each
equal to its recorded digests, and signed both off again: SIGNOFF PASS
with 30 and 31 checks passed, every own check passed, and their rows of
``runs/signoff.csv`` unchanged. It then built the grade and gave SIGNOFF
PASS for ``signoff/dvf_1200.toml`` with 30 checks passed (``faults``
not applicable, its one fault being planted only at a release), every own
check passed on the grade's layout and RTL, and wrote the grade's rows
to ``runs/signoff.csv`` (``a96cc0b``), in 111 minutes. The grade's layout
has the digests ``08ffb29d...`` (DEF) and ``0a21635b...`` (netlist),
equal to those of its second build. The grade's layout is
that of its second build, the first with the pins taken from the
release 1.0 abstract; ``grade_1200.rst`` records both builds and the
worst paths before and after. On the same build folder, in a clean
checkout of ``a96cc0b``, ``signoff run signoff/dvf_1200.toml --release``
gave SIGNOFF PASS with 32 checks passed, among them ``lock``, ``frozen``,
``rebuilt`` (5 of 5), the planted fault ``grade_period_left`` and
``record`` (22 of 22), in 60 minutes.

Run 10 is the development of release 1.3. In a clean checkout of
``cc32865``, which makes the levers settings with release 1.0's defaults,
``make backend``, ``make grade`` and ``make eco1`` on an empty build
folder rebuilt releases 1.0, 1.2 and 1.1, each equal to its recorded
digests, in 20 minutes. Five synthesis runs, four builds of release 1.3
and the hold gap measured on the first of them then set the levers, and
sign-off of build 4, the release layout, passed every check but
``record``, which then had no row for the release: 31.17 mW and
6,902.8 um2 of cells. ``release_1_3.rst`` records each build.

Run 11 is release 1.3. ``make signoff``, run as one command on an empty
build folder in a clean checkout of ``d877908`` at 8 threads, built
release 1.0, then the grade and release 1.3 side by side, found releases
1.0, 1.2 and 1.1 equal to their recorded digests, and gave SIGNOFF PASS
for ``dvf`` (30 checks passed), ``dvf_eco1`` (31), ``dvf_1200`` (30) and
``dvf_lp`` (31, among them ``frozen``, ``rebuilt`` 5 of 5, the goals and
the planted fault), with every own check passed on the four layouts, in
174 minutes. It recorded the rows of release 1.3 in ``runs/signoff.csv``
(``8f4f445``), where the other rows came out unchanged. Its release 1.3
layout equals build 4 of run 10 bit for bit. On the same build folder, in a clean checkout of ``8f4f445``, ``signoff
run signoff/dvf_lp.toml --release`` gave SIGNOFF PASS with 32 checks
passed, among them ``lock``, ``frozen``, ``rebuilt`` (5 of 5), the
planted fault and ``record`` (22 of 22), in 39 minutes.
``releases.rst`` gives the account.

Run 12 is the development of release 1.4. In a clean checkout of
``fda4cf4``, which makes the spares and their exclusions settings with
empty defaults, ``make backend``, ``make grade lp`` and ``make eco1`` on
an empty build folder rebuilt releases 1.0, 1.2, 1.3 and 1.1, each equal
to its recorded digests, in 1,064 s. Build 1 of release 1.4 failed only
sign-off's clock slew (62.4 ps at TT on the radius table's gated leaves)
and ``record``, which then had no row. Build 2, with ``BUFx6f`` on the
leaves of more than 36 registers, gave SIGNOFF PASS with 31 checks
passed and recorded its row: 31.77 mW and 7,059.4 um2 of cells; its
layout has the digests ``a937e1cc...`` (DEF) and ``77962c19...``
(netlist). A release run on a copy of build 2 was ended by a machine stop
before its mutants, and decided nothing. ``release_1_4.rst`` records each
build.

Run 13 is release 1.4. ``make signoff``, run as one command on an empty
build folder in a clean checkout of ``ab2a014`` at 8 threads, built
release 1.0, then the grade and release 1.3 side by side. It found
releases 1.0, 1.2, 1.3 and 1.1 equal to their recorded digests, then
built release 1.4. It gave SIGNOFF PASS for ``dvf`` (30 checks passed),
``dvf_eco1`` (31), ``dvf_1200`` (30), ``dvf_lp`` (31) and ``dvf_spare``
(31). The ``dvf_spare`` checks include ``frozen``, ``rebuilt`` 6 of 6,
the goals and the planted fault. Every own check passed on the five
layouts, and so did the spare report. The command took 244 minutes, with
other work beside it. Its rows of ``runs/signoff.csv`` came out
unchanged. Its release 1.4 layout equals build 2 of run 12 bit for bit.
On the same build folder, in a clean checkout of ``ab2a014``,
``signoff run signoff/dvf_spare.toml --release`` gave
SIGNOFF PASS with 32 checks passed, among them ``lock``, ``frozen``,
``rebuilt`` (6 of 6), the planted fault and ``record`` (22 of 22), in 34
minutes. CI passed on a clean clone of ``ab2a014`` in 1,173 s beside
the last sign-off. Alone, on a clean clone of ``c028c57``, the commit
that records the run, it passed in 794 s. An earlier attempt at ``2273912`` was ended by a
machine stop and decided nothing. ``releases.rst`` gives the account.

Run 14 is release 1.5, the metal-only repair of release 1.4. In the
working tree of ``f85f26e`` on an empty build folder, releases 1.0 to 1.4
were rebuilt equal to their digests, with every committed view and spare
list equal. The change claimed one spare ``NAND2xp5`` and rerouted five
nets. A first ``make signoff-eco2``, in a clean checkout of ``5ee898a``,
passed 28 checks and failed ``crossings`` on the shift mode's paths from
the functional inputs, which ``10fc96f`` lists. ``make signoff-eco2``, run
as one command on an empty build folder in a clean checkout of
``10fc96f`` at 8 threads, then rebuilt release 1.4 to its digests, made
the change and gave SIGNOFF PASS for ``dvf_eco2`` with 30 checks passed,
every own check passed, in 1,975 s. It recorded the rows of release 1.5
in ``runs/signoff.csv`` (``2c589ca``). On the same build folder, in a clean checkout of
``dc67992``, ``signoff run signoff/dvf_eco2.toml --release`` gave SIGNOFF
PASS with 32 checks passed, among them ``lock``, ``frozen``, ``rebuilt``
(6 of 6), the planted fault and ``record`` (22 of 22), in 49 minutes. CI
passed on a clean clone of ``dc67992`` in 865 s beside it. ``release_1_5.rst``
gives the builds and runs, and ``releases.rst`` the account.

Checks seen to fail
===================

Each of the project's own checks was run once on a bad input and failed,
as listed below.

==================================  ========================================  =============================================
Check                               Bad input                                 Output
==================================  ========================================  =============================================
floorplan check                     placed DEF with one macro turned to N     ``check: 3 faults``, exit 1
                                    and ``trk_data[5]`` moved to the east
                                    edge
``check_m7_reservation.py``         final DEF with one M7 wire moved onto a   ``FAIL: 1 M7 shapes of 1 nets lie on
                                    reserved track; a LEF with M7 blocked     reserved tracks``; ``the abstract blocks
                                    everywhere                                810 reserved tracks``; exit 1
``report_update_loop.tcl``          a two-cycle setup exception on            ``set_multicycle_path covers update-loop
                                    ``c_word[5]`` of bank 2, which the        paths`` at SS and FF, hold at FF -844.6
                                    report of ``05fc7b1`` passed; a false     ps, exit 1; ``no timed path from
                                    path from ``b_lane`` of bank 1            b_lane[*] into c_word[*]``, exit 1
``report_clock_trees.tcl``          the placed database, before the tree      ``FAIL: the trees' mean insertion differs
                                                                              by 2052.1 ps, over 40 ps``, exit 1
``check_slvt_share.py``             run 5's DEF with a limit of 5%            ``FAIL: SLVT share 9.3% is over 5%``,
                                                                              exit 1
``macro_lib_without_power.py``      a copy that has no power tables left      ``no internal_power group``, exit 1
four-state check                    clock-gate wrapper without the reset      ``clock gates: 0 of 7``; ``trk_ready is 1
                                    force-on; ``trk_ready`` not gated         1 ps after the reset asserted``; exit 1
scan flush                          netlist with two SI nets of chain 3       ``125 of 257 bits arrive``, exit 1
                                    swapped
four-state check, synchronized      the RTL of ``8255db3``, whose outputs     ``axi_awready changed to 0`` at the
reset                               fall at the reset's assertion             assertion, between clock edges, exit 1
bus coupling timing                 run 5's layout                            setup at SS -39.5 ps in ``func`` with the
                                                                              buses, exit 1
placement's constant-net check      the flow with a tie cell for each pin     ``place: 4 buffers sit on constant nets``,
                                    but the port buffers of ``axi_bresp``     exit 1
                                    and ``axi_rresp`` left in
``spef_bus_coupling.py``            the SPEF of a layout without bus wires    ``no net matches chip_bus_*``, exit 1
``bus_coupling_timing.tcl``         ``BUS_FACTOR=20``                         ``NEGATIVE slack with bus coupling in 2 of
                                                                              2 checks, func at SS``, exit 1
``report_clock_trees.tcl`` at FF    the placed database, ``CLOCK_CORNER=ff``  ``FAIL: the trees' mean insertion differs
                                                                              by 1962.2 ps, over 40 ps``, exit 1
``report_boundary.tcl``             the ``func`` SDC with the AXI inputs'     ``FAIL: axi inputs hold slack -65.3 ps``
                                    minimum delay at -100 ps                  (SS) and ``-87.9 ps`` (FF), exit 1
``pin_table.py``                    final DEF with ``trk_data[0]`` moved      ``pin trk_data[0] does not lie on exactly
                                    5 um inside the die                       one die edge``, exit 1
bench ``idle_window``, idle early   RTL whose ingress counts a waiting        ``event 0: STATUS.idle 1 at cycle 1070,
                                    end-of-event beat as idle, without        VOTE_COUNT 1331 of 1334 at cycle 1100``,
                                    ``votes_idle``                            10 errors, ``BENCH FAIL``
bench ``idle_window``, idle late    RTL that also waits for the readout to    ``event 0: STATUS.idle 0 at cycle 1118,
                                    be idle before setting ``STATUS.idle``    VOTE_COUNT final since cycle 1112``,
                                                                              ``BENCH FAIL``
bench ``held_responses``            RTL whose core reset also clears          ``core reset 89 ps after a ctl_clk edge:
                                    ``axi_bvalid`` and ``axi_rvalid``         bvalid 0 rvalid 0 after ctl_clk edge 3,
                                                                              expected 1``, ``BENCH FAIL``
bench ``workload``, fill per event  RTL that publishes half the fill time     ``longest fill of the events 246, FILL_MAX
                                    in ``FILL_LAST``                          492``, ``BENCH FAIL``
bench ``corner``, two-bank fill     the same RTL                              ``two-bank event: fill of 388 cycles for
                                                                              1536 votes``, ``BENCH FAIL``
bench ``corner``, two-bank list     the case's expected list of the           ``event 9 word 0: got ... count 16 ...,
                                    two-bank event with the first count       expected ... count 17``,
                                    raised by one                             ``FIGURE two_bank_list_exact 0``,
                                                                              ``BENCH FAIL``
``make eco-start``                  the release 1.0 DEF with one byte added   ``eco: the start layout differs from
                                    at its end                                release 1.0``, exit 1
``eco_map.py``, final check         reference netlist synthesized from RTL    ``check: 9785 sinks compared, 4 differ``,
                                    whose flag counts at 254, new logic       ``eco_map: the changed netlist differs
                                    copied from the correct RTL               from the patched netlist``, exit 1
bench ``saturation``, at 254        1.1 RTL whose flag is set by a vote on    ``event 0: SAT_COUNT 64 once the event is
                                    254 (fault ``eco1_sat_at_254``)           out, expected 352``, ``BENCH FAIL``
bench ``saturation``, flag held     1.1 RTL whose flag loads only with a      ``event 0: SAT_COUNT 2559 after 300 idle
                                    vote (fault ``eco1_sat_held_idle``)       cycles, 352 at the end of the event``,
                                                                              ``BENCH FAIL``
model, ``SAT_COUNT`` tests          expectations that count at 254, clear     ``AssertionError``, required by the
                                    on a control reset or never wrap          model tests' wrong-value cases
``make digests-1-0``                the release 1.0 netlist with one byte     ``digests: the layout in ... differs from
                                    added at its start                        release 1.0``, make stops
``make digests-1-1``                the release 1.1 DEF with one byte added   ``digests: the layout in ... differs from
                                    at its end                                release 1.1``, make stops
floorplan, pins from the abstract   the release 1.0 LEF without the pin       ``floorplan: ... places 277 pins of
                                    ``trk_eoe``                               278``, exit 1
sign-off ``sdc``, grade's period    the grade's constraints with 892.8 ps     ``clk: 0.8928 ns (at most 0.8333)``,
                                    left in (fault ``grade_period_left``)     caught at the release run
``make digests-1-2``                the release 1.2 DEF with one byte added   ``digests: the layout in ... differs from
                                    at its end                                release 1.2``, make stops
``report_power_groups.py``          release 1.0's power table cut off         ``4 fields, expected 6``; ``20737
                                    inside a line; cut to 200,000 lines;      instances ... are not in ...``; ``1
                                    with an instance that the DEF lacks       instances ... are not in ...6_final.def``,
                                                                              exit 1
``report_hold_cells.py``            release 1.0's DEF without ``hold3413``;   ``net _17773_ names hold3413, which is no
                                    cut off before its nets                   component``; ``no complete NETS
                                                                              section``, exit 1
``report_flow_power.tcl``           a database that does not exist; the       ``missing file ...``; ``494 instances
                                    SLVT buffers' Liberty left out            have no Liberty cell``, exit 1
``report_hold_gap.tcl``             an empty sign-off hold report             ``hold gap: no paths read from ...``,
                                                                              exit 1
sign-off ``rebuilt``, 1.3 views     the committed FF view with one            caught in every sign-off of release 1.3
                                    clock-to-output edited by hand (fault
                                    ``lp_view_edited``)
``make digests-1-3``                the release 1.3 DEF with one byte added   ``digests: the layout in ... differs from
                                    at its end                                release 1.3``, make stops
``report_spares.py``, reach         build 1 of release 1.4 with the clusters  ``largest to a cluster 27.8``, ``1,234``
                                    of channel 0 removed                      cells over 15 um, ``spares: FAIL``, exit 1
``report_spares.py``, connections   build 1 with the output of                ``spare_g03r04_inv0 Y is an output on net
                                    ``spare_g03r04_inv0`` on a logic net      _00001_``, ``spares: FAIL``, exit 1
``report_spare_leaves.tcl``         a layout with no spare flop; a spare      ``no spare flop``; ``has no net on CLK``,
                                    flop's clock pin open                     exit 1
``spare_list.tcl``                  the release 1.3 layout and settings       ``spare list: no spare prefix in the
                                                                              settings``, exit 1
``spare_figure.py``                 a spare list naming an instance that the  ``spare_g05r03_inv7 is not a placed
                                    DEF lacks                                 component``, exit 1
``report_hold_leaves.tcl``          a missing SPEF; the release 1.1 SPEF on   ``hold leaves: missing ...``; ``1531 of
                                    the release 1.3 database                  49418 drivers have no parasitics``, exit 1
sign-off ``rebuilt``, spare list    the committed spare list with one spare   caught in every sign-off of release 1.4
                                    flop's clock leaf edited by hand (fault
                                    ``spare_list_edited``)
``make eco2-start``                 the release 1.3 layout as the start       ``eco2: the start layout differs from
                                                                              release 1.4``, exit 1
``eco2_apply.tcl``                  the release 1.3 database, which has no    ``eco: no free NAND2xp5_ASAP7_75t_L``,
                                    spares                                    exit 1
``report_change_paths.tcl``         the release 1.4 layout, which lacks the   ``report_change_paths: no net of the
                                    change                                    change``, exit 1
``make digests-1-5``                the release 1.5 DEF with one byte added   ``digests: the layout in ... differs from
                                    at its end                                release 1.5``, make stops
``report_spares.py``, claimed       the release 1.5 spare list without        ``spare_g05r03_nor1 is left out of the
                                    ``spare_g05r03_nor1``                     spare list but still tied``, exit 1
bench ``reset_entry``               the 1.4 RTL under the 1.5 bench (fault    12 errors, beats taken from edge 4 + 1,
                                    ``eco2_enable_alone``)                    ``BENCH FAIL``
==================================  ========================================  =============================================

The ECO stage stops on a routing violation after its detailed route. That
guard was not seen to fail: the router left no violation in any trial,
including one limited to a single iteration. Sign-off's ``routing`` check
judges the same layout.
