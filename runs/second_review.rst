=====================================
Sign-off after the second review
=====================================

.. sectnum::

The second design review (``doc/design_review.rst``, R11 to R15) changed
the reset synchronizers, added ``STATUS.idle`` and the restart flag, and
showed that the block's timing left out the chip's buses on the reserved
M7 tracks. This run is the layout of commit ``42d4b57`` built and judged
by ``make signoff`` as one command on an empty build folder: the flow to
GDS and the hand-off views, ``signoff run signoff/dvf.toml --record``,
and the project's own checks. Figures that rest on the register file's
typical-only Liberty, and all power and drop, are estimates.

Bus coupling
============

``make check-bus-timing`` extracts a copy of the routed block with a
minimum-width wire on each of the 810 reserved M7 tracks, grounds every
coupling to them at twice its value for setup and leaves it out for hold,
and times both modes at SS and FF. On the layout of run 5 it failed:

.. code-block:: text

   bus_context: 810 bus nets and 810 M7 wires added, 103.648 um long
   spef_bus_coupling: 810 bus nets, 29255 couplings to 980 block nets, 1788.848 fF in all
   func mode at SS: setup 13.5 plain, -39.5 with the buses
   worst path g_lane[0].u_lane.scale_k[11] -> term_k[14], +30.8 ps plain

About 20 ps of the loss came from the launch clock, whose net
``clknet_0__08182_`` ran on M7 and grew from 30.7 to 46.3 fF in the max
copy. The rest lay on data wires on M7. Every one of the 980 nets with M7
wire couples to a bus, at about 0.14 fF per um of M7 (the median over the
609 nets with more than 5 um of it).

Two changes followed in the routing stage. Clock nets are routed on M4 to
M6 only, so no clock couples to a bus, and the estimate that repair uses
charges M7 with 0.147 + 2 x 0.14 fF/um instead of the platform's
0.147 fF/um. The check on the new layout:

.. code-block:: text

   func mode at SS, 1091 nets coupled to the buses, slack in ps
     setup        5.1        4.7     -0.5         31.8       30.3     -1.5
   func mode at FF
     hold         4.3        5.4      1.1         12.0        9.6     -2.4
   bus_timing: no negative slack with bus coupling, func at FF

The columns are the worst slack without and with the buses, over all
paths and over the paths through coupled nets. The check's extraction
keeps every coupling over 0.0001 fF and uses the flow's via resistances,
so its plain figures differ from sign-off's by a few picoseconds.

=============================  ===========  ===========
Figure                         Run 5        Run 6
=============================  ===========  ===========
func setup at SS, plain        +13.5 ps     +5.1 ps
func setup at SS, with buses   -39.5 ps     +4.7 ps
func hold at FF, with buses    +1.9 ps      +5.4 ps
M7 wire                        not kept     14,377 um
=============================  ===========  ===========

Verdict
=======

The run ended in ``SIGNOFF PASS``: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. A run of
the same layout before the last two bench fixes (``ca12447`` and
``caeb17c``) failed ``gatesim`` on 22 of 24 items. From random and
all-ones starts the register file saw a read and a write of one address
before the synchronized reset reached the banks, and the bench judged an
AXI response before the reset had cleared the outputs::

   fail synth/test=random,seed=1: fails from seed1, seed3, ones: ... read and write of address 37 at one edge
   [4000] ERROR axi: write response with no write outstanding

Both now wait for the reset to act, and ``gatesim`` passed 24 of 24.

=================================  ============  ============
Figure                             Run 5         Run 6
=================================  ============  ============
setup slack, ``func`` SS           +17.7 ps      +19.7 ps
hold slack, FF                     +5.6 ps       +5.2 ps
hold slack, SS                     +17.4 ps      +16.0 ps
setup slack, ``shift`` SS          +1,815 ps     +1,855 ps
synthesized cells                  39,262        39,084
placed cells                       47,552        47,494
standard-cell area                 7,107 um2     7,112 um2
utilization of the core            63.7%         63.8%
wire length                        297,672 um    292,908 um
power                              33.9 mW       34.2 mW
static drop, worst rail            1.66%         1.58%
clock skew at registers            30.7 ps       33.4 ps
longest fill (bench)               492 cycles    492 cycles
bench runs, all pass               10            14 in 12 entries
mutants killed, all and control    28/30, 17/20  29/30, 18/20
=================================  ============  ============

The three surviving mutants are those of the README: the stall counter's
add of zero, the readout's idle term ``~start`` and the fill-time flag's
lost reset.

Not run
=======

No fault-injection entry, committed view or ECO configuration exists, so
``faults``, ``rebuilt`` and ``frozen`` had nothing to judge. The bus
coupling check is a static bound: every bus wire is taken to switch
against every block wire at the worst time, with no timing windows and no
noise check.
