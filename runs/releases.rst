========
Releases
========

.. sectnum::

This record holds the release runs of releases 1.0 to 1.5 of ``dvf``,
newest first, with the commands and commits that built and judged each
release layout, their durations, the checks passed and the digests. It
also gives how each later release is built, what each release closed and
what stays open. Every run that decided something is listed with its
figures in the runs table (``README.rst`` in this folder), which names
the record of each run.

Release 1.5: control-reset repair
=================================

Release 1.5 is release 1.4 repaired by a metal-only change at commit
``10fc96f`` (design plan, section 16). After a control reset the track
port takes no new event until software sets ``CTRL.enable`` again, and the
``shift`` mode times ``scan_en`` from its pin. The change, its bench test
and its figures beside those of release 1.4 are in ``release_1_5.rst``,
and what it means for the chip is given in the integration notes, section
15. The abstract, pins, register map and clocks equal those of release
1.4, and the timing views and spare list are its own.

Release run
-----------

Run 14 ended with the two commands in the table below, on one build
folder. Both gave SIGNOFF PASS.

=================================================  ===========  ===================  =============  =========
Command                                            Checkout     Configuration        Checks passed  Minutes
=================================================  ===========  ===================  =============  =========
``make signoff-eco2``                              ``10fc96f``  ``dvf_eco2.toml``    30             33
``signoff run signoff/dvf_eco2.toml --release``    ``dc67992``  ``dvf_eco2.toml``    32             49
=================================================  ===========  ===================  =============  =========

``make signoff-eco2`` ran as one command on an empty build folder in a
clean checkout of ``10fc96f``, at 8 threads, from 01:15 to 01:48 UTC. It
built release 1.4, found it equal to its recorded digests, made the
change, and gave SIGNOFF PASS with 30 checks passed, among them
``frozen`` with the base layers against release 1.4, ``equiv``, ``rtl``,
``bench`` (the 12 runs with ``reset_entry``), ``crossings``,
``rebuilt`` (6 of 6) and the goals. Every project check passed on the
layout and the patched RTL, the spare report with the claimed spare
included. It wrote the 20 figures of release 1.5 to ``runs/signoff.csv``
(``2c589ca``). Its layout equals the development build bit for bit, with
the digests ``dec46835...`` (DEF) and ``492f69f5...`` (netlist), which
``eco/release_1_5.sha256`` now keeps.

On the same build folder, in a clean checkout of ``dc67992``, the commit
that holds those figures, ``signoff run signoff/dvf_eco2.toml --release``
gave SIGNOFF PASS at the release bars, from 01:50 to 02:39 UTC. Its 32
checks passed include:

- ``lock``, ``frozen`` and ``rebuilt`` (6 of 6);
- the goals on cells added and nets rerouted, power and cell area;
- the planted fault ``eco2_enable_alone``, caught by the bench run
  ``test=resets,held_responses,reset_entry`` with ``BENCH FAIL``;
- ``record`` (22 of 22).

CI (``.ci/run``, ``make ci``) now also runs the release 1.5 bench. On a
clean clone of ``dc67992`` with an empty ``HOME`` and a bare environment,
it passed in 865 s while the release run went on beside it.

Layout
------

.. image:: ../doc/layout_1_5.png

Routed layout of release 1.5, drawn by ``make eco2-layout-image``. It
differs from that of release 1.4 only in the five rerouted nets.

Closed
------

Release 1.5 closed the items below.

- After ``ctl_rst_n`` falls, the last beat that begins an event is taken
  at the ``clk`` edge after ``ctl_clk`` edge 2, and ``trk_ready`` stays
  low until ``CTRL.enable`` is set again. ``reset_entry`` fails on the
  release 1.4 RTL and passes on release 1.5.
- ``scan_en`` is timed in the ``shift`` mode at setup and hold, with
  +2,370 ps and +60.3 ps, and the ``shift`` views carry its arcs.
- No cell was added, moved or resized, and five nets were rerouted.
- Every target of release 1.4 holds, with the figures of release 1.4 but
  for the bus coupling check at +9.1 ps of setup (1.4: +8.9 ps).

Release 1.4: spare cells
========================

Release 1.4 is release 1.3 with 73 spare cell clusters placed and fixed
at the floorplan, built with ``flow/settings_lp.tcl`` and
``flow/settings_spare.tcl`` at commit ``f3920d7`` (design plan, section
15). Its builds, the spare report and its figures beside those of
release 1.3 are in ``release_1_4.rst``, and what it means for the chip,
with the spare list as a hand-off view and the rules of a metal-only
change, is given in the integration notes, section 14. The abstract,
pins, register map and function equal those of release 1.1, and the
timing views are its own.

Release run
-----------

Run 13 consisted of the two commands in the table below, both in clean
checkouts of ``ab2a014`` and on one build folder. Every sign-off in it gave
SIGNOFF PASS. The first command judged five layouts, one to a row, and its
time is that of the whole command.

