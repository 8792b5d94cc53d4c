=================================
Release 1.3: power and area runs
=================================

.. sectnum::

Release 1.3 is the release 1.1 function laid out again at 892.8 ps with
its power and area recovered by physical means (design plan, section 14).
This record covers run 10 of the runs table, the development builds in
``build/dvf_lp`` and its neighbours, and the release layout that run 11
rebuilt. Power figures are sign-off's at the simulated workload, with
2.5 mW for each register file, and are estimates.

Levers as settings
==================

The levers first became settings whose defaults give the command stream
of release 1.0 (commit ``cc32865``). In a clean checkout of that commit,
on an empty build folder, ``make backend``, ``make grade`` and
``make eco1`` rebuilt the three earlier releases, and each equalled its
recorded digests, in 20 minutes:

.. code-block:: text

   == digests: build/dvf holds the release 1.0 layout
   == digests: build/dvf_1200 holds the release 1.2 layout
   == digests: build/dvf_eco1 holds the release 1.1 layout

Clock gating in synthesis
=========================

Synthesis gates registers with a plain enable, but none whose
synchronous reset overrides the enable, and in the release 1.1 sources
2,025 such bits are clocked on every edge, 1,586 of them in the radius
table. Four changes to the synthesis script were tried on the release
1.1 sources, and none gated one of them:

================================  ===========  ==========  ==========================
Synthesis run                     Clock gates  Gated bits  Bits with reset and enable
================================  ===========  ==========  ==========================
release 1.1 script                833          5,509       2,025
reset gates before the registers  833          5,509       2,025
power weight 1                    101          5,509       2,025
reset inputs named                833          5,509       2,031
free register merging             833          5,509       1,624
================================  ===========  ==========  ==========================

The radius table's registers load only on a register write or in the
control reset, so one clock gate, opened by the write flop or the
synchronized reset, keeps every value that they hold. The floorplan step
adds it (``flow/clock_gates.tcl``), and sign-off's equivalence and RTL
checks prove the layout against the synthesized netlist and the RTL.

Builds
======

Four builds decided the settings. Each is judged below on the flow's
reports at the clock tree stage and after the repair rounds, and builds
1, 3 and 4 on sign-off's checks as well.

Build 1, the trial with hold cells
----------------------------------

Build 1 gave the tree builder ``BUFx4`` as the sink buffer. It sized the
sinks' drivers by load, so 809 of 1,121 leaf buffers came out as
``BUFx12`` and the clock buffers took 7.43 mW in the flow's estimate
against 7.27 mW for release 1.1. The leaf cell is therefore changed once
the tree stands, from build 2 on. Setup repair mended the hold misses of
its own changes with 38 ``BUFx4`` while the hold cells were barred, and
88 ``BUFx4`` hold buffers stood in the final layout. Sign-off's power
check could not read the netlist, in which the enable gate of the new
clock gate had the name of its output net; the gate was renamed.

On this build the hold gap between the flow's extraction and sign-off's
was measured (``make report-hold-gap``). Timed by the flow on sign-off's
own extraction, sign-off's ten worst FF hold endpoints read exactly
sign-off's slack (13.1 to 13.8 ps), so the gap is the extraction alone:

======================  =========  ===============  ===============
FF endpoints            Count      Flow, plain      Flow, bus copy
                                   minus sign-off   minus sign-off
======================  =========  ===============  ===============
behind a hold cell      110        -0.2 to +1.1 ps  -0.4 to +1.7 ps
other, under 20 ps      3,585      -0.3 to +2.9 ps  -2.6 to +1.7 ps
======================  =========  ===============  ===============

The repair rounds read the bus copy, so round 1 repairs to 12 ps, 10 ps
for sign-off and 2 ps for the gap, from build 4 on. Sign-off read hold
at FF as +13.1 ps.

Builds 2 and 3
--------------

Build 2 changed the 955 tree buffers that drive registers to ``BUFx4``
after the tree was built, and stitched the chains again by clock leaf:
7,700 flops in 958 leaf groups on 16 chains of 477 to 486, with 942 hops
between leaves and 1 lockup latch, and 17,695 um of scan wire against
13,604 um for the placement stitch of the same netlist. Build 3 changed
each new barred hold buffer of setup repair to ``HB4xp67``, which cost
setup: -14.8 ps at SS after the tree stage and -41.7 ps before round 1,
both repaired by the rounds to +29.7 ps. Sign-off's power check read
31.16 mW and the cell area came to 6,892.1 um2. Build 4 therefore takes
``HB2xp67``, which delays at least as much as a ``BUFx4`` at the loads
that they drive.

Build 4, the release layout
---------------------------

Build 4 (commit ``d877908``) is release 1.3. Its stages read, with the
flow's timer:

