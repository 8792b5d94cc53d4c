===========================
Sign-off of the frozen RTL
===========================

.. sectnum::

The layout of commit ``1406289`` was built with ``make backend`` on an
empty build folder (about four minutes on 8 threads) and judged by
``signoff run signoff/dvf.toml --record``, which wrote
``runs/signoff.csv``. The commits after it up to the freeze change no
input of the layout: the frozen outline gives the same floorplan DEF byte
for byte, and the final DEF rebuilt at ``7a3ccd0`` equals the one that
sign-off exported. Figures that rest on the register file's typical-only
Liberty, and all power and drop, are estimates.

Verdict
=======

The run ended in ``SIGNOFF PASS``. Its check lines were:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        14 of 14 items passed, 126 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  crossings    4 of 4 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  corners      11 of 11 items passed, 489 s
   PASS  slack        42 of 42 items passed, 490 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  gatesim      20 of 20 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1221 s
   PASS  power        4 of 4 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  exceptions   3 of 3 items passed, 1383 s
   PASS  clocks       16 of 16 items passed, 1384 s
   PASS  constrained  19 of 19 items passed, 1384 s
   PASS  sdc          21 of 21 items passed, 1384 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The main figures of the run are given below, with those of the first
sign-off of the routed layout (run 3) for comparison.

===================================  ============  ============
Figure                               Run 3         Run 5
===================================  ============  ============
setup slack, ``func`` SS             -99.5 ps      +17.7 ps
hold slack, worst corner (FF)        +2.2 ps       +5.6 ps
setup slack, ``shift`` SS            +1,818 ps     +1,815 ps
synthesized cells                    39,161        39,262
placed cells                         47,897        47,552
standard-cell area                   7,241 um2     7,107 um2
utilization of the core              64.6%         63.7%
wire length                          293,688 um    297,672 um
power                                83.1 mW       33.9 mW
static drop, worst rail              3.04%         1.66%
clock skew at registers              23.3 ps       30.7 ps
longest fill (bench)                 492 cycles    492 cycles
===================================  ============  ============

Own checks
==========

The project's checks ran on the same build folder and all passed:

.. code-block:: text

   M7: 2430 tracks, 810 reserved (every 3, from index 0), 9755 routed shapes, 810 open in the abstract
   SLVT share 9.3%, limit 35%
   clk           5910       253.4       270.7       286.1        32.7
   ctl_clk       1754       268.7       277.5       281.6        12.8
   tree gap: clk mean later than ctl_clk mean by -6.8 ps, limit 40 ps
   PASS: every update-loop path meets setup at SS, and no exception covers one
   four-state: 1420 clk and 710 ctl_clk samples checked, 0 unknown outputs
   scan flush: PASS, 16 chains

Not run
=======

``make signoff`` was not run as one command; its steps were run one after
the other as above. The fault-injection entries, the committed views of
``[[rebuilt]]`` and an ECO configuration do not exist yet, so those checks
had nothing to judge.