=================================================  ===========  ===================  =============  =========
Command                                            Checkout     Configuration        Checks passed  Minutes
=================================================  ===========  ===================  =============  =========
``make signoff``, release 1.0 rebuilt              ``ab2a014``  ``dvf.toml``         30             244
``make signoff``, release 1.1 rebuilt              ``ab2a014``  ``dvf_eco1.toml``    31
``make signoff``, release 1.2 rebuilt              ``ab2a014``  ``dvf_1200.toml``    30
``make signoff``, release 1.3 rebuilt              ``ab2a014``  ``dvf_lp.toml``      31
``make signoff``, release 1.4                      ``ab2a014``  ``dvf_spare.toml``   31
``signoff run signoff/dvf_spare.toml --release``   ``ab2a014``  ``dvf_spare.toml``   32             34
=================================================  ===========  ===================  =============  =========

``make signoff`` ran as one command on an empty build folder in a clean
checkout of ``ab2a014``, at 8 threads. It took 244 minutes, from 12:27 to
16:31 UTC. It built release 1.0, then the grade and release 1.3 side by
side, and found the layouts of releases 1.0, 1.2 and 1.3 equal to their
recorded digests. It signed off release 1.0 and built the release 1.1
ECO, which was equal to its digests. It then signed off releases 1.1,
1.2 and 1.3, built release 1.4 and signed it off. Every project check
passed on all five layouts, and the spare report passed. The rows of
``runs/signoff.csv`` came out unchanged, those of release 1.4 included,
which run 12 had recorded. Run 11 took 174 minutes. Of the 70 more
minutes, 49 went to the release 1.4 build, sign-off and checks (15:42 to
16:31 UTC). The rest is load beside it:

- a second checkout of ``ab2a014`` ran ``make spare`` for an early digest
  comparison from 13:25 to 13:34 UTC;
- CI ran during the release 1.4 sign-off.

An earlier attempt at ``2273912`` was ended by a machine stop after the
release 1.0 sign-off and decided nothing.

The layout of release 1.4 that run 13 built equals, bit for bit, build 2
of run 12 and the second checkout's build. Its digests are
``a937e1cc...`` (DEF) and ``77962c19...`` (netlist). Its LEF, four
timing views and spare list equal the committed ones (``rebuilt``, 6 of
6).

On the same build folder, in a second clean checkout of ``ab2a014``,
``signoff run signoff/dvf_spare.toml --release`` gave SIGNOFF PASS at the
release bars. Its 32 checks passed, in 34 minutes, include:

- ``lock``, ``frozen`` and ``rebuilt`` (6 of 6);
- the goals on power and cell area;
- the planted fault ``spare_list_edited``;
- ``record`` (22 of 22).

CI (``.ci/run``, ``make ci``) now also runs release 1.4's flow through
placement with its checks, equivalence and early sign-off. On a clean
clone of ``ab2a014`` with an empty ``HOME``, it passed in 1,173 s
(19 min 33 s), against an aim of 20 minutes, while the release 1.4
sign-off of ``make signoff`` ran beside it. Alone, it passed in 827 s on
a clean clone of ``1605b49``, and in 794 s on a clean clone of
``c028c57``, the commit that records run 13.

Layout
------

.. image:: ../doc/layout_1_4.png

Routed layout of release 1.4, drawn by ``make spare-layout-image``. The
spare clusters are drawn in the integration notes (``doc/spares_1_4.png``,
``make spare-figure``).

Closed
------

Release 1.4 closed the items below.

- The spare placement and every exclusion that the spares need are
  settings whose empty defaults give the command stream of release 1.0.
  Run 12 rebuilt releases 1.0, 1.2, 1.3 and 1.1 at ``fda4cf4`` to their
  digests, and ``make signoff`` now compares all four.
- 65 grid clusters about 14 um apart and two clusters in each bank
  channel, 1,225 cells and 128.0 um2, placed and fixed at the floorplan;
  every placed cell lies within 13.0 um (x plus y) of a cluster, and no
  spare connects to anything but its ties and, for a flop, its leaf.
- Power at the workload is 31.77 mW against the goal of 33.0 mW, and the
  cell area 7,059.4 um2 against 7,150 um2.
- Every target of release 1.3 holds: setup +25.0 ps at SS, hold
  +12.5 ps at FF and +33.1 ps at SS, the bus coupling check at +8.9 ps
  of setup and +13.0 ps of hold, the update loop at +127.4 ps and
  +28.4 ps with no exception, the two trees 17.9 ps apart, clock slew
  47.4 ps at TT, 16 chains flushed, SLVT 7.8%, the M7 reservation, a
  drop of 1.57% and a fill of 492 cycles.

Release 1.3: power and area recovery
====================================

Release 1.3 is the layout of the release 1.1 function built at commit
``d877908`` with the power levers of ``flow/settings_lp.tcl``, and judged
as run 11 of the runs table. Its builds and its figures beside those of
release 1.1 are in ``release_1_3.rst``, and what it means for the chip is
given in the integration notes, section 13. The abstract, pins, register
map and function equal those of release 1.1, and the timing views are
its own.

Release run
-----------

Run 11 consisted of the two commands in the table below, and every
sign-off in it gave SIGNOFF PASS. The first command judged four layouts,
one to a row, and its time is that of the whole command.

