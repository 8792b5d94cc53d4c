=======================
Closure with margin
=======================

.. sectnum::

Run 6 signed the block off with +5.2 ps of hold at FF, about half of the
10 ps that the tree and routing stages repair to. This record covers the
changes that restore that margin and remove the last cells that serve no
function: an ECO stage on the routed database, a tie cell for every tied
pin, and one copy of the timing summaries in ``flow/common.tcl``. Run 7
of the runs table judges the result: ``make signoff`` as one command on
an empty build folder at commit ``f44a7fb``, then ``signoff run
signoff/dvf.toml --release``. The layout figures below come from its
build folder. A trial build of the same commit gave the same ``5_route.def``,
``6_final.def`` and views byte for byte, so the flow is repeatable.

Where the hold margin went
==========================

The routing stage repairs hold to 10 ps on global-route estimates, with
both corners loaded and ``scan_en`` free so that the scan paths are
repaired too. The table below gives the worst FF hold slack of each class
of endpoint on the routed database before any ECO (``5_route``), first
on the routing stage's estimates (``reports/route_hold_repaired.rpt``),
then on the plain extraction of the same layout, then on the extraction
with the chip's M7 buses, late paths on the copy with the couplings
doubled and early paths on the copy without them
(``reports/eco_1_hold_before.rpt``). The count of endpoints under 10 ps
is given in brackets.

====================  ============  ==================  ======================
Class (FF hold)       Estimate      Plain extraction    Extraction with buses
====================  ============  ==================  ======================
register-file inputs  +19.1         +21.6               +21.7
``clk`` to            +28.9         +5.4 (13)           +7.2 (6)
``ctl_clk`` and back
scan inputs (SI)      +10.0         +8.5 (26)           +3.3 (103)
output ports          +29.4         +25.1               +25.4
other register        +11.4         +9.2 (4)            +4.8 (21)
inputs
all                   +10.0         +5.4                +3.3
====================  ============  ==================  ======================

The register files' 50 ps hold kept its margin. The losses lie elsewhere:

- Scan inputs and short register-to-register paths lose 1.5 to 2.2 ps to
  the extraction, which reads short nets faster than the estimate, and
  another 4 to 5 ps to the buses where a net runs on M7 beside a reserved
  track, since the hold copy drops the coupling and the late copy slows
  the capture clock. The worst is a scan hop from lane 0 to lane 4 with no
  logic between, whose capture clock arrives 32 ps after its launch clock:

  .. code-block:: text

     Startpoint: g_lane[0].u_lane.scale_z[15]$_DFFE_PP_
     Endpoint: g_lane[4].u_lane.scale_z[0]$_DFFE_PP_ (SI)
       151.04  clock network delay (propagated)
       189.63  data arrival time
       183.15  clock network delay (propagated), capture
         3.33  slack (MET)

- The paths between the clocks, from the counters into the AXI read
  skid buffer, lose 23 ps. Each carries the 50 ps inter-clock hold
  uncertainty, and on the extraction with buses the ``ctl_clk`` tree
  reaches the AXI registers 30 ps after ``clk`` reaches the counters
  (175.8 against 145.9 ps on the worst path).

On the routing stage's estimates no endpoint was under 10 ps, so the
stage could not see either loss. One cause in the flow was also found and
removed: the routing stage charged M7 with the doubled bus coupling at
both corners, which slowed long data paths at FF and so hid hold misses.
The charge now applies at SS only, where it serves setup.

The ECO stage
=============

``flow/eco.tcl`` runs twice between routing and the final files, and
``make`` redoes it when its inputs change, as every stage. Each round
reads its input database with both corners, extracts it with a bus wire
on every reserved M7 track (``flow/bus_context.tcl``), gives late paths
the copy with the couplings doubled and early paths the copy without
them at both corners, and repairs hold to 13 ps (round 1) or 11 ps
(round 2) and setup to 5 ps wherever an endpoint lies below. The cells
that were placed stay locked while the new ones are legalized, the wires
of every net whose pins, cells or places changed are removed, and global
and detailed routing are run incrementally before the fillers are laid
again. Round 2 extracts round 1's result again, because round 1 times the
nets that it reroutes on estimates. The 13 ps margin is the block's 10 ps
for flat timing at the chip, plus 3 ps for the difference between this
extraction and sign-off's, which was about 1 ps on trial builds.

The repair pads endpoints that meet the margin narrowly when it is asked
to repair with nothing under it, so each round calls it only where an
endpoint lies below the margin. Trial builds took the steps below. The FF hold
figures are those of the bus coupling check, without and with the buses.

