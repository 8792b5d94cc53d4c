=====================================
Release 1.2: the 1.2 GHz speed grade
=====================================

.. sectnum::

Release 1.2 is the release 1.1 function laid out again at 1.2 GHz
(833.3 ps) in the outline and with the pins of release 1.0 (design plan,
section 13). This record gives the worst paths before and after, the two
grade builds that decided something, and the grade's figures beside
those of release 1.1. Every figure of the grade comes from run 9 of the
runs table: ``make signoff`` as one command on an empty build folder in
a clean checkout of ``758c2d2``, unless a line names the first grade
build. The flow's own timer reads the plain extraction, as the
reports of ``make grade-worst-paths`` do; sign-off's figures are named
as such.

Before: release 1.0 at 833.3 ps
===============================

``make grade-worst-paths`` reads the routed release 1.0 layout (run 8's
rebuild, equal to the release 1.0 digests) with the grade's constraints.
Its report reads:

.. code-block:: text

   206 endpoints under 0 ps
      153 u_readout.u_ranker.sort_1[*][*]
       26 g_lane[*].u_lane.term_k[*]
       10 u_readout.u_ranker.sort_3[*][*]
        4 g_lane[*].u_lane.term_z[*]
        3 u_readout.u_ranker.sort_2[*][*]
        3 g_lane[*].u_lane.term_d[*]
        3 g_lane[*].u_lane.skid_valid
        2 g_lane[*].u_lane.out_valid
        1 u_readout.u_egress.skid_count[*]
        1 u_counters.drops_q[*]
   400 endpoints under 20 ps
   552 endpoints within 50 ps of setup, 182 of their worst paths pass hold buffers, 8343.9 ps of them in all
   path 1 slack -35.7 ps from u_readout.u_scanner.cand_keys[62] to u_readout.u_ranker.sort_1[3][0]:
          27 cells, 19 SLVT, 2 hold buffers of 53.4 ps
   endpoint u_readout.u_ranker.sort_1[1][9] slack -33.1 ps from u_readout.u_scanner.cand_keys[62]:
          27 cells, 19 SLVT, 2 hold buffers of 52.7 ps

The worst path leaves ``cand_keys[62]`` through a hold buffer of 25.1 ps
on its output, runs through the ranker's compare and merge, and enters
``sort_1[3][0]`` through a hold buffer of 28.3 ps on its D pin. Its
capture leaf is 27 ps earlier than its launch leaf (285.6 against
258.5 ps of clock network delay at SS). The update loop keeps +72.8 ps
at SS and +29.8 ps at FF (``make report-update-loop`` with the grade's
constraints on the same layout).

Grade build 1: the release 1.0 scripts at 833.3 ps
==================================================

The first build of the grade ran every release 1.0 script unchanged, with
the grade's constraints and the release 1.1 sources, in ``build/dvf_1200``.
Synthesis estimated the clock missed by 12 ps before the layout (the
release 1.0 synthesis met 892.8 ps with 3 ps to spare by the same
estimate). After the tree's repair setup stood at +1.3 ps at SS, after
routing at +37.4 ps, and after the first repair round (1,669 cells,
3,308 nets) at +29.9 ps at SS and +12.9 ps of hold at FF, on the flow's
timer. Timing closed, but the abstract did not equal the release 1.0
abstract: the pin placer had put 224 of the 278 signal pins elsewhere on
their edges, because it places them by the netlist, which differs.

Decided: each pin is placed from the release 1.0 abstract, on its layer
and at its shape (``pin_abstract`` in ``flow/settings_1200.tcl``, read by
``flow/floorplan.tcl``). No other setting was changed.

Grade build 2: pins from the release 1.0 abstract
=================================================

This is the layout of release 1.2, built at ``dc2824c`` and rebuilt
unchanged by run 9: in both, ``6_final.def`` has the SHA-256 digest
``08ffb29da243b87107481770c960126ca30715985c788f45d916850e50882867`` and
``6_final.v``
``0a21635bb6dd065a43b4730975bba521242f02020aa76952a4aa60efdc2dd31c``. Its LEF equals ``views/dvf.lef``, and sign-off's
``frozen`` table finds its ports, pin shapes, pin order, outline and the
M8 and M9 mesh equal to those of the release 1.0 layout.

