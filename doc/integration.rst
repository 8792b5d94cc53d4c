======================================================
KLODZKO-DVF displaced-vertex finder: integration notes
======================================================

.. sectnum::

Block overview
==============

The block ``dvf`` finds displaced vertices for one azimuthal sector of a
Level-1 track trigger and is delivered to the chip as one flat ASAP7 hard
macro. Its core runs at 1.12 GHz on ``clk``, its AXI4-Lite slave on
``ctl_clk``, which is ``clk`` divided by two, and it contains eight
``fakeregfile_128x64`` register files. Tracks enter on the west edge,
vertex lists leave on the east edge, and the AXI4-Lite slave sits on the
south edge.

What the block does at its ports and registers is specified in
*KLODZKO-DVF displaced-vertex finder: interface*, called the interface
specification below, and how it is built in *KLODZKO-DVF displaced-vertex
finder: design plan*, called the plan. This document gives what the chip
needs in order to place, power, clock, route over and test the block.

Every figure names the run that gave it, as listed below. All layout
figures come from the release layout, release 1.0. The pin, supply and M7
tables are generated from its final DEF by ``make pin-table``, and the
floorplan figure by ``make floorplan-figure``.

==========  ==================================================================
Source      Run
==========  ==================================================================
run 7       ``make signoff`` as one command on an empty build folder at
            commit ``f44a7fb``, run 7 of the *Runs table*, whose sign-off
            figures are recorded in ``runs/signoff.csv``, followed by
            ``signoff run signoff/dvf.toml --release``
layout      the build folder of run 7, and the report targets named in each
            table, run on it
plan        the plan, by section
==========  ==================================================================

Outline and views
=================

Outline
-------

The outline is frozen with the RTL (plan, section 11). Its figures are
given below.

=========================  =========================================  ========
Item                       Value                                      Source
=========================  =========================================  ========
die                        155.52 x 103.68 um, 16,124.3 um2           layout
origin                     (0, 0) at the south-west corner of the     layout
                           die, which is also the abstract's origin
core                       149.04 x 99.36 um from (3.24, 2.16)        plan
register files             8 x 8.36 x 33.6 um, x = 47.088, 69.488,    layout
                           77.848 and 100.248 um, y = 2.16 (south)
                           and 67.92 um (north)
=========================  =========================================  ========

Floorplan
---------

The figure below shows where each RTL unit was placed. Every cell is drawn
in the colour of the unit in its instance name. Synthesis leaves most
logic cells unnamed, and these take the unit of the cells that they drive.
The register files are labelled bank.copy, and each pin is drawn as a tick
outside the die in the colour of its group. The legend gives the number of
cells of each unit.

.. figure:: floorplan.png
   :width: 100%

   Floorplan of the release layout (``make floorplan-figure``).

The lanes fill the west half, with the track ingress at the north-west,
the radius table in the south-west quarter among the lanes' constant
selects, and the AXI slave along the south edge beside its pins. The bank
pairs stand in the middle, flush with the north and south core edges,
each with its update pipeline in the channel between its two macros. The
arbiter, the counters and the event controller lie in the band between
the eastern bank pairs, and the scanner, the ranker and the egress take
the east third.

Hand-off views
--------------

The views listed below are written by ``make backend``. Each row names
the target that builds the file in the build folder (``build/dvf/``).

=========  ==========================  ================  =================================================
View       File                        Target            Content
=========  ==========================  ================  =================================================
GDS        ``6_final.gds``             ``make gds``      layout merged with the cells' GDS, with the
                                                         register files as empty cells, because the kit
                                                         has no layout for them
LEF        ``dvf.lef``                 ``make finish``   abstract with the pins and every layer in use
                                                         obstructed, M7 open on the reserved tracks only
                                                         (section 6)
Liberty    ``dvf_ss.lib``              ``make views``    SS, 0.63 V, 100 C, ``func`` mode
Liberty    ``dvf_ff.lib``              ``make views``    FF, 0.77 V, 0 C, ``func`` mode
netlist    ``6_final.v``               ``make finish``   routed netlist with scan chains
SPEF       ``6_final.spef``            ``make finish``   extraction of the block alone
SDC        ``6_final.sdc``             ``make finish``   ``func`` mode, with the port budgets resolved
                                                         against this layout's clock tree