===============================================  ===========  ===================  =============  =========
Command                                          Checkout     Configuration        Checks passed  Minutes
===============================================  ===========  ===================  =============  =========
``make signoff``, release 1.0 rebuilt            ``d877908``  ``dvf.toml``         30             174
``make signoff``, release 1.1 rebuilt            ``d877908``  ``dvf_eco1.toml``    31
``make signoff``, release 1.2 rebuilt            ``d877908``  ``dvf_1200.toml``    30
``make signoff``, release 1.3                    ``d877908``  ``dvf_lp.toml``      31
``signoff run signoff/dvf_lp.toml --release``    ``8f4f445``  ``dvf_lp.toml``      32             39
===============================================  ===========  ===================  =============  =========

``make signoff`` ran as one command on an empty build folder in a clean
checkout of ``d877908``, at 8 threads. It built release 1.0, then the
grade and release 1.3 side by side, and found the layouts of releases
1.0 and 1.2 equal to their recorded digests. It signed off release 1.0,
built the release 1.1 ECO, equal to its digests, and signed off releases
1.1, 1.2 and 1.3, with every project check passed on all four layouts.
The command recorded the figures of release 1.3 in ``runs/signoff.csv``
(commit ``8f4f445``), where the rows of releases 1.0, 1.1 and 1.2 came out
unchanged.

The layout of release 1.3 that run 11 built equals bit for bit that of
build 4 in run 10: its digests are ``66474260...`` (DEF) and
``a72f7280...`` (netlist), and its four timing views equal the committed
ones.

On the same build folder, in a clean checkout of ``8f4f445``, ``signoff run
signoff/dvf_lp.toml --release`` gave SIGNOFF PASS at the release bars.
Its 32 checks passed include ``lock``, ``frozen``, ``rebuilt`` (5 of
5), the goals on power and cell area, the planted fault
``lp_view_edited`` and ``record`` (22 of 22).

CI (``.ci/run``, ``make ci``) now also runs the bench of release 1.3 and
its flow through placement with its checks, equivalence and early
sign-off. It passed on a clean clone of ``d877908`` in 14 min 6 s,
against an aim of 20 minutes, while a whole ``make signoff`` ran beside
it.

Layout
------

.. image:: ../doc/layout_1_3.png

Routed layout of release 1.3, drawn by ``make lp-layout-image``.

Closed
------

Release 1.3 closed the items below.

- Each lever is a setting whose default gives the command stream of
  release 1.0. Run 10 rebuilt releases 1.0, 1.2 and 1.1 at ``cc32865``
  to their digests, and ``make signoff`` now compares all three.
- Power at the workload is 31.17 mW against the goal of 33.0 mW
  (release 1.1: 34.50 mW), and the cell area 6,902.8 um2 against
  7,000 um2 (release 1.1: 7,307.3 um2).
- Every target of release 1.1 holds: setup +35.1 ps at SS, hold
  +12.5 ps at FF and +32.9 ps at SS, the bus coupling check at +9.1 ps
  of setup and +12.9 ps of hold, the update loop at +123.0 ps and
  +29.7 ps with no exception, the two trees 19.3 ps apart, 16 chains
  flushed, SLVT 11.7%, the M7 reservation, a drop of 1.61% and a fill
  of 492 cycles.

Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 is the layout of the grade built at commit ``758c2d2`` and
judged as run 9 of the runs table. Its worst paths before and after, its
two builds and its figures beside those of release 1.1 are in
``grade_1200.rst``. What the grade means for the chip is given in the
integration notes, section 12. The abstract, pins, register map and
function equal those of release 1.1, and the timing views are the
grade's own.

Release run
-----------

Run 9 consisted of the two commands in the table below, both on one
build folder, and every sign-off in it gave SIGNOFF PASS. The first
command judged three layouts, one to a row, and its time is that of the
whole command.

===============================================  ===========  ===================  =============  =========
Command                                          Checkout     Configuration        Checks passed  Minutes
===============================================  ===========  ===================  =============  =========
``make signoff``, release 1.0 rebuilt            ``758c2d2``  ``dvf.toml``         30             111
``make signoff``, release 1.1 rebuilt            ``758c2d2``  ``dvf_eco1.toml``    31
``make signoff``, the grade                      ``758c2d2``  ``dvf_1200.toml``    30
``signoff run signoff/dvf_1200.toml --release``  ``a96cc0b``  ``dvf_1200.toml``    32             60
===============================================  ===========  ===================  =============  =========

``make signoff`` ran as one command on an empty build folder in a clean
checkout of ``758c2d2``. It rebuilt releases 1.0 and 1.1, each equal to
its recorded digests (``eco/release_1_0.sha256`` and
``eco/release_1_1.sha256``), and signed both off again with every own
check passed. It then built the grade and gave SIGNOFF PASS for
``signoff/dvf_1200.toml``. The grade's ``faults`` check does not apply
there, because its one fault is planted only at a release. Every project
check passed on all three layouts. The command recorded the grade's
figures in ``runs/signoff.csv`` (commit ``a96cc0b``), where the rows of
releases 1.0 and 1.1 came out unchanged.

The layout that run 9 built equals that of the grade's second build, the
first with the pins taken from the release 1.0 abstract. Its digests are
``08ffb29d...`` (DEF) and ``0a21635b...`` (netlist), kept in full in
``eco/release_1_2.sha256``.