===============================  ============  ===========
Stage                            Setup at SS   Hold at FF
===============================  ============  ===========
clock trees and repair           +13.8 ps      +10.0 ps
routed, before round 1           +2.4 ps       -0.4 ps
after round 2                    +24.4 ps      +12.9 ps
===============================  ============  ===========

Round 1 added 1,121 cells and rerouted 2,209 nets; round 2 found nothing
under its margins. Setup repair changed 60 barred hold buffers to
``HB2xp67``. The hold gap on this layout was at most 1.7 ps on the bus
copy and 1.2 ps behind a hold cell, at 3,927 endpoints.

Before and after
================

The figures below come from run 11, whose ``make signoff`` signed off
release 1.1 again and release 1.3 on a clean rebuild, equal bit for bit
to build 4. The power table by group, from ``make lp-reports`` in that
run:

=================  ==================  ==================
Group              Release 1.1         Release 1.3
=================  ==================  ==================
clock buffers      1,103, 5.46 mW      1,116, 3.53 mW
registers          7,709, 4.99 mW      7,709, 3.91 mW
logic              33,709, 2.89 mW     33,594, 2.88 mW
clock gates        833, 0.82 mW        834, 0.71 mW
hold buffers       6,626, 0.34 mW      3,828, 0.13 mW
all cells          14.49 mW            11.16 mW
with the SRAMs     34.50 mW            31.17 mW
=================  ==================  ==================

The hold cells by the pins that they feed:

======================  ====================  =====================
Pins fed                Release 1.1           Release 1.3
======================  ====================  =====================
scan inputs             3,693                 995
register data           2,107                 2,214
register-file inputs    21                    89
other logic and mixed   805                   530
all                     6,626, 526.1 um2      3,828, 243.8 um2
kinds                   5,149 ``BUFx2``,      2,913 ``HB1xp67``,
                        1,477 ``BUFx4``       447 ``HB2xp67``,
                                              291 ``HB3xp67``,
                                              100 ``HB4xp67``,
                                              72 ``BUFx2``,
                                              5 ``BUFx3``
======================  ====================  =====================

The other figures of the two layouts:

===================================  ====================  ====================
Figure                               Release 1.1           Release 1.3
===================================  ====================  ====================
placed cells                         49,980                47,081
cell area                            7,307.3 um2           6,902.8 um2
clock buffers by size                1,088 ``BUFx12``,     149 ``BUFx12``,
                                     9 ``BUFx16f``,        958 ``BUFx4``,
                                     6 ``BUFx4``           9 ``BUFx16f``
clock slew at register pins, TT      36.2 ps               49.7 ps
skew, ``clk`` and ``ctl_clk``, SS    36.4 ps, 13.8 ps      34.3 ps, 22.8 ps
mean insertion, ``clk``, SS          267.4 ps              268.9 ps
mean insertion, ``ctl_clk``, SS      275.1 ps              285.9 ps
setup at SS                          +42.9 ps              +35.1 ps
hold at FF, at SS                    +11.9 ps, +32.6 ps    +12.5 ps, +32.9 ps
bus coupling check                   setup +23.0 ps,       setup +9.1 ps,
                                     hold +13.0 ps         hold +12.9 ps
update loop                          +127.5 ps, +30.0 ps   +123.0 ps, +29.7 ps
static drop, worst rail              1.58%                 1.61%
SLVT share                           9.7%                  11.7%
===================================  ====================  ====================

The clock slew rises with the smaller leaves and stays within the 60 ps
limit. The ``ctl_clk`` tree is later because its constants hang behind
the new gate, and ``make report-clock-trees`` puts its mean 19.3 ps
after that of ``clk``, within the 40 ps that the constraints allow.

What failed or stays open
=========================

- The hold cells came to 3,828, against about 2,300 to 2,500 in the
  plan. The scan inputs fell to 995, close to the 942 hops between
  leaves, but the register data inputs kept one cell each, 2,214 against
  2,107, now hold cells instead of buffers.
- The SRAM clock taps lead their banks by 43.6 to 51.0 ps, against the
  60 ps aimed at, because the tap search ends after five tries outside
  its 8 ps tolerance. Release 1.0 led by 43.5 to 50.4 ps in the same way.
- Synthesis gates no register whose synchronous reset overrides its
  enable, so the radius table's gate is added by the floorplan step, and
  the 439 other such registers of the release 1.1 sources, in the
  counters, the AXI slave and the lanes among others, stay clocked on
  every edge.
- The flow's own power estimate drives every input at a fixed rate, and
  read about 6.5 times sign-off's power on release 1.0, so it served only
  to compare builds at one stage.
- The bus coupling check keeps +9.1 ps of setup at SS, against +23.0 ps
  in release 1.1.
