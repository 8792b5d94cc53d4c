=================================
Release 1.5: control-reset repair
=================================

.. sectnum::

Release 1.5 is release 1.4 repaired by a metal-only change on its routed
layout (design plan, section 16). This record covers run 14 of the runs
table: the development build in ``build/dvf_eco2``, the rebuild of the
earlier releases, the bench test of the repair and the sign-off runs of
``signoff/dvf_eco2.toml``. Power figures are sign-off's at the simulated
workload, with 2.5 mW for each register file, and are estimates.

Faults repaired
===============

Two faults of release 1.4 are mended together, so that the layout changes
once.

- After ``ctl_rst_n`` falls, the logic stage of the control synchronizer
  resets ``CTRL.enable`` at ``ctl_clk`` edge 4. At the same edge the
  ingress's ready register still took the enable from before the reset, so
  ``trk_ready`` stayed high for one more ``clk`` edge. A beat offered there
  began an event, which took all its tracks and was filled and ranked with
  the reset values. With origin and shift 0 its points fall outside the
  sector, so a list of real vertices left as one no-vertex word, with
  nothing to tell the receiver. The same happened where ``trk_ready``
  returned after an end-of-event stall at that edge, and where an empty
  event ended at it after the clear that follows ``rst_n``.
- The ``shift`` SDC held ``scan_en`` at 1 by case analysis and the ``func``
  SDC at 0, so no path from ``scan_en`` to a scan enable or clock gate was
  timed in any mode, and the views had no arc for it.

Start database and earlier releases
===================================

In the working tree of ``f85f26e`` on an empty build folder, ``make
spare`` rebuilt release 1.4 equal to the digests now kept in
``eco/release_1_4.sha256`` (DEF ``a937e1cc...``, netlist ``77962c19...``),
and ``make backend``, ``make eco1``, ``make grade`` and ``make lp``
rebuilt releases 1.0 to 1.3, each equal to its digests. The change to
``flow/timing_views.tcl`` (the release's shift SDC from
``SHIFT_SDC_FILE``) and to ``scripts/spare_list.tcl`` (claimed spares left
out) gave every committed LEF, Liberty view and spare list of releases 1.0
to 1.4 byte for byte again:

.. code-block:: text

   == digests: build/dvf holds the release 1.0 layout
   == digests: build/dvf_eco1 holds the release 1.1 layout
   == digests: build/dvf_1200 holds the release 1.2 layout
   == digests: build/dvf_lp holds the release 1.3 layout
   == digests: build/dvf_spare holds the release 1.4 layout
   same 1_1 ss ... same 1_4 shift_ff, same 1_0 ss, same 1_0 ff, same lef

The change
==========

``flow/eco2_apply.tcl`` found the enable register, the ready register and
the port stage by their RTL names, traced the enable's nets through its
inverter, and found one tap whose logic reaches the ready register alone:
the input of the hold cell ``hold6522`` on the register's complement. It
claimed the nearest free ``NAND2xp5``, took its inputs off the tie net,
and rerouted the touched nets alone:

.. code-block:: text

   enable u_table.ctrl_q[0]$_SDFFE_PP0P_, ready u_ingress.ready_q$_DFF_P_, port stage _19074_
   spare_g03r03_nand0 claimed, 9.2 um from its load
   hold6522/A moved from _02158_ to port_enable_n_0
   5 nets rerouted: _02158_ _14909_ _19074_ port_enable_n_0 spare_g03r03_hi
   0 routing violations

Two first attempts stopped on the spares' don't-touch marks, first on the
cell (``ODB-0370``) and then on its tie net (``ODB-0372``). The script now
clears the marks of the claimed spare and its tie net for the change and
sets them again after it. A second build of the change in its own folder
gave the same DEF (``dec46835...``), netlist (``492f69f5...``), views and
spare list.

``make report-change-paths`` times the change on the flow's extraction:

================================================  ============  ============
Path                                              Setup at SS   Hold at FF
================================================  ============  ============
``u_table.ctrl_q[0]`` to ``u_ingress.ready_q``    +385.4 ps     +67.1 ps
``u_ctl_rst.second_stage`` to the same            +278.0 ps     +115.6 ps
``scan_en`` to the scan flops (``shift``)         +2,466 ps     +83.2 ps
``scan_en`` to the clock gates (``shift``)        +2,364 ps     +58.3 ps
================================================  ============  ============