On the same build folder, in a clean checkout of ``a96cc0b``, ``signoff
run signoff/dvf_1200.toml --release`` gave SIGNOFF PASS at the release
bars. Its 32 checks passed include ``lock``, ``frozen``, ``rebuilt`` (5
of 5), the planted fault ``grade_period_left`` and ``record`` (22 of
22).

CI (``.ci/run``, ``make ci``) runs side by side the 1.0 bench, the 1.1
bench, the grade's bench, and the 1.0 and grade flows through placement
with their checks, equivalence and early sign-off. It passed on a clean
clone of ``758c2d2`` in 12 min 16 s, against an aim of 20 minutes, while
a whole ``make signoff`` ran beside it. It passed again on a clean clone
of ``e8d50b8`` in 9 min 46 s. The commits between the two change only
documents and ``runs/signoff.csv``.

Layout
------

.. image:: ../doc/layout_1_2.png
   :alt: Routed layout of the 1.2 GHz grade
   :width: 100%

Routed layout of release 1.2, the 1.2 GHz grade, drawn by ``make
grade-layout-image``.

Build
-----

Release 1.2 is built by ``make grade`` (design plan, section 13, and
``flow/grade_1200.mk``) in the steps below.

- The patches of release 1.1 are applied to a copy in
  ``build/dvf_1200/src``, which ``design_1200.json`` names with the
  grade's clocks, so the bench runs at 833.3 ps. A patch of the grade's
  own would stand in ``grade/``, which the 1.1 build never reads. None
  was needed.
- ``constraints/dvf_1200_func.sdc`` sets the grade's period and the scan
  ports' budget, and reads the 1.0 constraints, which take both from it.
- The 1.0 scripts build the layout from synthesis on in
  ``build/dvf_1200/``, with the settings of ``flow/settings_1200.tcl``.
  Only the grade reads these settings, and they place each pin from the
  1.0 abstract.

Closed
------

Release 1.2 closed the items below.

- The grade closes at 833.3 ps with the 1.0 scripts and settings, the
  pins aside, at its first two builds. Sign-off gives SIGNOFF PASS with
  setup +45.8 ps at SS, hold +12.0 ps at FF, and every project check
  passed. The record of run 9 gives the worst paths before (206 endpoints
  under 0, worst -35.7 ps, on the flow's timer) and after (none under
  20 ps, worst +35.8 ps), with the hold buffers and SLVT cells on them.
- Both levers of the plan show without a setting of their own. SLVT rose
  from 9.7% to 14.2% of cells, on the cones that missed, and 4 of the 5
  endpoints within 50 ps of setup pass no hold buffer. The fifth is a
  single-source crossing path that keeps +46.1 ps. The skew stayed at
  32.4 ps (``clk``), and no retiming was needed.
- The abstract equals the 1.0 LEF, and sign-off finds the ports, pin
  shapes, pin order, outline and M8 and M9 mesh equal to those of the 1.0
  layout. The four Liberty views of the grade are committed and compared
  with every rebuild.
- The release 1.1 bench passes unchanged at 833.3 ps, on the RTL and in
  gatesim on the grade's netlist. The drop is 1.77% at 2.68 mW a macro,
  and the power rise is split into clock frequency and Vt.
- One ``make signoff`` rebuilt releases 1.0 and 1.1 equal to their
  digests and signed both off again, which closes the item that release
  1.1 was judged on two commands. The digest stop was seen to fail on a
  DEF and a netlist with one byte changed.
- The legend of the ECO's picture (section 2.2) names each colour in the
  picture.

Release 1.1: the SAT_COUNT ECO
==============================

Release 1.1 is the ECO layout built at commit ``eda67e3`` and judged as
run 8 of the runs table. Run 9 rebuilt it bit for bit with its one
``make signoff`` and signed it off again (section 1.1). The ECO itself,
its cost and the figures before and after are in ``eco1.rst``. What
changed for the chip is given in the integration notes, section 11. The
abstract is unchanged, while the register map gains ``SAT_COUNT`` and the
timing views are written again from the ECO layout, with ``shift`` views
added.

Release runs
------------

Run 8 consisted of the four commands in the table below, all on one build
folder. The first stopped on a make error after the sign-off of release
1.0, and every sign-off in the table gave SIGNOFF PASS.

===============================================  ===========  ===================  =============  =========
Command                                          Checkout     Configuration        Checks passed  Minutes
===============================================  ===========  ===================  =============  =========
``make signoff``, on an empty build folder       ``d1990cc``  ``dvf.toml``         30             not given
``make signoff-eco1``                            ``eda67e3``  ``dvf_eco1.toml``    31             37
``signoff run signoff/dvf_eco1.toml --release``  ``85c67ed``  ``dvf_eco1.toml``    32             51
``signoff run signoff/dvf.toml --release``       ``85c67ed``  ``dvf.toml``         31             43
===============================================  ===========  ===================  =============  =========

``make signoff`` ran on an empty build folder in a clean checkout of
``d1990cc``. It rebuilt release 1.0, whose netlist and DEF equal the
digests of the release 1.0 layout, and gave SIGNOFF PASS for it, with
every own check passed and the recorded 1.0 figures unchanged but for
their last digit. It then stopped at the ECO build on a make error,
because the ECO stages' build-folder setting reached the 1.0 stamps
behind ``make eco-start``. Commit ``eda67e3`` fixes it. The runs table
gives no time for this command.