=================================================  ==========  ==============  ===============
Trial                                              Buffers     FF hold, plain  FF hold, buses
=================================================  ==========  ==============  ===============
one round, SS on the doubled copy, FF on the       1,340       +12.7 ps        +12.8 ps
copy without couplings
the same, M7 estimate at SS only                   1,358       +12.5 ps        +9.5 ps
two rounds, copies by corner                       2,147       +13.8 ps        +9.9 ps
two rounds, copies late and early                  2,386       +13.5 ps        +13.5 ps
the same, repair only under the margin (run 7)     1,595       +12.9 ps        +12.9 ps
=================================================  ==========  ==============  ===============

The second and third rows missed the bus check by a scan path whose
capture clock the buses slow. Only the late-and-early reading sees that,
as the bus coupling check does.

In run 7 round 1 found 817 endpoints under 13 ps and added 1,595 buffers
(1,513 ``BUFx2_ASAP7_75t_L`` and 82 ``BUFx4_ASAP7_75t_L``, 118.7 um2) and
rerouted 3,179 nets, with no routing violation. Round 2 found nothing
under 11 ps and changed nothing. Setup did not need repair in either
round. The ECO reports of the build folder give these figures:

.. code-block:: text

   eco_1_timing_before.rpt   ff  hold  worst       3.3 ps
   eco_1_timing_after.rpt    ff  hold  worst      12.9 ps   (plain extraction)
   eco_2_timing_before.rpt   ff  hold  worst      12.9 ps   (with buses)
   eco_2_timing_after.rpt    ss  setup worst      33.6 ps   (plain extraction)

Results
-------

The figures of run 7 are set beside those of run 6 below. Sign-off
figures come from the whole sign-off run of ``make signoff``, and the bus
figures from the project's bus coupling check in the same command.

=====================================  =============  =============
Figure                                 Run 6          Run 7
=====================================  =============  =============
setup, ``func`` SS, sign-off           +19.7 ps       +42.9 ps
hold, FF, sign-off                     +5.2 ps        +11.9 ps
hold, SS, sign-off                     +16.0 ps       +32.6 ps
setup at SS with the buses             +4.7 ps        +23.0 ps
hold at FF with the buses              +5.4 ps        +12.9 ps
router violations                      0              0
placed cells                           47,494         49,647
standard-cell area                     7,112 um2      7,268 um2
utilization of the core                63.8%          64.8%
power at the workload                  34.2 mW        34.4 mW
static drop, worst rail                1.58%          1.58%
SLVT share                             6.2%           9.8%
=====================================  =============  =============

Both targets are met: hold at FF is at least +10 ps in sign-off (+11.9 ps)
and with the buses (+12.9 ps), and setup at SS stays positive in both
(+42.9 and +23.0 ps). The worst FF hold in sign-off is now a scan path
inside the ranker (``sort_3[5][0]`` to ``sort_3[5][7]``, SI), and the
worst setup a path from the scanner's candidate keys into the ranker.
The ECO repaired no setup. Setup moved with the SS-only M7 charge: on two
trial builds that differed only in it, the flow's extracted setup at SS
after the ECO went from +15.5 to +33.6 ps.

Tie cells
=========

The previous README gave about 560 buffers behind tie cells. Counted on
the placed database of run 6's flow, that figure was wrong: placement
repair had already given each tied pin a tie cell of its own. Of the 525
tie cells, 524 drove one pin each and one drove the four port buffers of
the constant responses ``axi_bresp`` and ``axi_rresp``. Those four
buffers were the only ones on constant nets.

Placement now gives every tied pin its own tie cell beside it before the
repair, removes the port buffers behind the constant outputs so that the
tie cells drive those ports directly, and stops if any buffer is left on
a constant net. Synthesis still writes one tie cell of each kind, which
drives 536 pins through 20 buffers until placement splits it.

==============================  =====================  =====================
Placed database                 Run 6's flow           Run 7
==============================  =====================  =====================
tie cells                       525 (22.96 um2)        528 (23.09 um2)
buffers on constant nets        4 (0.29 um2)           0
pins and ports held constant    528                    528
==============================  =====================  =====================

The constant nets never switch, so the four buffers drew leakage only,
which the block's power figure does not resolve (power 34.4 mW in
run 7 against 34.2 mW in run 6, a change that the ECO buffers and the
bench's new AXI traffic in the workload run dominate).

Scripts
=======

``corner_summary``, ``write_timing_summary`` and ``read_flow_constraints``
were written out in both the tree and the routing stages. They now stand
once in ``flow/common.tcl``, with the M7 estimate (``charge_bus_coupling``)
and the hold report by class (``hold_classes``), which the routing and ECO
stages share.

Not checked
===========

- The ECO's margin covers the difference between the flow's extraction
  and sign-off's as seen on trial builds. It is not a bound.
- The bus coupling check reads setup at SS some 10 to 20 ps lower than
  sign-off, because its timer picks slower state-dependent delay tables
  for some multi-input cells with ``scan_en`` held at 0 (``tools/README.rst``).
  The buses' own effect on setup is the check's difference between its
  plain and bus columns.