SDC        ``constraints/*.sdc``       committed         ``func`` and ``shift`` modes as written
=========  ==========================  ================  =================================================

The LEF and the two Liberty views are also committed as
``views/dvf.lef``, ``views/dvf_ss.lib`` and ``views/dvf_ff.lib``, each
beginning with a line that names the target that generates it. ``make
release-views`` copies them from the build folder, and sign-off's
``rebuilt`` check compares them with every new build. The GDS, netlist
and SPEF stay build products.

The Liberty views model the block with the chip's buses on the reserved
M7 tracks. ``make bus-spef`` adds a minimum-width wire on every reserved
track for the full die height, extracts the block with them, and writes
two copies of the parasitics. The max copy grounds each coupling to a bus
wire at twice its value, for a bus switching against the block's wire,
and the min copy drops it, for a bus switching with it. The SS view is
written from the max copy and the FF view from the min copy, each in its
own session with the ``func`` SDC less its ``set_driving_cell`` lines.
The figures of that extraction are given below.

==========================================  ===============  ==========================
Figure                                      Value            Source
==========================================  ===============  ==========================
bus wires                                   810              layout, ``make bus-spef``
couplings to block nets                     35,282           layout, ``make bus-spef``
block nets coupled                          1,171            layout, ``make bus-spef``
coupling in all                             2,191.0 fF       layout, ``make bus-spef``
==========================================  ===============  ==========================

Two kinds of figure are estimates. The register files have a typical
Liberty only, which serves both corners with a 10% derate, so every
timing figure into or out of them, in the block and in its views, is an
estimate. Their power is the specified 2.5 mW each, 20 mW for the eight,
and not the kit's placeholder tables, so all power and drop figures are
estimates.

Pins
====

Pin groups
----------

Signal pins lie on M4 on the west and east edges and on M5 on the north
and south edges.

.. include:: pins.rst
   :start-after: .. pin-groups-start
   :end-before: .. pin-groups-end

The table comes from the layout (``make pin-table``), and every pin is
listed in section 12. The scan pins are spread along the north edge in
several spans, and ``scan_mode``, ``scan_en`` and the ``scan_out`` pins lie
above the north bank pairs (plan, section 7.2).

Port budgets
------------

Every input is captured in a register beside its pin and every output
comes from one. The SDC of each mode gives each interface the time outside
the block listed below, counted from the mean clock arrival at the block's
registers (plan, section 6.1). Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

=============================  ===========  ===========  =================
Ports                          Clock        Outside      Mode
=============================  ===========  ===========  =================
``trk_*``                      ``clk``      400 ps       ``func``
``vtx_*``                      ``clk``      490 ps       ``func``
``axi_*``                      ``ctl_clk``  700 ps       ``func``
``scan_in``, ``scan_out``      ``clk``      446 ps       ``func``
``scan_in``, ``scan_out``      ``clk``      2,000 ps     ``shift``
``scan_en``                    ``clk``      2,000 ps     ``shift``, 1.5
=============================  ===========  ===========  =================

The slack left at each group is given in section 5.3.

Power
=====

Supply pins
-----------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of its mesh, which the chip's grid joins. The M8 straps below them
are given as well, so that the chip's M8 and M9 straps can continue the
block's on the same pitch and offsets.

.. include:: pins.rst
   :start-after: .. supplies-start
   :end-before: .. supplies-end

These figures come from the layout (``make pin-table``). The settings
behind them are a width and a spacing of 1.6 um and a pitch of 10.8 um on
M8 and M9 (``flow/settings.tcl``).

Power and drop
--------------

The block's power at the sustained workload of the testbench and its
worst static drop are given below. Drop in the block and in the chip's
grid add up against the 3% rail limit.

==========================================  ======================  =======
Figure                                      Value                   Source
==========================================  ======================  =======
power at the workload                       34.4 mW                 run 7
of which the eight register files           20.0 mW (specified)     run 7
worst static drop in the block              1.58% (11.1 mV, VSS)    run 7
share of the 3% limit used by the block     53%                     from run 7
left for the chip's grid                    1.42% of the rail       from run 7
==========================================  ======================  =======

Clocks
======

Requirements
------------

The chip's clock generator delivers ``ctl_clk`` as ``clk`` divided by two
on its own pin, rising on every second rising edge of ``clk``. Each rising
edge of ``ctl_clk`` must reach its pin within 40 ps of the coinciding
``clk`` edge. The constraints carry that offset on every path between the
two clocks (plan, section 2). In the ``shift`` mode both clocks run at
5 ns (200 MHz).

The port budgets count from the mean clock arrival at the block's
registers, so the insertion delays below are part of every port path.
The Liberty views contain them.

Clock trees
-----------

The insertion delays of the two trees are given below. Each is the mean
of early and late arrival at the register clock pins, with derates, in
ps. The register files and clock gates are not counted.

======  ===========  =========  =====  =====  =====  =====  ===================================
Corner  Clock        Registers  Min    Mean   Max    Skew   Source
======  ===========  =========  =====  =====  =====  =====  ===================================
SS      ``clk``      5,915      249.8  268.5  286.2  36.4   layout, ``make report-clock-trees``
SS      ``ctl_clk``  1,755      269.1  277.0  283.0  13.9   layout, ``make report-clock-trees``
FF      ``clk``      5,915      151.3  161.4  175.1  23.7   layout, ``make report-clock-trees-ff``
FF      ``ctl_clk``  1,755      155.2  161.9  166.1  10.9   layout, ``make report-clock-trees-ff``
======  ===========  =========  =====  =====  =====  =====  ===================================

The mean of ``ctl_clk`` is 8.5 ps later than that of ``clk`` at SS and
0.5 ps later at FF, within the 40 ps offset. The register files' clock
pins are tapped ahead of their bank's registers, by 43.2 to 50.4 ps at SS
and 20.8 to 25.5 ps at FF (same reports).

Slack at the boundary
---------------------

The slack of every port group and of the paths between the clocks is
given below in ps, from ``make report-boundary`` on the layout. Setup is
taken at SS with the max bus copy and hold at FF with the min copy, as in
the Liberty views. The hold uncertainty between the clocks already includes
the 40 ps offset, so the hold slack of those paths is what is left for
any further offset at the chip.

==============================  ===========  =========
Paths                           Setup, SS    Hold, FF
==============================  ===========  =========
``trk_*`` inputs                86.7         20.7
``trk_ready``                   230.8        66.7
``vtx_*`` outputs               163.0        34.1
``vtx_ready``                   48.1         32.6
``axi_*`` inputs                657.8        17.9
``axi_*`` outputs               877.5        29.5
``scan_in``                     73.7         24.7
``scan_out``                    74.4         25.6
``clk`` to ``ctl_clk``          73.7         22.0
``ctl_clk`` to ``clk``          74.4         27.0
all paths                       23.0         13.0
==============================  ===========  =========

Sign-off of the block alone, without the buses, gave setup +42.9 ps at SS
and hold +11.9 ps at FF (run 7), the hold on a scan path inside the
ranker. The smallest hold margins at the boundary lie on the AXI and
track inputs.

M7 reservation
==============

Every third M7 track over the whole block is kept for the chip's
inter-sector buses, and the chip may route M7 over the block on those
tracks only. M7 runs north to south with a 0.064 um track pitch.

.. include:: pins.rst
   :start-after: .. reserved-tracks-start
   :end-before: .. reserved-tracks-end

The reserved tracks are counted from the die's west edge (layout, ``make
pin-table``). The abstract leaves each of them open for one wire of
minimum width (0.032 um) at minimum spacing, and obstructs the rest of M7.
The block itself has no wire or via on them, and the abstract opens
exactly these 810 tracks (layout, ``make check-m7``).

The block was timed with one minimum-width wire on every reserved track
for the full die height, switching at any time. Extraction gives about
0.14 fF per um of coupling between a block wire on M7 and the bus wire
beside it (*Sign-off after the second review*, section 1). Setup is
timed with each coupling counted twice, for a bus that switches against
the block's wire, and hold without it, for one that switches with it. The
chip keeps within that bound as long as it puts nothing wider than a
minimum-width wire on a reserved track and nothing on M7 elsewhere over
the block. Clock nets inside the block are routed on M4 to M6 only, so no
bus couples into a clock.

Resets, bring-up and reprogramming
==================================

Resets, bring-up and reprogramming are specified in the interface
specification, in the sections listed below.

=============================================================  =============
Topic                                                          Section
=============================================================  =============
reset pins, synchronizers, reset width with both clocks        2
running, and what each reset clears
restart flag of the first event after a core reset             5.1
registers, and the order in which software reprograms the      6.2
block between events (``CTRL.enable``, ``STATUS.idle``)
resets and register writes during traffic                      7
=============================================================  =============

Scan
====

Every register except the reset synchronizers is on one of 16 scan
chains. The figures of the chains are given below.

==================================  =====================================  ======
Item                                Value                                  Source
==================================  =====================================  ======
chains                              16, ``scan_in[i]`` to ``scan_out[i]``  layout
scan flops                          7,661                                  layout
chain length                        478 to 479 flops                       layout
lockup latches                      1, in chain 15, where it passes        layout
                                    from ``ctl_clk`` to ``clk`` registers
shift enable, test mode             ``scan_en``, ``scan_mode``              SDC
shift mode                          both clocks at 5 ns (200 MHz),         SDC
                                    ``scan_mode`` at 1, ``scan_en`` at 1
                                    before release 1.5
functional mode                     ``scan_en`` and ``scan_mode`` at 0     SDC
==================================  =====================================  ======

The chain figures come from the stitch list ``scan_chains.txt`` in the
build folder, which gives the order of every chain. Each scan flop passes
the complement of its state to the next, so a chain of odd length
delivers at ``scan_out`` the complement of what entered at ``scan_in``.
The list gives the parity of each chain. With ``scan_mode`` at 1 the
reset synchronizers are bypassed, so the reset pins act directly on their
domains. The ``shift`` mode times the chains at 5 ns, and the ``func``
mode also times them at 1.12 GHz. Releases 1.0 to 1.4 hold ``scan_en`` at
1 in the ``shift`` mode, so its buffer tree is timed in no mode. Release
1.5 times ``scan_en`` from its pin in the ``shift`` mode, with 2,000 ps
outside the block and a hold check, so that the switch between shift and
capture is bounded at every scan flop and clock gate (section 15).

Timing exceptions
=================

The exceptions of each mode's SDC are listed below with what they cover
and why.

=========  ============================================  ===========================================
Mode       Exception                                     Reason
=========  ============================================  ===========================================
``func``   ``scan_en`` and ``scan_mode`` held at 0       scan is off in functional operation
``func``   ``set_max_delay 400`` from ``rst_n`` and      the resets are asynchronous into their
           ``ctl_rst_n`` to the synchronizers' first     two-stage synchronizers, so only the wire
           stages, without clock latency                 to the first stage is bounded
``func``   no hold check from ``rst_n`` and              as above
           ``ctl_rst_n``
``shift``  ``scan_mode`` held at 1, and ``scan_en``      shift with the synchronizers bypassed
           before release 1.5
``shift``  ``set_max_delay 2500`` from the resets and    the tester holds these inputs still and
           the functional inputs, without clock          ignores these outputs while it shifts, so
           latency, and no hold check                    they keep a bound of half the shift period
``shift``  ``set_max_delay 2500`` to the functional      as above
           outputs, without clock latency, and no hold
           check
=========  ============================================  ===========================================

Sign-off counted 10 exceptions, which cover 5,776 of the 33,760 timed
endpoints (run 7).

Known limits and open weaknesses
================================

The block is handed over with the following limits:

- Every figure that involves the register files rests on their
  typical-only Liberty with a 10% derate, and power and drop on the
  specified 2.5 mW per macro, so they are estimates.
- Hold closes with +11.9 ps at FF in sign-off and +12.9 ps with the
  buses (run 7), and the paths between the clocks keep 22.0 ps at FF
  beyond the 40 ps offset (section 5.3).
- The bus coupling timing is a static bound with its own extraction.
  Every bus wire is taken to switch against every block wire at the worst
  time, with no timing windows and no noise check. Its timer reads setup
  at SS about 20 ps lower than sign-off's (+23.0 ps with the buses,
  against +42.9 ps without them in sign-off), so the buses' own cost is
  the check's difference between its two readings, 0.8 ps.
- The Liberty views cover the ``func`` mode only. The ``shift`` mode has
  its SDC and no view.
- The committed SDCs source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for the port budgets. The ``func`` SDC
  written by the flow has the budgets resolved, and the ``shift`` mode has
  no such copy.
- DRC passes with 19,449 markers of the classes that stock ASAP7 blocks
  also show, which sign-off counts apart (run 7).
- The M7 check ignores via orientation.
- The scan flush covers shifting only, without delays and without
  capture, and the four-state reset check runs on the RTL.
- Every constant pin and port has a tie cell of its own, 528 in all,
  most of them beside the register files' all-ones write masks (layout).
- A spy dump has no spare bit, so the first dump after a core reset
  carries no restart flag, and calibration software must discard it.

Release 1.1
===========

Release 1.1 adds the read-only counter ``SAT_COUNT`` at 0x05C, which
counts the votes applied to a bin that already held 255 (interface
specification, section 6.2). In release 1.0 that word reads 0. The
counter is built as a functional ECO on the routed release 1.0 layout
(plan, section 12), so the chip sees the same block in every other
respect.

Nothing changes in the abstract. The outline, the pins, the supply pins
and the open M7 tracks are those of release 1.0, and the release 1.1 LEF
must equal the release 1.0 LEF. The chip can therefore keep its
floorplan, its power grid over the block and its bus routes on the
reserved tracks.

The timing views are new. The ``func`` views are written again from the
ECO layout, by the same rule as the release 1.0 views (section 2.3),
because the read data path and the clock trees gain cells. Views of the
``shift`` mode are added at SS and FF, which release 1.0 did not have
(section 10), written by ``make eco-views``. Each view has a session of
its own. SS is written from the max bus copy and FF from the min copy,
each with its mode's SDC less its ``set_driving_cell`` lines. ``make
eco-release-views`` copies the four views to ``views/`` beside those of
release 1.0, and the release 1.1 sign-off compares them with every
rebuild. The views are listed below.

=========  ===========================  ==========================================
View       File                         Content
=========  ===========================  ==========================================
LEF        ``dvf.lef``                  abstract of release 1.0, unchanged
Liberty    ``dvf_1_1_ss.lib``           SS, 0.63 V, 100 C, ``func`` mode
Liberty    ``dvf_1_1_ff.lib``           FF, 0.77 V, 0 C, ``func`` mode
Liberty    ``dvf_1_1_shift_ss.lib``     SS, 0.63 V, 100 C, ``shift`` mode
Liberty    ``dvf_1_1_shift_ff.lib``     FF, 0.77 V, 0 C, ``shift`` mode
=========  ===========================  ==========================================

The ``shift`` views model the block with both clocks at 5 ns and
``scan_en`` and ``scan_mode`` at 1. Each ``scan_in`` pin has a setup and
a hold arc to the clock of the first flop of its chain, ``clk`` or
``ctl_clk``, and each ``scan_out`` pin a clock-to-output arc from the
clock of the last. In the committed views these arcs equal those of the
``func`` views, because each scan pin meets the same flop in both modes. The views differ from the ``func`` views in two
ways:

- The reset synchronizers are bypassed, so ``rst_n`` and ``ctl_rst_n``
  have setup arcs to the logic that they reset directly.
- The functional inputs have no hold arcs, because the tester holds them
  still while it shifts.

The bound of 2.5 ns on the functional outputs in the ``shift`` SDC is
not carried into the views, which time those outputs by their delays
alone. ``scan_mode`` has no arc in any view, because each mode holds it
constant. ``scan_en`` has none in the views of releases 1.0 to 1.4 either,
and in the ``shift`` views of release 1.5 it has setup and hold arcs to
``clk`` and ``ctl_clk``.

The figures of release 1.1 are given below, from run 8 of the runs
table. The clock-to-output figures are the first entries of the rise
tables of ``scan_out[0]`` in the committed ``shift`` views.

==========================================  ====================  ======================
Figure                                      Value                 Source
==========================================  ====================  ======================
cells added by the ECO                      333                   release 1.1 sign-off
nets rerouted by the ECO                    471                   release 1.1 sign-off
setup slack, ``func`` SS                    +42.9 ps              release 1.1 sign-off
hold slack, FF                              +11.9 ps              release 1.1 sign-off
setup slack, ``shift`` SS                   +1,809 ps             release 1.1 sign-off
hold slack, ``shift`` FF                    +11.9 ps              release 1.1 sign-off
scan flops and chain length                 7,700, 478 to 483     release 1.1 layout
``clk`` registers on the tree               5,954, 39 more        ``make report-clock-trees``
LEF against release 1.0                     equal                 release 1.1 sign-off
``scan_out[0]`` clock to output             386.4 ps SS,          ``make eco-views``
                                            224.7 ps FF
==========================================  ====================  ======================

Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 is a faster grade of release 1.1. It runs ``clk`` at 1.2 GHz
(833.3 ps) and ``ctl_clk`` at 600 MHz (1666.6 ps), half the core clock
as before, and the shift clock at 5 ns. Its function and register map,
``SAT_COUNT`` included, equal those of release 1.1 (interface
specification, section 2). It is a new layout of the release 1.1 sources,
built from synthesis on at the faster clock (plan, section 13), so the
chip can take either grade:

- The abstract is unchanged. The outline, the pins on their layers and
  at their shapes, the supply pins and the open M7 tracks are those of
  release 1.0, and the grade's LEF must equal ``views/dvf.lef``. The
  macro placement and the power grid are those of release 1.0 too, and
  sign-off compares the ports, pin shapes, pin order, outline and the M8
  and M9 mesh with the release 1.0 layout.
- The timing views are new, written by the same rules as those of
  release 1.1 from the grade's layout and its own constraints. ``make
  grade-release-views`` copies them to ``views/``, and the grade's
  sign-off compares them with every rebuild.
- The chip must deliver the clocks within 40 ps of each other, as
  before, and the port budgets outside the block stay 400, 490 and
  700 ps, which leaves 408.3, 318.3 and 941.6 ps inside it with 25 ps of
  uncertainty. The scan ports keep 416 ps outside the block in the
  functional mode.
- The power at the workload is 37.15 mW, of which 21.45 mW for the eight
  register files at the specified 2.68 mW each, and the static drop
  1.77% on the worst rail, within the 3% limit. Both are estimates.

=========  ===========================  ==========================================
View       File                         Content
=========  ===========================  ==========================================
LEF        ``dvf.lef``                  abstract of release 1.0, unchanged
Liberty    ``dvf_1_2_ss.lib``           SS, 0.63 V, 100 C, ``func`` mode, 833.3 ps
Liberty    ``dvf_1_2_ff.lib``           FF, 0.77 V, 0 C, ``func`` mode, 833.3 ps
Liberty    ``dvf_1_2_shift_ss.lib``     SS, 0.63 V, 100 C, ``shift`` mode
Liberty    ``dvf_1_2_shift_ff.lib``     FF, 0.77 V, 0 C, ``shift`` mode
=========  ===========================  ==========================================

The figures of the grade are given below, from run 9 of the runs table;
``runs/grade_1200.rst`` compares them with release 1.1.

==========================================  ====================  ======================
Figure                                      Value                 Source
==========================================  ====================  ======================
setup slack, ``func`` SS                    +45.8 ps              release 1.2 sign-off
hold slack, FF                              +12.0 ps              release 1.2 sign-off
setup slack, ``shift`` SS                   +1,851 ps             release 1.2 sign-off
hold slack, ``shift`` FF                    +12.0 ps              release 1.2 sign-off
bus coupling check                          setup +21.3 ps (SS),  ``make check-bus-timing``
                                            hold +13.0 ps (FF)
``clk`` and ``ctl_clk`` skew at SS          32.4 ps, 16.1 ps      ``make report-clock-trees``
mean arrivals of the two trees              7.7 ps apart          ``make report-clock-trees``
update loop, worst                          +126.0 ps (SS),       ``make report-update-loop``
                                            +30.5 ps (FF)
LEF against release 1.0                     equal                 release 1.2 sign-off
==========================================  ====================  ======================

Release 1.3: power and area recovery
====================================

Release 1.3 is the release 1.1 function laid out again for lower power
and area, at the clocks of release 1.1: ``clk`` at 1.12 GHz (892.8 ps),
``ctl_clk`` at 560 MHz (1785.6 ps) and the shift clock at 5 ns. Its
ports, pins, register map and function, ``SAT_COUNT`` included, equal
those of release 1.1 (interface specification, section 2), so the chip
can take it in place of release 1.1:

- The abstract is unchanged, and the release's LEF must equal
  ``views/dvf.lef``. The macro placement and the power grid are those of
  release 1.0, and sign-off compares the ports, pin shapes, pin order,
  outline and the M8 and M9 mesh with the release 1.0 layout.
- The timing views are new, written by the same rules from the layout of
  release 1.3. ``make lp-release-views`` copies them to ``views/``, and
  the release's sign-off compares them with every rebuild.
- The clocks, the 40 ps between them, the port budgets and the scan
  ports' 446 ps outside the block are those of release 1.1.
- The power at the workload is 31.17 mW, of which 20.0 mW for the eight
  register files, against 34.50 mW for release 1.1, and the static drop
  1.61% on the worst rail. Both are estimates.
- The radius table's registers are clocked behind a gate of their own,
  so the ``ctl_clk`` tree is later than in release 1.1: its mean
  insertion at SS is 285.9 ps, 10.8 ps more, and its registers' mean
  arrival lies 19.3 ps after that of ``clk``.

=========  ===========================  ==========================================
View       File                         Content
=========  ===========================  ==========================================
LEF        ``dvf.lef``                  abstract of release 1.0, unchanged
Liberty    ``dvf_1_3_ss.lib``           SS, 0.63 V, 100 C, ``func`` mode
Liberty    ``dvf_1_3_ff.lib``           FF, 0.77 V, 0 C, ``func`` mode
Liberty    ``dvf_1_3_shift_ss.lib``     SS, 0.63 V, 100 C, ``shift`` mode
Liberty    ``dvf_1_3_shift_ff.lib``     FF, 0.77 V, 0 C, ``shift`` mode
=========  ===========================  ==========================================

The figures of release 1.3 are given below, from run 11 of the runs
table; ``runs/release_1_3.rst`` compares them with release 1.1.

==========================================  ====================  ======================
Figure                                      Value                 Source
==========================================  ====================  ======================
setup slack, ``func`` SS                    +35.1 ps              release 1.3 sign-off
hold slack, FF                              +12.5 ps              release 1.3 sign-off
setup slack, ``shift`` SS                   +1,867 ps             release 1.3 sign-off
hold slack, ``shift`` FF                    +12.5 ps              release 1.3 sign-off
bus coupling check                          setup +9.1 ps (SS),   ``make check-bus-timing``
                                            hold +12.9 ps (FF)
``clk`` and ``ctl_clk`` skew at SS          34.3 ps, 22.8 ps      ``make report-clock-trees``
update loop, worst                          +123.0 ps (SS),       ``make report-update-loop``
                                            +29.7 ps (FF)
power at the workload                       31.17 mW              release 1.3 sign-off
LEF against release 1.0                     equal                 release 1.3 sign-off
==========================================  ====================  ======================

Release 1.4: spare cells
========================

Release 1.4 is release 1.3 with spare cells for later metal-only changes,
at the clocks of release 1.1. Its ports, pins, register map and function,
``SAT_COUNT`` included, equal those of release 1.1, so the chip can take
it in place of release 1.3:

- The abstract is unchanged, and the release's LEF must equal
  ``views/dvf.lef``. Sign-off compares the ports, pin shapes, pin order,
  outline and the M8 and M9 mesh with the release 1.0 layout.
- The timing views are its own (``make spare-release-views``), compared
  with every rebuild.
- The spare list ``views/dvf_1_4_spares.csv`` is a hand-off view, written
  from the layout (``scripts/spare_list.tcl``) and compared with every
  rebuild. It gives each spare's instance, cell, lower-left corner in um,
  orientation and cluster, and for a spare flop its clock leaf net and
  the buffer that drives it.
- The power at the workload is 31.77 mW, of which 20.0 mW for the eight
  register files and 0.18 mW for the spares, and the static drop 1.57% on
  the worst rail. Both are estimates.

=========  ===========================  ==========================================
View       File                         Content
=========  ===========================  ==========================================
LEF        ``dvf.lef``                  abstract of release 1.0, unchanged
Liberty    ``dvf_1_4_ss.lib``           SS, 0.63 V, 100 C, ``func`` mode
Liberty    ``dvf_1_4_ff.lib``           FF, 0.77 V, 0 C, ``func`` mode
Liberty    ``dvf_1_4_shift_ss.lib``     SS, 0.63 V, 100 C, ``shift`` mode
Liberty    ``dvf_1_4_shift_ff.lib``     FF, 0.77 V, 0 C, ``shift`` mode
spares     ``dvf_1_4_spares.csv``       1,225 spare cells in 73 clusters
=========  ===========================  ==========================================

Spare set
---------

The 73 clusters stand as the figure below shows: 65 on a grid of about
14 um over the rows and two on the centre line of each bank channel, at
a quarter and three quarters of its depth. Every placed cell lies within
13.0 um, in x plus y, of a cluster. Each grid cluster holds two
``SDFHx1``, two each of ``INVx1``, ``NAND2xp5`` and ``NOR2xp33``, one
``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5`` and ``BUFx4``, the hold cells
``HB1xp67``, ``HB2xp67`` and ``HB4xp67``, and one ``TIELOx1`` and one
``TIEHIx1``. A channel cluster holds the same without the ``XOR2xp5`` and
the ``BUFx4``. Spare names are ``spare_<cluster>_<role>``, for example
``spare_g05r03_nand1`` or ``spare_ch2a_flop0``.

.. figure:: spares_1_4.png
   :width: 100%

   Spare clusters of release 1.4 (``make spare-figure``), with the spare
   flops by clock and the 15 um reach around three clusters.

Each spare input is on its cluster's tie net, ``spare_<cluster>_lo`` or
``spare_<cluster>_hi``: the flops' D, SI and SE, the inverters, NORs,
XOR, buffer and hold cells low, the NANDs, AOI and OAI high. Every spare
output is open. The 146 spare flops are clocked, on 27 ungated leaves
(108 on ``clk``, 38 on ``ctl_clk`` beside the AXI slave and the radius
table), so the trees balance them and sign-off counts no register
unclocked. They are on no scan chain.

Metal-only changes
------------------

A change on release 1.4 keeps the base layers: every cell with its place
and orientation, the fill and the taps stay, and only metal and via layers
change. Its sign-off adds ``base_layers`` to the ``frozen`` table against
the release 1.4 layout.

- A change claims spares from the spare list, nearest cluster first. A
  claimed input is taken off its tie net and joined to its new driver,
  and a claimed output to its loads. Spares that are not claimed stay
  tied and open.
- A new clock sink goes only on a leaf whose slew at TT is under 52 ps,
  and a leaf takes at most one, because a ``BUFx4`` leaf gains about
  1.9 ps of slew at TT for each fF and a metal-only change cannot size
  it. The leaves of the spare flops read 21.5 to 48.5 ps at TT
  (``make spare-report``). A spare flop is a sink on its leaf already;
  moved to another leaf of the same clock it counts as a new sink there.
- A used spare flop is stitched by metal into the nearest chain of its
  clock, and the chain table and the scan flush follow.
- Hold misses of the change are mended with the cluster's hold cells and
  ``BUFx4``, and setup misses with its gates. No existing cell is sized.

The figures of release 1.4 are given below, from run 13 of the runs
table; ``runs/release_1_4.rst`` compares them with release 1.3.

==========================================  ====================  ======================
Figure                                      Value                 Source
==========================================  ====================  ======================
setup slack, ``func`` SS                    +25.0 ps              release 1.4 sign-off
hold slack, FF                              +12.5 ps              release 1.4 sign-off
setup slack, ``shift`` SS                   +1,727 ps             release 1.4 sign-off
hold slack, ``shift`` FF                    +12.5 ps              release 1.4 sign-off
bus coupling check                          setup +8.9 ps (SS),   ``make check-bus-timing``
                                            hold +13.0 ps (FF)
``clk`` and ``ctl_clk`` skew at SS          34.2 ps, 17.6 ps      ``make report-clock-trees``
``ctl_clk`` mean after ``clk``              17.9 ps               ``make report-clock-trees``
clock slew at TT                            47.4 ps               release 1.4 sign-off
update loop, worst                          +127.4 ps (SS),       ``make report-update-loop``
                                            +28.4 ps (FF)
power at the workload                       31.77 mW              release 1.4 sign-off
largest distance to a spare cluster         13.0 um               ``make spare-report``
LEF against release 1.0                     equal                 release 1.4 sign-off
==========================================  ====================  ======================

Release 1.5: control-reset repair
=================================

Release 1.5 is release 1.4 repaired by a metal-only change on its routed
layout. The chip can take it in place of release 1.4 without other
changes:

- The abstract is unchanged, and the release's LEF must equal
  ``views/dvf.lef``. Sign-off compares the ports, pin shapes, pin order,
  outline, the M8 and M9 mesh and every base layer with the release 1.4
  layout.
- The register map, clocks and port budgets are those of release 1.4.
  Its function differs from that of release 1.4 only in when
  ``trk_ready`` falls after ``ctl_rst_n`` (interface specification,
  section 2).
- The ``shift`` SDC times ``scan_en`` from its pin with 2,000 ps outside
  the block, counted from the mean clock arrival, and no minimum. The
  chip's test controller must deliver each edge of ``scan_en`` within that
  budget of the shift clock edge that launches it. The ``shift`` views
  carry its setup and hold arcs to ``clk`` and ``ctl_clk``.
- The timing views and the spare list are its own
  (``make eco2-release-views``).

=========  ===========================  ==========================================
View       File                         Content
=========  ===========================  ==========================================
LEF        ``dvf.lef``                  abstract of release 1.0, unchanged
Liberty    ``dvf_1_5_ss.lib``           SS, 0.63 V, 100 C, ``func`` mode
Liberty    ``dvf_1_5_ff.lib``           FF, 0.77 V, 0 C, ``func`` mode
Liberty    ``dvf_1_5_shift_ss.lib``     SS, 0.63 V, 100 C, ``shift`` mode
Liberty    ``dvf_1_5_shift_ff.lib``     FF, 0.77 V, 0 C, ``shift`` mode
spares     ``dvf_1_5_spares.csv``       1,224 free spare cells in 73 clusters
=========  ===========================  ==========================================

The change claims ``spare_g03r03_nand0``, 9.2 um from the ready register's
tap, and reroutes five nets: the enable's true net and its complement, the
control reset's port stage, the spare's output and its cluster's high tie
net. No cell is added, moved or resized. The spare list of release 1.5
leaves out the claimed spare, and ``make spare-report`` counts it as
claimed.

The figures of release 1.5 are given below, from run 14 of the runs
table; ``runs/release_1_5.rst`` compares them with release 1.4.

==========================================  ====================  ======================
Figure                                      Value                 Source
==========================================  ====================  ======================
setup slack, ``func`` SS                    +25.0 ps              release 1.5 sign-off
hold slack, FF                              +12.5 ps              release 1.5 sign-off
setup slack, ``shift`` SS                   +1,727 ps             release 1.5 sign-off
hold slack, ``shift`` FF                    +12.5 ps              release 1.5 sign-off
``scan_en`` setup, ``shift`` SS             +2,370 ps             release 1.5 sign-off
``scan_en`` hold, ``shift`` FF              +60.3 ps              release 1.5 sign-off
new path to ``trk_ready``, setup SS         +278.0 ps             ``make
                                                                  report-change-paths``
new path to ``trk_ready``, hold FF          +67.1 ps              ``make
                                                                  report-change-paths``
bus coupling check                          setup +9.1 ps (SS),   ``make check-bus-timing``
                                            hold +13.0 ps (FF)
clock slew at TT                            47.4 ps               release 1.5 sign-off
power at the workload                       31.77 mW              release 1.5 sign-off
cell area                                   7,059.4 um2           release 1.5 sign-off
LEF against release 1.0                     equal                 release 1.5 sign-off
==========================================  ====================  ======================

Pin list
========

.. include:: pins.rst
   :start-after: .. pin-list-start
   :end-before: .. pin-list-end