``make signoff-eco1``, the release 1.1 half of ``make signoff``, then ran
at ``eda67e3`` on the same build folder. It built the ECO (333 cells
added, 471 nets rerouted) and gave SIGNOFF PASS for
``signoff/dvf_eco1.toml``, with ``frozen``, ``equiv``, ``rebuilt`` and
the goals on cells and nets among its checks. Every own check passed on
the ECO layout and the patched RTL, and the figures were recorded in
``runs/signoff.csv`` (commit ``85c67ed``).

On the same build folder, in a clean checkout of ``85c67ed``, ``signoff
run signoff/dvf_eco1.toml --release`` gave SIGNOFF PASS at the release
bars. Its 32 checks passed include ``lock``, ``frozen``, ``rebuilt`` (5
of 5), both planted faults and ``record`` (22 of 22). ``signoff run
signoff/dvf.toml --release`` then gave SIGNOFF PASS for release 1.0, with
all six of its planted faults and ``record`` (22 of 22) among its 31
checks.

Cells added
-----------

.. image:: ../doc/eco_cells.png
   :alt: Cells added by the ECO
   :width: 100%

Cells that the ECO placed over the release 1.0 layout, drawn by ``make
eco-figure``. The legend in the picture gives the 39 new registers in
red, the copied and patched logic in orange, scan buffers in blue and the
repair round's buffers in green, over the start cells in light grey and
the register files in dark grey.

Build
-----

Release 1.1 is built from the frozen 1.0 sources by ``make eco1`` (design
plan, section 12) in the steps below.

- ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy in
  ``build/dvf_eco1/src``, which ``design_eco1.json`` names, so the 1.0
  configuration keeps judging the 1.0 design with its own bench.
- ``scripts/eco_map.py`` maps the resynthesized netlist onto the routed
  1.0 netlist and writes the smallest change that it finds, which it
  checks by simulation against the resynthesized netlist.
- ``flow/eco1_apply.tcl`` places, clocks, stitches and routes that change
  with every start cell locked, and ``flow/eco1_repair.tcl`` repairs only
  the ends that miss the 1.0 margins.
- The 1.0 rules then write the final files, the GDS and the ``func``
  views, and ``make eco-views`` writes the ``shift`` views.

Closed
------

Release 1.1 closed the items below.

- ``SAT_COUNT`` is specified (interface, section 6.2), predicted by the
  model and checked by the bench run ``saturation``, on the patched RTL
  and in gatesim on the ECO netlist. Two faulty patches were seen to fail
  it.
- The ECO adds 333 cells and reroutes 471 nets, with no start cell moved,
  removed or resized, the pins, outline, M8 and M9 unchanged and the 39
  added clock sinks listed. Its netlist is proved equal to the
  resynthesized patched RTL. The review of the 1.1 plan (E1 to E5 in the
  design review) names the run that covers each finding.
- Every 1.0 target holds on the ECO layout, with the update loop 4.8 ps
  below its 1.0 margin at SS.
- The Liberty views of release 1.1 cover the ``shift`` mode too, at SS
  and FF, and are committed beside the 1.0 views.

Release 1.0
===========

Release 1.0 is the layout of commit ``f44a7fb``, judged as run 7 of the
runs table, whose records are ``closure.rst``, ``update_loop.rst`` and
``fill_time.rst``. Every figure of release 1.0 in the README's table of
targets comes from run 7. Runs 8 and 9 rebuilt the same layout bit for
bit and signed it off again.

The RTL and outline of release 1.0 stay frozen (design plan, section 11),
and the 1.0 sources rebuild the 1.0 layout bit for bit. ``make
eco-start`` compares the rebuilt netlist and DEF with the digests in
``eco/release_1_0.sha256`` before every ECO build.

Release run
-----------

Run 7 consisted of the two commands in the table below, both on one build
folder. Both gave SIGNOFF PASS.

===============================================  ===========  ===================  =============  =========
Command                                          Checkout     Configuration        Checks passed  Minutes
===============================================  ===========  ===================  =============  =========
``make signoff``, on an empty build folder       ``f44a7fb``  ``dvf.toml``         not given      not given
``signoff run signoff/dvf.toml --release``       ``c0d2b3e``  ``dvf.toml``         31             34
===============================================  ===========  ===================  =============  =========

``make signoff`` ran as one command on an empty build folder in a clean
checkout of ``f44a7fb``, gave SIGNOFF PASS and recorded its figures in
``runs/signoff.csv`` (commit ``c0d2b3e``). The runs table gives neither
its check count nor its time. ``signoff run signoff/dvf.toml --release``
ran on the same build in a clean checkout of ``c0d2b3e``, which adds only
that record, and gave SIGNOFF PASS at the release bars. Its 31 checks
passed include ``lock``, ``rebuilt``, all six planted faults and
``record``, while ``frozen``, ``antenna`` and ``levels`` do not apply.

Closed
------

Release 1.0 closed the items below.