The enable tree reaches the farthest scan flop through four ``BUFx4`` in
386 ps at SS, and the lanes' clock gates through six buffers.

Bench test
==========

``eco/release_1_5/bench.patch`` adds ``test=reset_entry``, written from the
specification apart from the RTL change. It places ``ctl_clk`` edge 4 of a
control reset at an idle port, at the edge where ``trk_ready`` returns
after an end-of-event stall (found by a first round without the reset),
and at the edge where an empty event ends the clear after ``rst_n``, each
with the first beat of a new event offered at the next ``clk`` edge. Every
edge after edge 4 must see ``trk_ready`` low and no beat taken, through 300
cycles with the enable clear and a rewrite of the setup, and the event must
then go in on the ``CTRL`` write with an exact list.

==================================  ===========================  =======================
Run                                 Release 1.4 RTL              Release 1.5 RTL
==================================  ===========================  =======================
simulator, LANES 5 and 3, seed 1    exit 1, 12 errors            exit 0, 0 errors
simulator, seeds 2, 3, 7, 11        fail                         pass
Verilator, LANES 5                  12 errors, ``BENCH FAIL``    ``BENCH PASS``
sign-off's run list (after          12 errors                    0 errors, 37,490 cycles
``resets,held_responses``)
==================================  ===========================  =======================

On release 1.4 the first beat is taken at edge 4 + 1 in each case, and the
lists of the events let in carry the reset's bins, for example ``event 0
word 0: got ... bin 2048 ..., expected ... bin 0``. Sign-off allows 12
bench runs, so ``reset_entry`` runs after ``resets`` and
``held_responses`` (the first attempt listed it alone and failed
``design`` with 13 runs). On release 1.5 the measured edges are:

==========================================  ================  ================
Case                                        Last beat taken   First refused
==========================================  ================  ================
``ctl_rst_n``, idle port, release 1.5       edge 2 + 1        ``ctl_clk`` edge 3
``ctl_rst_n``, idle port, release 1.4       edge 4 + 1        edge 4 + 2
write that clears ``CTRL.enable``, both     3rd ``clk`` edge  4th ``clk`` edge
==========================================  ================  ================

Sign-off runs
=============

Attempt 1, in a clean checkout of ``5ee898a`` outside the work folder, ran
``make signoff-eco2`` on an empty build folder in 1,334 s. It passed 28
checks and failed ``crossings``: with ``scan_en`` free, the shift mode
reaches the functional registers from the functional inputs and the
bypassed resets, which have no clock there, 2,926 crossings with no entry.
Its ``lock`` check was not applicable, because that checkout had no lock
folder beside it. Commit ``10fc96f`` lists the functional inputs as
``static`` and the resets as ``other`` in the shift mode alone, and
``crossings`` then passed 8 of 8 on the same layout.

Attempt 2, in a clean checkout of ``10fc96f`` beside the project's lock
folder, ran ``make signoff-eco2`` on an empty build folder at 8 threads
from 01:15 to 01:48 UTC (1,975 s). It rebuilt release 1.4 equal to its
digests, made the change, and gave SIGNOFF PASS with 30 checks passed
(``antenna``, ``levels``, ``faults`` and ``record`` not applicable: the
kit has no antenna rules, no macro is a hardened block, the one fault is
planted only at a release, and the release had no recorded figures yet).
Every project check passed: the M7 reservation, the SLVT share, the bus
coupling check, the clock trees, the update loop, the scan flush, the
four-state check and the spare report. Its layout equals the development
build bit for bit. The 20 figures that it wrote to ``runs/signoff.csv``
were committed in ``2c589ca``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS dvf_eco2: 30 passed; not applicable: antenna, levels, faults, record

On the same build folder, in a clean checkout of ``dc67992``, which adds
those figures, ``signoff run signoff/dvf_eco2.toml --release`` gave
SIGNOFF PASS with 32 checks passed in 2,957 s, among them ``lock``,
``frozen``, ``rebuilt`` (6 of 6), ``record`` (22 of 22) and the planted
fault:

.. code-block:: text

   PASS  faults       1 of 1 items passed
   eco2_enable_alone: caught by bench:run/test=resets,held_responses,reset_entry: BENCH FAIL
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dvf_eco2: 32 passed; not applicable: antenna, levels

CI passed on a clean clone of ``dc67992`` in 865 s, with the release run
beside it.

Scan enable in sign-off's timing report
=======================================

