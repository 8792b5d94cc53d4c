=====================================
First sign-off of the routed layout
=====================================

.. sectnum::

The five-lane layout was taken from the RTL to GDS with ``make backend``
and judged by the whole sign-off run. Three runs on the same flow decided
the changes below. Figures that rest on the register file's typical-only
Liberty are estimates.

Run 1: scan buffer names
========================

The first whole run stopped in every check that reads the final netlist:

.. code-block:: text

   ERROR rtl  ... Cannot add cell `\scan_enable_chain_0' because a signal
   with the same name was already created

The scan stitching gave each ``scan_en`` buffer the name of the net that it
drives. The buffers now end in ``_buffer``.

Run 2: reset crossings
======================

Structure, equivalence, LVS and the bench passed, and the crossing search
failed with 2,789 unlisted crossings from ``rst_n`` and ``ctl_rst_n`` to
registers of both clocks. Synthesis had built the test bypass of each reset
synchronizer as one OA222 gate with a consensus term on the raw reset pin,
so case analysis on ``scan_mode`` could not cut the pin off the reset net.
Keeping the synchronizer's borders in synthesis did not change the gate.
The bypass is now an inverter and an AO22 cell instantiated in
``dvf_reset_sync``, which ``scan_mode = 0`` closes. The four-state check
found ``vtx_last`` unknown after reset in the same round, and it is now
gated with ``vtx_valid``.

Run 3: setup, drop and budgets
==============================

The third run (layout from commit ``003e37d``) passed 25 checks and failed
four:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.09954 ns, u_table.z_binning_q[1] to
                g_lane[3].u_lane.skid_valid; 113 of 16797 endpoints miss
   FAIL  ir     drop/VSS: 3.0443 % (at most 3), 21.3 mV
   FAIL  sdc    scan_in, scan_out: no [[timing.port]] gives input_ns
   ERROR record runs/signoff.csv is missing

Every failing setup path started at ``PHI_BINNING`` or ``Z_BINNING`` on
``ctl_clk`` and ran through the origin subtraction (a ripple of 17 full
adders), the bin shift and the sector test into the lane's output register,
with the capturing lane register 54 ps earlier on its gated branch than the
launching table register. The flow's own timing had shown +11.5 ps on
this layout. The origins are now subtracted once a track, when the track
loads into the lane.

The power run charged each register file the kit's placeholder tables
(about 6 mW) on top of the specified 2.5 mW, 69.3 mW for the eight. With a
run-time copy of the Liberty without power tables, total power fell from
83.1 to 33.9 mW and the worst drop from 3.04% to 1.60%. The scan ports got
their budgets in ``signoff/dvf.toml``.

=========================  ===========  ===========
Figure                     Run 3        After fixes
=========================  ===========  ===========
Setup slack, func SS       -99.5 ps     see runs table
Hold slack, worst corner   +2.2 ps      see runs table
Power                      83.1 mW      33.9 mW
Static drop, worst rail    3.04%        1.60%
Crossings                  pass         pass
DRC, LVS, routing          pass         pass
=========================  ===========  ===========