- The full-size RTL with five lanes passes all sixteen bench runs (in
  twelve entries, as sign-off allows), on the RTL and on both netlists
  from four starts, with coverage and mutants in CI. The review table
  names a covering run for each of R1 to R15.
- Hold at FF keeps more than the block's 10 ps margin in sign-off and
  with the chip's buses, after an ECO of 1,595 hold buffers.
- No buffer sits on a constant net. The 524 tied pins and the 4 constant
  ports are driven by 528 tie cells.
- The netlist of the flow is proved equal to the RTL in CI.

Targets of release 1.3
======================

The table gives the figures of release 1.3 (run 11, rebuilt equal by runs
13 and 14) against the targets of the README, whose table gives those of
releases 1.4 and 1.5.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Release 1.3, run 11
     - Source
   * - Core clock, setup at SS
     - +35.1 ps
     - sign-off
   * - Hold at FF and SS
     - +12.5 ps (FF), +32.9 ps (SS)
     - sign-off
   * - Shift mode, 5 ns
     - setup +1,867 ps, hold +12.5 ps
     - sign-off
   * - Timing with the chip's M7 buses beside the block
     - setup +9.1 ps (SS), hold +12.9 ps (FF)
     - ``make check-bus-timing``
   * - Longest fill, sustained 48-track events
     - 492 cycles
     - bench ``test=workload``, goal ``bench_fill_cycles``
   * - Two-bank event
     - 776 cycles, list exact
     - bench ``test=corner``
   * - ``SAT_COUNT``
     - the 1.1 bench passes, on the RTL and the release netlist
     - bench ``test=saturation``, gatesim
   * - Abstract
     - equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout
     - sign-off ``rebuilt``, ``frozen``
   * - Lane count
     - 5 lanes, 47,081 placed cells
     - sign-off
   * - Outline
     - die 155.52 x 103.68 um (16,124.3 um2), 62.3% routed
     - goal ``die_area_um2``
   * - Scan
     - 16 chains of 477 to 486 flops, every chain flushed
     - ``make scan-flush``
   * - Signal layers
     - 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF
     - ``make check-m7``
   * - SLVT share
     - 11.7%
     - ``make check-slvt``
   * - Static IR drop
     - 1.61% (11.3 mV)
     - sign-off
   * - Power at the workload
     - 31.17 mW
     - sign-off
   * - Cell area
     - 6,902.8 um2
     - sign-off ``goals``
   * - Hold cells
     - 3,828 (243.8 um2); 995 on scan inputs
     - ``make spare-reports``, ``make lp-reports``
   * - Clock trees
     - skew 34.3 ps (clk), 22.8 ps (ctl_clk) at SS; ctl_clk mean 19.3 ps later; clock slew 49.7 ps
     - ``make report-clock-trees``, sign-off
   * - Update loop
     - worst +123.0 ps (SS setup) and +29.7 ps (FF hold), none excepted
     - ``make report-update-loop``
   * - Coverage
     - 99.7% lines, 98.9% branches
     - sign-off coverage
   * - Mutants
     - 30 of 30, 18 of 20
     - sign-off mutants
   * - Planted faults
     - 1 of 1 in every run
     - sign-off faults
   * - Committed views
     - LEF and the four 1.3 Liberty views equal
     - sign-off rebuilt
   * - DRC, LVS, routing
     - clean, 18,871 stock markers
     - sign-off


Targets of releases 1.0 to 1.2
==============================