Sign-off's ``shift`` reports of attempt 2 (``timing/shift/SS`` and
``timing/shift/FF``) show the path group ``scan_en`` at both corners. Its
worst ends are the lanes' clock gates for setup and clock gates that
synthesis inferred (``clockgate$_*``) for hold:

.. code-block:: text

   SS setup  scan_en (input port clocked by clk) -> g_lane[3].u_lane.u_gate.u_icg   2.3705  slack (MET)
   SS hold   scan_en (input port clocked by clk) -> clockgate$_766                  0.1193  slack (MET)
   FF setup  scan_en (input port clocked by clk) -> g_lane[3].u_lane.u_gate.u_icg   2.6188  slack (MET)
   FF hold   scan_en (input port clocked by clk) -> clockgate$_14                   0.0603  slack (MET)

   FF hold, clockgate$_14:
                              0.0000    0.1469 v input external delay
     1    3.0180    0.0104    0.0045    0.1514 v scan_en (in)
     4   18.7943    0.0313    0.0205    0.1719 v rebuffer205/Y (BUFx4_ASAP7_75t_L)
    38   33.5761    0.0207    0.0254    0.1972 v rebuffer373/Y (BUFx12f_ASAP7_75t_L)
                    0.0263    0.0048    0.2021 v clockgate$_14/SE (ICGx1_ASAP7_75t_L)
                                        0.1417   data required time

Figures
=======

The table compares release 1.5 (run 14) with release 1.4 (run 13). Both
layouts have the same cells in the same places.

==========================================  ====================  ====================
Figure                                      Release 1.4           Release 1.5
==========================================  ====================  ====================
setup at SS, ``func``                       +25.0 ps              +25.0 ps
hold at FF and SS                           +12.5 ps, +33.1 ps    +12.5 ps, +33.1 ps
``shift`` setup at SS, hold at FF           +1,727 ps, +12.5 ps   +1,727 ps, +12.5 ps
``scan_en`` setup at SS, hold at FF         not timed             +2,370 ps, +60.3 ps
timed endpoints                             33,918                42,452
exceptions, excepted endpoints              10, 5,856             9, 5,856
bus coupling check, setup SS, hold FF       +8.9 ps, +13.0 ps     +9.1 ps, +13.0 ps
update loop, SS setup and FF hold           +127.4 ps, +28.4 ps   +127.4 ps, +28.4 ps
clock slew at TT                            47.4 ps               47.4 ps
power at the workload                       31.77 mW              31.77 mW
cell area                                   7,059.4 um2           7,059.4 um2
wire length                                 304,197 um            304,265 um
synthesized cells (equivalence reference)   39,285                39,297
stock DRC markers                           18,921                18,927
free spares                                 1,225                 1,224
cells added, moved, resized                 --                    0, 0, 0
nets rerouted                               --                    5
==========================================  ====================  ====================

The timed endpoints grow by the 8,534 scan enable and test enable pins
that the ``shift`` mode now reaches from ``scan_en``, and the case
analysis on ``scan_en`` is the exception that went. The 68 um of wire
are the port stage's run to the spare. The bus coupling check moved by
0.2 ps on its worst path (``scan_in[15]`` to
``u_table.d0_inv_q[294]/SI``), and the cause was not traced.

Open items
==========

- With ``scan_en`` free, the ``shift`` mode reaches the functional
  registers from the functional inputs and the bypassed resets, which
  have no clock there. Sign-off's crossing check takes them on their
  listed reason (``static`` and ``other``) and does not verify them.
- The whole ``make signoff``, now six sign-offs, was not run. Releases
  1.0 to 1.4 were rebuilt to their digests, with their views equal, but
  not signed off again, and their release runs date from runs 7 to 13.
- The bench's run in Verilator exits 0 on a failed verdict, as before.
  Sign-off reads the printed verdict.
- In ``reset_entry`` the stall of the second case lasts 34 cycles, set by
  the test case's events, against 39 in the failing run that was
  reported. The placement of ``ctl_clk`` edge 4 on the returning edge is
  checked against a first round without the reset, and on release 1.4 the
  test takes the new event at edge 4 + 1 in every case.
- The release 1.5 port refuses a new event from ``ctl_clk`` edge 3 of a
  control reset, three ``clk`` edges ahead of the register reset. The
  specification states that edge.
- The bus coupling check stays at +9.1 ps, against its limit of 0 ps.
