========================
Release 1.4: spare cells
========================

.. sectnum::

Release 1.4 is release 1.3 with spare cell clusters placed and fixed at
the floorplan (design plan, section 15). This record covers run 12 of the
runs table, the development builds in ``build/dvf_spare`` and its
neighbours, and run 13, whose ``make signoff`` rebuilt the release layout.
Power figures are sign-off's at the simulated workload, with 2.5 mW for
each register file, and are estimates.

Spares as settings
==================

The spare placement and the exclusions that the spares need first became
settings whose empty defaults give the command stream of release 1.0
(commit ``fda4cf4``), and the reports by role took ``--spare-prefix``
(``b12aef1``, which changes no flow input). In a clean checkout of
``fda4cf4``, on an empty build folder, ``make backend``, ``make grade lp``
and ``make eco1`` rebuilt the four earlier releases, and each equalled its
recorded digests, in 1,064 s:

.. code-block:: text

   == digests: build/dvf holds the release 1.0 layout
   == digests: build/dvf_1200 holds the release 1.2 layout
   == digests: build/dvf_lp holds the release 1.3 layout
   == digests: build/dvf_eco1 holds the release 1.1 layout

The new digest stop of release 1.3 (``make digests-1-3``) was seen to fail
on a copy of the 1.3 DEF with one byte added ("digests: the layout in ...
differs from release 1.3").

Builds
======

Build 1
-------

Build 1 (commit ``fdc4f36``) placed 65 grid and 8 channel clusters, 1,225
cells and 128.0 um2. Placement clocked 108 spare flops on ``clk`` and 38
on ``ctl_clk``, and the tie step left the spare tie nets whole, as
don't-touch loads. The floorplan check and the early sign-off passed with
the spares in, the constraint check included, and so did the flow's
equivalence check.

===============================  ============  ===========
Stage                            Setup at SS   Hold at FF
===============================  ============  ===========
clock trees and repair           +5.2 ps       +10.0 ps
after round 2                    +28.5 ps      +13.0 ps
===============================  ============  ===========

Its sign-off passed every check but the clocks: the clock slew at TT read
62.4 ps on 299 register pins, all in the radius table behind its write
gate. The tree builder had given that gated tree 38 leaves of 38 to 45
registers, against 53 leaves of at most 36 in release 1.3, whose largest
slew was 49.7 ps. The flow's estimate at TT put those leaves at up to
65.8 ps as ``BUFx4``. Swapped in memory on the same parasitics, the worst
of them read 46.0 ps as ``BUFx6f``, 39.3 ps as ``BUFx8`` and 31.3 ps as
``BUFx12``.

Sign-off's structure check found nothing on the spares' open outputs or
tied inputs. A trial configuration with allow entries for ``spare_*`` as
constant outputs and unread inputs failed that check with "2 [[allow]]
names that match no finding", so ``signoff/dvf_spare.toml`` lists none.

Build 2, the release layout
---------------------------

Build 2 (commit ``f3920d7``) gives each leaf of more than 36 registers a
``BUFx6f`` (``clock_leaf_large_buffer``), which took the 38 gated leaves.
The gated tree toggles only on a register write or in reset. Its stages
read, with the flow's timer:

===============================  ============  ===========
Stage                            Setup at SS   Hold at FF
===============================  ============  ===========
clock trees and repair           +4.6 ps       +9.9 ps
routed, before round 1           -29.7 ps      +4.9 ps
after round 2                    +25.0 ps      +12.9 ps
===============================  ============  ===========

Round 1 added 1,242 cells and rerouted 2,427 nets, and round 2 found
nothing under its margins. Global routing ended with 2 tracks of
overflow on 2 edges, and detailed routing with no violation. The spare
clusters sit where build 1 put them. Its trial sign-off gave SIGNOFF PASS with 31 checks passed, the
planted fault ``spare_list_edited`` caught by ``rebuilt``, and recorded
the figures of ``runs/signoff.csv``.

Spare report
============

``make spare-report`` on build 2 (run 12) reads:

.. code-block:: text

   total            1,225    127.98
   grid                 65   1,105  17 of 17 roles
   channel               8     120  15 of 15 roles
   largest to a cluster     13.0  from hold7509 (HB1xp67) at (87.59, 18.77) to ch3b, limit 15.0
   cells over the limit        0  of 47,089
   clk          5,953         108     39.5  g_lane[1].u_lane.scale_d[14]$_DFFE_PP_, spare_g01r05_flop0
   ctl_clk      1,755          38     18.1  u_table.z_binning_q[16]$_SDFFE_PP0P_, spare_g03r03_flop1
   third-nearest spare hold cell    14.3  from u_table.tanl_inv_q[304]$_SDFFE_PP1P_ to spare_g00r01_hold1
   leaves with spare flops      27  (146 flops)
   leaves at or over 52 ps      0
   2,458 connected pins of 1,225 spares and 146 tie nets checked, the flops' clock pins with their leaves
   spares: pass

The report was seen to fail twice on copies of build 1's layout. With the
clusters of channel 0 removed, the largest distance became 27.8 um, from
a clock tap in that channel, and 1,234 cells lay over 15 um ("spares:
FAIL (1 faults)"). With the output of ``spare_g03r04_inv0`` joined to a
logic net, it read "FAIL: spare_g03r04_inv0 Y is an output on net
_00001_ (6 other pins)".

The 38 ``ctl_clk`` spare flops stand in the west, beside the AXI slave and
the radius table, so a ``clk`` register there lies up to 39.5 um from a
``clk`` spare flop. Eight leaves carry spare flops alone, because the tree
builder clusters the spare flops, two in each cluster, like any other
sinks. The leaves that carry spare flops read 21.5 to 48.5 ps at TT, so a
change may add a sink to any of them.

Before and after
================

The figures below come from build 2's trial sign-off (run 12), which run
13 rebuilt bit for bit. The power table by group (``make spare-reports``):

=================  ==================  ==================
Group              Release 1.3         Release 1.4
=================  ==================  ==================
clock buffers      1,116, 3.53 mW      1,132, 3.92 mW
registers          7,709, 3.91 mW      7,709, 3.92 mW
logic              33,594, 2.88 mW     33,544, 2.91 mW
clock gates        834, 0.71 mW        834, 0.71 mW
hold buffers       3,828, 0.13 mW      3,870, 0.12 mW
spares             --                  1,225, 0.18 mW
all cells          11.16 mW            11.76 mW
with the SRAMs     31.17 mW            31.77 mW
=================  ==================  ==================

The spares take 0.18 mW, all of it in the spare flops' clock pins, about
1.2 uW each at TT against the 0.5 uW of the plan. The clock buffers take
0.39 mW more, with 146 more sinks, 52 more ``BUFx12`` and eight leaves
that hold spare flops alone.

The hold cells by the pins that they feed, spares left out:

======================  ====================  =====================
Pins fed                Release 1.3           Release 1.4
======================  ====================  =====================
scan inputs             995                   1,031
register data           2,214                 2,269
register-file inputs    89                    76
other logic and mixed   530                   494
all                     3,828, 243.8 um2      3,870, 246.6 um2
======================  ====================  =====================

The other figures of the two layouts:

===================================  ====================  ====================
Figure                               Release 1.3           Release 1.4
===================================  ====================  ====================
placed cells                         47,081                48,314, of them
                                                           1,225 spares
cell area                            6,902.8 um2           7,059.4 um2, of it
                                                           128.0 um2 spares
clock buffers by size                149 ``BUFx12``,       201 ``BUFx12``,
                                     958 ``BUFx4``,        884 ``BUFx4``,
                                     9 ``BUFx16f``         38 ``BUFx6f``,
                                                           9 ``BUFx16f``
clock slew at register pins, TT      49.7 ps               47.4 ps
skew, ``clk`` and ``ctl_clk``, SS    34.3 ps, 22.8 ps      34.2 ps, 17.6 ps
mean insertion, ``clk``, SS          268.9 ps              264.0 ps
mean insertion, ``ctl_clk``, SS      285.9 ps              281.8 ps
``ctl_clk`` mean after ``clk``       19.3 ps               17.9 ps
SRAM tap lead                        43.6 to 51.0 ps       47.7 to 53.8 ps
setup at SS                          +35.1 ps              +25.0 ps
hold at FF, at SS                    +12.5 ps, +32.9 ps    +12.5 ps, +33.1 ps
shift setup, hold                    +1,867 ps, +12.5 ps   +1,727 ps, +12.5 ps
bus coupling check                   setup +9.1 ps,        setup +8.9 ps,
                                     hold +12.9 ps         hold +13.0 ps
update loop                          +123.0 ps, +29.7 ps   +127.4 ps, +28.4 ps
static drop, worst rail              1.61%                 1.57%
SLVT share                           11.7%                 7.8%
16 chains                            477 to 486 flops      451 to 509 flops
===================================  ====================  ====================

Setup at SS is set by ``vtx_ready`` into the output skid counter
(``u_readout.u_egress.skid_count[1]``), an input port path. The chains
are cut between leaf groups as in release 1.3, and the spares moved the
leaves, so the chain lengths spread wider.

Findings on release 1.3
=======================

Both findings were worked on copies of the run 11 layouts of releases 1.1
and 1.3, with the flow's timer.

Bus coupling check
------------------

The worst setup path of the check changed between the releases:

======================  ==============================  ==============================
Figure                  Release 1.1                     Release 1.3
======================  ==============================  ==============================
start                   ``u_scanner.cand_keys[62]``     port ``scan_in[7]``
end                     ``u_ranker.sort_1[3][0]/D``     ``u_table.d0_inv_q[16]/SI``
clocks                  ``clk`` to ``clk``              port to ``ctl_clk``
slack with the buses    +23.0 ps                        +9.1 ps
slack without them      +23.8 ps                        +73.6 ps
======================  ==============================  ==============================

The release 1.1 path reads +47.1 ps in release 1.3, so the fall is a new
path, not a loss on the old one. The scan reorder cuts each chain where
the walk of the leaves reaches its share of flops, so chain 7 now starts
at ``u_table.d0_inv_q[16]``, 128.8 um from its port against 67.9 um in
release 1.1. Repair put a ``BUFx2`` (``rebuffer4847``) on the way, which
drives 62.3 um of M7 beside the reserved tracks. The buses raise its load
from 8.3 to 22.0 fF, its delay from 40 to 74 ps and its slew to 141 ps,
and the path loses 56.7 ps of data delay in all. The port delay refers to
a register clock pin that the check picks before it reads the parasitics,
and in release 1.3 that pin lands 14.8 ps after the mean arrival, behind a
``BUFx4`` leaf. With the constraints read after the parasitics, as
sign-off reads them, the check reads +15.8 ps on a ranker path, and the
scan path +24.4 ps. With ``rebuffer4847`` swapped to a ``BUFx4`` in memory
the scan path reads +35.1 ps. The hold cells on the path are not the
cause: they delay it 37.7 ps less than the nine buffers of release 1.1.

Release 1.4 keeps it. Its worst path in the check is the same kind,
``scan_in[15]`` into ``u_table.d0_inv_q[294]/SI``, +8.9 ps with the buses
and +60.7 ps without (``make spare-checks``, run 12).

Hold cells on register data inputs
----------------------------------

``make report-hold-leaves`` (``scripts/report_hold_leaves.tcl``) times
each register data input behind a hold cell at FF on the flow's
extraction and groups it by the leaves of its worst hold path. On release
1.3 it counts the same 2,214 cells that drive register data inputs alone,
and 2,190 endpoints with a hold cell in their fanin:

==========================  =========  ==========  ============
Launch                      Endpoints  Path cells  Skew median
==========================  =========  ==========  ============
same leaf as the capture    20         9           0.0 ps
other leaf, same clock      1,521      1,366       11.8 ps
other clock                 506        664         21.2 ps
input port                  143        469         23.1 ps
all                         2,190      2,506       15.3 ps
==========================  =========  ==========  ============

Skew of the hold check (capture late less launch early less the
reconvergence credit) by bin:

==========  =========  ==========  ====================
Skew (ps)   Endpoints  Path cells  Path cells each
==========  =========  ==========  ====================
below 0     9          2           0.22
0 to 10     617        405         0.66
10 to 20    868        1,015       1.27
20 to 30    580        1,030       2.12
30 and up   116        130         1.15
==========  =========  ==========  ====================

The cells stand between leaves, almost never within one. Of the 5,504
register data inputs without a hold cell, 1,876 are launched from their
own leaf, with a skew median of 5.7 ps. Of the other-clock endpoints, 456
are radius table registers on ``ctl_clk`` that feed the lanes, whose
check carries the 50 ps of inter-clock uncertainty, and the input ports
are mostly ``trk_data`` into ``u_ingress.in_data`` (the three largest
leaf pairs, 233 cells) and AXI inputs. Release 1.1 shows the same pattern
(2,237 endpoints, 21 on one leaf, skew median 17.0 ps), so the ``BUFx4``
leaves neither caused these cells nor removed the skew behind them.
Sign-off's FF extraction gives the same endpoints and cells, with skew
medians within 1.2 ps. The report stops on a missing database or SPEF, on
an empty or cut SPEF, and on the SPEF of another layout (1,531 of 49,418
drivers without parasitics); each was run once. No change was made.

What failed or stays open
=========================

- Build 1 failed sign-off's clock slew (62.4 ps at TT), mended in build 2
  by ``BUFx6f`` on the leaves of more than 36 registers.
- Setup at SS fell from +35.1 ps to +25.0 ps, and power rose by 0.60 mW,
  0.18 mW of it in the spares and 0.39 mW in the clock tree, more than the
  plan's 0.1 mW. Both stay within their limits.
- A ``clk`` register in the west lies up to 39.5 um from a ``clk`` spare
  flop, because the spare flops there take ``ctl_clk``.
- Eight leaves carry spare flops alone.
- Equivalence and the RTL check compare the 7,709 registers of the
  synthesized netlist; the 146 spare flops drive nothing and are no
  compare point.
- The bus coupling check keeps +8.9 ps of setup at SS on a scan input
  path, as release 1.3 did; its limit, 0 ps, is met.
- The hold cells came to 3,870, as in release 1.3.
- ``make signoff`` now builds and signs off five releases in one command,
  which took 244 minutes in run 13. Most of that time goes to the five
  sign-offs of about 40 minutes each.
- CI passed in 1,173 s (19 min 33 s) while a sign-off ran beside it. That
  is close to the 20-minute aim. Alone, it took 827 s at ``1605b49``.