The table compares the specification's targets with the figures of
releases 1.2 (run 9), 1.1 (run 8, rebuilt equal by runs 9, 11 and 13) and
1.0 (run 7). The clock targets of release 1.2 are its own limits, ``clk``
at 833.3 ps and ``ctl_clk`` at 1666.6 ps, with 2.68 mW a register file.
The README gives those of releases 1.4 and 1.5, and the section above
those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Target
     - Specification
     - Release 1.2, run 9
     - Release 1.1, run 8
     - Release 1.0, run 7
     - Source
   * - Core clock, setup at SS
     - 892.8 ps (1.2: 833.3 ps), slack >= 0
     - +45.8 ps
     - +42.9 ps
     - +42.9 ps
     - sign-off
   * - Hold at FF and SS
     - slack >= 0; the plan keeps +10 ps at FF
     - +12.0 ps (FF), +30.6 ps (SS)
     - +11.9 ps (FF), +32.6 ps (SS)
     - +11.9 ps (FF), +32.6 ps (SS)
     - sign-off
   * - Shift mode, 5 ns
     - slack >= 0
     - setup +1,851 ps, hold +12.0 ps
     - setup +1,809 ps, hold +11.9 ps
     - setup +1,809 ps, hold +11.9 ps
     - sign-off
   * - Timing with the chip's M7 buses beside the block
     - setup >= 0 at SS; the plan keeps +10 ps of hold at FF
     - setup +21.3 ps (SS), hold +13.0 ps (FF)
     - setup +23.0 ps (SS), hold +13.0 ps (FF)
     - setup +23.0 ps, hold +12.9 ps
     - ``make check-bus-timing``
   * - Longest fill, sustained 48-track events
     - <= 672 cycles
     - 492 cycles at 833.3 ps
     - 492 cycles (least 416, mean 451.3 over 24 events); interval 455
     - the same
     - bench ``test=workload``, goal ``bench_fill_cycles``, runs/fill_time.rst
   * - Two-bank event
     - stalls the input, list exact
     - 776 cycles, list exact
     - 776 cycles for 1,536 votes, list exact
     - the same
     - bench ``test=corner``
   * - ``SAT_COUNT``
     - exact after each event, 0 after ``rst_n``, kept over ``ctl_rst_n``
     - the 1.1 bench passes at 833.3 ps, on the RTL and the grade's netlist
     - exact in list and spy mode over 4 events, 0 and 448 after the resets
     - not in 1.0 (reads 0)
     - bench ``test=saturation``, gatesim
   * - ECO size
     - goals of the plan, section 12.4
     - -- (a new layout)
     - 333 cells added (at most 380), 471 nets rerouted (at most 1,000); 0 start cells moved, removed or resized
     - --
     - sign-off ``frozen``, ``goals``
   * - Abstract
     - 1.1, 1.2 and 1.3 LEF equal to 1.0
     - equal; ports, pins, pin order, outline, M8 and M9 equal to 1.0's layout
     - equal
     - --
     - sign-off ``rebuilt``, ``frozen``
   * - Lane count
     - 3 to 5, nearest 50,000 placed cells
     - 5 lanes, 50,083 placed cells
     - 5 lanes, 49,980 placed cells
     - 5 lanes, 49,647 placed cells (39,084 synthesized)
     - runs/lanes.rst, sign-off
   * - Outline
     - 3:2, 54% starting utilization; die at most 16,124.32 um2
     - die 155.52 x 103.68 um (16,124.3 um2), 65.5% routed
     - the same, unchanged
     - the same, 64.8% routed
     - goal ``die_area_um2``
   * - Scan
     - 16 chains, clock gating throughout
     - 16 chains of 481 to 482 flops, 1 lockup latch, every chain flushed
     - 16 chains of 478 to 483 flops, 1 lockup latch, every chain flushed
     - 478 to 479 flops
     - ``make scan-flush``
   * - Signal layers
     - M1 to M7, every third M7 track free
     - 810 of 2,430 M7 tracks reserved, no wire on them, open in the LEF
     - the same
     - the same
     - ``make check-m7``
   * - SLVT share
     - <= 35% of cells
     - 14.2%
     - 9.7%
     - 9.8%
     - ``make check-slvt``
   * - Static IR drop
     - <= 3% per rail
     - 1.77% (12.4 mV), worst rail, at 2.68 mW a macro
     - 1.58% (11.1 mV), worst rail
     - 1.58%
     - sign-off
   * - Power at the workload
     - estimate, 2.5 mW per SRAM (1.2: 2.68 mW); goal of release 1.3: <= 33.0 mW
     - 37.15 mW, of which 21.45 mW for the eight SRAMs; +2.65 mW, of which 2.47 mW for the clock and 0.02 mW for Vt
     - 34.5 mW, of which 20.0 mW for the eight SRAMs
     - 34.4 mW
     - sign-off, runs/grade_1200.rst
   * - Cell area
     - goal of release 1.3: <= 7,000 um2
     - 7,363.5 um2
     - 7,307.3 um2
     - 7,268 um2
     - sign-off ``goals``
   * - Hold cells
     - release 1.3: hold cells in hold repair only, never ``BUFx4``
     - 6,416 (514.6 um2); 3,539 on scan inputs
     - 6,626 (526.1 um2), ``BUFx2`` and ``BUFx4``; 3,693 on scan inputs
     - 6,578 (522.3 um2)
     - ``make lp-reports``
   * - Clock trees
     - bounded skew, ctl_clk within 40 ps of clk
     - skew 32.4 ps (clk), 16.1 ps (ctl_clk) at SS; mean arrivals 7.7 ps apart
     - skew 36.4 ps (clk), 13.8 ps (ctl_clk) at SS; mean arrivals 8.3 ps apart
     - 36.4 ps, 13.9 ps, 8.5 ps
     - ``make report-clock-trees``
   * - Update loop
     - every path closed, no exception
     - worst +126.0 ps (SS setup) and +30.5 ps (FF hold), 13,532 paths, none negative, none excepted
     - worst +127.5 ps (SS setup) and +30.0 ps (FF hold), 13,592 paths, none negative, none excepted
     - +132.3 ps, +29.8 ps
     - ``make report-update-loop``, runs/eco1.rst
   * - Coverage
     - 90% lines and branches
     - 99.7% lines, 98.9% branches
     - 99.7% lines, 98.9% branches
     - the same
     - sign-off coverage
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - sign-off mutants
   * - Planted faults
     - each caught
     - 1 of 1 at the release
     - 2 of 2 at the release (1 in every run)
     - 6 of 6 at the release
     - sign-off faults
   * - Committed views
     - equal to each rebuild
     - LEF and the four 1.2 Liberty views (``func`` and ``shift``, SS and FF) equal
     - LEF and the four 1.1 Liberty views equal
     - LEF and two Liberty views equal
     - sign-off rebuilt
   * - DRC, LVS, routing
     - clean
     - clean, 0 router violations, 20,068 stock markers
     - clean, 0 router violations, 19,604 stock markers
     - clean, 19,449 stock markers
     - sign-off

