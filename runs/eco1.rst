=========================================
Release 1.1: the SAT_COUNT functional ECO
=========================================

.. sectnum::

Release 1.1 adds ``SAT_COUNT`` to the routed layout of release 1.0 as a
functional ECO (design plan, section 12). This record gives what the ECO
added and changed, its cost to the update loop, and the figures before
and after. Every figure comes from run 8 in the runs table, unless a line
names an earlier build. Run 8 built the ECO with ``make signoff-eco1`` at
``eda67e3``.

Netlist change
==============

``make eco1`` first compares the rebuilt release 1.0 netlist and DEF with
the digests of the release 1.0 layout, then maps the resynthesized
patched netlist onto the routed one. The mapping report
(``reports/eco_map.rpt`` of the ECO build) reads:

.. code-block:: text

   new registers: 39
   changed sinks: 96
   decode u_axi.rd_addr_q[9:3] == 0x2: start net _14826_
   decode u_axi.rd_addr_q[2:0]: new NOR3x1
   or term SAT_COUNT read: 32 patch points for 96 registers
   _23526_: AND of start nets _17896_, _21700_
   cells added: 250 (39 registers), pins moved: 89
   check: 9785 sinks compared, 0 differ

The 96 changed sinks are the data inputs of ``rdata_q`` and of both skid
registers, for the 32 read data bits. Each bit's three registers share
one existing net, so 32 OR gates and 32 NOR gates carry the counter in,
behind a decode that reuses the existing decode of the counter block. Each
bank's saturation flag is one AND of existing nets: its ``b_valid`` term
and the all-ones terms of the byte select. The counter and its step are
new logic, copied from the synthesis at 600 ps. The 250 cells are the 39
scan flops and 211 gates, of which 47 OR2, 38 INV, 34 NOR2 and 23 AO32
are the most. The estimate was 39 flops and 152 gates.

Layout change
=============

Fill was removed in windows around the new cells and laid again after
routing. The four AND gates of the flags and the decode's NOR gate went
into the run of fill nearest the driver with the least setup slack, 0.2
to 2.4 um from it. Each new register joined an ungated ``clk`` leaf, at
most four to a leaf, on 11 leaves in all, and was stitched into a
``clk`` link of a scan chain, with 34 buffers on hops over 10 um. The
chains now hold 478 to 483 flops, against 478 to 479 before.

The repair round then added 1 buffer for slew on the word decode, which
drives the 32 NOR gates, and 48 hold buffers: 38 for the 26 ends under
13 ps, some of them start paths whose capture leaf took new sinks, and
10 more on the ECO's own nets, held to 15 ps. No start cell was moved,
removed or resized. The table below gives sign-off's comparison with the
release 1.0 layout.

======================  =======  ====================================
Figure                  Value    Note
======================  =======  ====================================
cells added             333      250 mapped, 34 scan buffers, 49 repair
cells removed           0
cells resized           0
cells moved             0
nets rerouted           471      goal at most 1,000
added clock sinks       39       listed in the ``[frozen]`` table
M8 and M9               same
======================  =======  ====================================

Cost to the update loop
=======================

The flags tap the count terms of the update loop. An early build that let
the legalizer place the AND gates left one tap cell 15 um from the net
that it reads, and bank 0's ``c_word`` paths lost 17 ps; putting the
gate into the fill beside the most critical driver brought the loss down
to that of one gate input and a short wire. ``make report-update-loop`` on
the ECO layout gives the following.

==================  ================  ================
Check               Release 1.0       Release 1.1
==================  ================  ================
setup at SS, worst  +132.3 ps         +127.5 ps
hold at FF, worst   +29.8 ps          +30.0 ps
paths enumerated    13,592            13,592
negative            0                 0
exceptions on loop  0 of 2            0 of 2
==================  ================  ================

Figures before and after
========================

Both columns come from run 8, in which the release 1.0 layout was rebuilt
bit for bit and signed off again before the ECO.

==========================================  ===============  ===============
Figure                                      Release 1.0      Release 1.1
==========================================  ===============  ===============
setup, ``func`` SS                          +42.91 ps        +42.90 ps
hold, FF                                    +11.92 ps        +11.87 ps
hold, SS                                    +32.6 ps         +32.6 ps
shift setup, SS                             +1,809 ps        +1,809 ps
bus coupling check, setup at SS             +23.0 ps         +23.0 ps
bus coupling check, hold at FF              +12.9 ps         +13.0 ps
placed cells                                49,647           49,980
cell area                                   7,268.0 um2      7,307.3 um2
SLVT share                                  9.8%             9.7%
power at the workload                       34.38 mW         34.50 mW
static drop, worst rail                     1.58%            1.58%
clock skew at SS, ``clk``                   36.4 ps          36.4 ps
``clk`` registers                           5,915            5,954
scan chains                                 478 to 479       478 to 483
abstract (LEF)                              --               equal to 1.0
==========================================  ===============  ===============

The worst hold at FF in release 1.1 is a new read path, from
``sats_q[16]`` to a skid register, which the repair round took to 15 ps
on its own extraction.

What was not checked
====================

The mapping matches nets by simulation signatures over 16,384 patterns,
with a quarter of them holding the read address at word 0x17, and is
proved only by sign-off's equivalence of the whole netlist. The bound on
rerouted nets was set after a first build had read 802, so it is not an
independent prediction.