=====================================  ==============  ==============
Stage (flow's timer)                   Setup, SS       Hold, FF
=====================================  ==============  ==============
clock trees and repair (estimate)      +6.2 ps         +10.0 ps
routing and its repair                 +35.9 ps        +8.8 ps
repair round 1 with the buses          +35.8 ps        +12.8 ps
repair round 2                         +35.8 ps        +12.8 ps
=====================================  ==============  ==============

Repair round 1 added 1,683 hold buffers and rerouted 3,355 nets, with 0
router violations; round 2 had nothing to do. The tree's repair had added
4,064 hold buffers and 313 others (release 1.0: 4,222 and 407).

After: the grade's worst paths
==============================

``make grade-worst-paths`` on the grade's layout:

.. code-block:: text

   0 endpoints under 0 ps
   0 endpoints under 20 ps
   5 endpoints within 50 ps of setup, 1 of their worst paths pass hold buffers, 120.5 ps of them in all
     slack 46.1 ps to g_lane[3].u_lane.z_base[15]: 5 hold buffers of 120.5 ps
   path 1 slack 35.8 ps from g_lane[0].u_lane.term_z_base[0] to g_lane[0].u_lane.skid_valid:
          24 cells, 23 SLVT, 0 hold buffers of 0.0 ps
   endpoint u_readout.u_ranker.sort_1[1][9] slack 72.0 ps from u_readout.u_scanner.cand_keys[44]:
          26 cells, 24 SLVT, 1 hold buffers of 25.0 ps
   endpoint u_readout.u_ranker.sort_1[3][0] slack 54.0 ps from u_readout.u_scanner.cand_keys[44]:
          27 cells, 24 SLVT, 2 hold buffers of 47.0 ps

Both levers of the plan show:

- SLVT on the critical cones. Synthesis and repair at 833.3 ps put SLVT
  on the cones that missed: 23 of the 24 cells of the worst path and 24
  of 26 and 27 on the ranker paths that were worst in release 1.0 are
  SLVT, against 19 of 27 there. SLVT is 14.2% of all cells (7,122 of
  50,083), against 9.7% in release 1.1 and the limit of 35%.
- Hold buffers off the setup-critical branches. Of the 552 endpoints
  within 50 ps of setup in release 1.0 read at 833.3 ps, 182 had hold
  buffers on their worst path. In the grade only 5 endpoints lie within
  50 ps, and 4 of their worst paths pass no hold buffer. The one that
  does is a path from the control register ``z_binning_q[0]`` on
  ``ctl_clk`` to the lane register ``z_base[15]`` on ``clk``, which has
  a single source and must meet the 50 ps of hold uncertainty between
  the clocks: its five buffers sit on that path's own branch, and it
  keeps +46.1 ps. The ranker paths still pass one and two hold buffers
  (25.0 and 47.0 ps) but keep +72.0 and +54.0 ps.

The skew was kept: ``make report-clock-trees`` reads 32.4 ps on ``clk``
and 16.1 ps on ``ctl_clk`` at SS, against 36.4 and 13.8 ps in release
1.1, with the trees' mean arrivals 7.7 ps apart. The clock gate cascade
was not touched. No retiming was needed, and ``grade/`` holds no patch.

Sign-off figures beside release 1.1
===================================

=====================================  ===================  ===================
Figure                                 Release 1.2, run 9   Release 1.1, run 8
=====================================  ===================  ===================
clock period, ``clk``                  833.3 ps             892.8 ps
setup slack, ``func`` SS               +45.8 ps             +42.9 ps
hold slack, ``func`` FF                +12.0 ps             +11.9 ps
hold slack, ``func`` SS                +30.6 ps             +32.6 ps
setup slack, ``shift`` SS              +1,851 ps            +1,809 ps
clock skew (sign-off)                  30.2 ps              35.4 ps
clock latency, ``ctl_clk`` SS          274.1 ps             275.1 ps
synthesized cells                      39,709               39,285
placed cells                           50,083               49,980
cell area                              7,363.5 um2          7,307.3 um2
utilization                            65.5%                65.1%
wire length                            297,921 um           301,526 um
SLVT share                             14.2%                9.7%
power at the workload                  37.15 mW             34.50 mW
static drop, worst rail                1.77% (12.4 mV)      1.58% (11.1 mV)
DRC stock markers                      20,068               19,604
=====================================  ===================  ===================

Power
=====

Sign-off's power at the workload rose by 2.65 mW, from 34.50 to
37.15 mW. It splits as follows, an estimate as before:

=====================================  =========  ====================================
Part                                   Rise       How it is counted
=====================================  =========  ====================================
register files, frequency              1.44 mW    8 x (2.68 - 2.5) mW, as specified
logic, frequency                       1.03 mW    release 1.1's internal and switching
                                                  power, 14.39 mW, times 1.2 / 1.12 - 1
leakage, Vt                            0.02 mW    0.131 against 0.106 mW, with SLVT
                                                  at 14.2% of cells against 9.7%
logic, other layout                    0.15 mW    the rest: a new netlist and layout
                                                  of the same function
total                                  2.65 mW
=====================================  =========  ====================================

The workload's energy is 374.7 nJ against 372.8 nJ, so the same work
costs 0.5% more energy at the faster grade; leakage at the power corner
(TT) is small beside the dynamic power, and the Vt share of the rise is
about 1%.

Drop
====

Sign-off's static drop at 2.68 mW a macro is 1.77% on the worst rail
(12.4 mV), within the 3% limit and within the plan's 1.7 to 1.8%. No
strap was added.