Open items
==========

The items below are open for releases 1.0 to 1.2. Those of release 1.3
are listed in ``release_1_3.rst``.

- The release runs (``--release``) of releases 1.0 and 1.1 date from
  run 8, that of release 1.2 from run 9 and that of release 1.3 from run
  11. Runs 9, 11 and 13 rebuilt their layouts equal to the digests and
  passed their full sign-offs again, but did not repeat their release
  runs.
- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop rest on the
  specified 2.5 mW per macro (2.68 mW in the grade), so they are
  estimates. The grade's power split into frequency and Vt is an
  estimate too. It scales the dynamic power of release 1.1 by the clock
  and counts the rest as a different layout.
- The grade's planted fault is caught at the release run only, because
  sign-off's constraint check takes about 15 minutes on each of the clean
  and the patched copy.
- The bus coupling check is a static bound with its own extraction. Every
  bus wire is taken to switch against every block wire at the worst
  time, with no timing windows and no noise check. Its timer reads setup
  at SS about 20 ps lower than sign-off (``tools/README.rst``), so its
  absolute setup figure is pessimistic.
- The 13 ps hold margin of the repair rounds, and the 2 ps more on the
  ECO's own nets, cover the difference between the flow's extraction and
  sign-off's as seen on trial builds. They are not bounds.
- The 1.0 Liberty views cover the ``func`` mode only. The 1.1 and 1.2
  views add ``shift``.
- DRC passes with 20,068 markers in the grade (19,604 in 1.1, 19,449 in
  1.0) of the classes that stock ASAP7 blocks also show, which sign-off
  counts apart.

Weaknesses found and not closed
===============================

The weaknesses below were found in releases 1.0 to 1.2 and are not
closed.

- The ECO's mapping matches nets by simulation signatures (16,384
  patterns, a quarter of them with the read address at word 0x17), so its
  own check is a simulation. Only sign-off's equivalence proves the
  result. The first sign-off of an ECO build found such a gap, where the
  counter's reset had been taken from a net that equals the core reset
  only with ``scan_mode`` at 0.
- The bound of 1,000 rerouted nets was set after a first ECO build had
  read 802, so it is not an independent prediction (design plan, section
  12.4).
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
  buffers. It is a crossing from ``z_binning_q[0]`` on ``ctl_clk`` to the
  lane's ``z_base[15]`` (five buffers, 120.5 ps, +46.1 ps of setup on the
  flow's timer), and the ranker paths that were worst in 1.0 pass one and
  two (+72.0 and +54.0 ps). The hold repair keeps setup slack positive,
  but nothing moves such buffers to branches of their own.
- The grade's margins rest on the 1.0 hold margins (10, 13 and 11 ps),
  which are empirical, and on sign-off's timer reading setup about 10 ps
  better than the flow's (+45.8 against +35.8 ps).
- Three mutants of the 1.0 RTL survive, each found by reasoning to change
  no output. They are the lost reset of the fill-time flag, the stall
  counter's add of zero, and the start term of the readout's idle output.
  On the 1.1 RTL the first and the last survive again, and the draw of 30
  other mutants left none. In the grade's run sign-off proved the
  fill-time flag's mutant equivalent, so only the start term survives
  there.
- A spy dump has no spare bit, so the first dump after a core reset
  carries no restart flag. Calibration software must discard it itself.
- The register-file model gives no collision error in the first eight
  edges of a run, and the bench judges the ports only from the fourth
  ``ctl_clk`` edge of power-up.
- The slave takes one read every third ``ctl_clk`` edge, so the bench
  samples ``STATUS.idle`` every twelve ``clk`` cycles between the
  end-of-event beat and the last vote write. An idle bit that rises less
  than about 16 cycles before the last write can pass unseen.
- The two-bank event's own input stall is not measured. The bench checks
  that ``STALL_COUNT`` is not 0 after the corner run as a whole.
- The 1,536 radius constants of the register table, and the 50 other
  configuration registers of the table, are clocked on every ``ctl_clk``
  edge, although only a register write or the control reset loads them.
  Synthesis gates registers with a plain enable, but none whose
  synchronous reset overrides the enable. This falls short of the clock
  gating throughout that the specification asks for.
- Of the 49,647 placed cells of release 1.0, 6,578 (13%) are hold
  buffers, 5,110 ``BUFx2`` and 1,468 ``BUFx4`` of 522.3 um2 or 7.2% of the
  cell area, and 3,661 of them sit on scan inputs alone. The stock
  don't-use list bars the library's hold cells (``HB1xp67`` to
  ``HB4xp67``), and the chains are stitched before the clock trees exist.
  Release 1.1 has 6,626 (5,149 ``BUFx2``, 1,477 ``BUFx4``, 526.1 um2).
  Every clock buffer of the trees is a ``BUFx12`` (1,088), and the clock
  buffers take 5.40 mW of the 14.37 mW of the cells, taps and balance
  buffers included. These figures come from sign-off's power table of the
  release 1.0 layout in run 9, grouped by role with
  ``scripts/report_power_groups.py``, and from its netlist, grouped with
  ``scripts/report_hold_cells.py``.
