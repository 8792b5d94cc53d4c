=======================================
Four-state reset check and scan flush
=======================================

.. sectnum::

The block has two resets, each taken through synchronizers on both edges,
and 16 scan chains stitched after placement. Two short simulations show what the ports do
from power-up and around each reset assertion, and whether every chain
shifts: ``make four-state`` on the RTL and ``make scan-flush`` on the final
netlist. Their simulator commands stand in ``tools/checks.mk``.

Checks
======

The two checks are listed below.

==============  ===================================  ==================================================
Target          Runs on                              Passes when
==============  ===================================  ==================================================
``four-state``  the RTL, the models in ``sim/`` and  no control output is unknown at any sample after
                ``tests/reset_xcheck_tb.sv``         the resets first reach them, every ready and
                                                     valid output changes only at an edge of its
                                                     clock and is low from the third edge after its
                                                     reset falls until the third after release, and
                                                     every unit clock gate passes each ``clk`` edge
                                                     of a core reset
``scan-flush``  ``6_final.v`` of ``BUILD``, the      each ``scan_out`` repeats its own ``scan_in``
                PDK's cell models and                after exactly the chain's flop count, with the
                ``tests/scan_flush_tb.sv``           chain's parity from ``scan_chains.txt``
==============  ===================================  ==================================================

Four-state reset check
======================

Method
------

The RTL starts with every register and memory word unknown. ``clk``
(892.8 ps) and ``ctl_clk`` run from time zero with coinciding rising
edges, and outputs are sampled 20 ps before each rising edge of their
clock. The control outputs are ``trk_ready``, ``vtx_valid``, ``vtx_last``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid``. ``vtx_data``, ``axi_bresp``, ``axi_rdata`` and
``axi_rresp`` must be known where their valid is high.

The bench asserts the resets six times, as listed below. Steps 3 to 6
assert 100 ps after a ``ctl_clk`` edge, with the outputs shown already
high. Each reset is held for four ``ctl_clk`` edges and released 100 ps
after an edge, and 200 ``clk`` cycles with idle inputs follow, which covers
the 128-cycle clear. A vertex word is made to wait by enabling the block
and sending one empty event with ``vtx_ready`` low.

====  ==================================  =====================================
Step  Reset                               Outputs just before the assertion
====  ==================================  =====================================
1     ``ctl_rst_n`` alone, at 0.2 ns      every AXI output unknown
2     ``rst_n``, at 0.5 ns                ``trk_ready`` and ``vtx_valid`` unknown
3     ``ctl_rst_n`` alone                 ``axi_awready``, ``axi_wready`` high
4     ``ctl_rst_n`` alone                 ``axi_bvalid``, ``axi_rvalid`` high
5     ``rst_n`` alone                     ``trk_ready``, ``vtx_valid``,
                                          ``axi_arready`` high
6     both at once                        ``trk_ready``, ``vtx_valid``,
                                          ``axi_bvalid`` high
====  ==================================  =====================================

Sections 2.2 and 2.3 below describe the check as first written, when
each reset cleared the outputs at the very time of its assertion. Since
both edges of each reset pass the synchronizers (section 2.5), no ready or
valid output may change at the assertion, each must be low one
picosecond after the third edge of its own clock, and any change of these
outputs, once its domain has been reset, must fall on a rising edge of
its clock. Step 2 now follows step 1 by 0.3 ns, because each step waits
for three ``ctl_clk`` edges. The AXI readies count in both domains.

A checker bound into every ``dvf_clock_gate`` requires the gated clock to
be 1 one picosecond after each ``clk`` edge at which the gate's reset is
low, and its enable to be known once the gate has passed a reset edge. The
outputs alone cannot show a gate that stays shut, because four-state
simulation takes a gated clock going from 0 to X as a rising edge and
resets the registers behind it anyway. The broken gate of section 2.3
shows this.

Command and result
------------------

The check is run with::

    make four-state

It fails on the RTL at ``f7887df``. ``vtx_last`` is unknown at every
``clk`` sample from the first edge until the first vertex word leaves in
step 5::

    error: vtx_last is X at the sample before the edge at 0.8928 ns
    error: vtx_last is X at the sample before the edge at 1.7856 ns
    four-state: 1420 clk and 710 ctl_clk samples checked, 820 unknown outputs
    reset steps: 6 assertions, 10 outputs high before them
    clock gates: 7 of 7 open at all 28 clk edges in core reset

Every other part of the check passes. The egress output register loads
``last_q`` from the skid buffer at every edge where it is empty, and the
skid buffer has no reset, so ``vtx_last`` stays unknown until a word has
passed. The fix is to gate the port with its valid in
``rtl/dvf_egress.sv``, which leaves every transferred word unchanged::

    assign vtx_last  = last_q & vtx_valid;

A copy of the RTL with this one line changed passes::

    reset ctl_rst_n alone, write offered: asserted at 198.3020 ns, high before: axi_awready axi_wready
    reset ctl_rst_n alone, responses held: asserted at 396.5030 ns, high before: axi_bvalid axi_rvalid
    reset rst_n alone, read offered: asserted at 733.9820 ns, high before: trk_ready vtx_valid axi_arready
    reset both at once, write response held: asserted at 1082.1740 ns, high before: trk_ready vtx_valid axi_bvalid
    four-state: 1420 clk and 710 ctl_clk samples checked, 0 unknown outputs
    reset steps: 6 assertions, 10 outputs high before them
    clock gates: 7 of 7 open at all 28 clk edges in core reset
    reset xcheck: PASS

The results before and after the change are compared below.

==========================  ================  ======
RTL                         Unknown outputs   Result
==========================  ================  ======
``f7887df``                 820, all          FAIL
                            ``vtx_last``
with ``vtx_last`` gated     0                 PASS
==========================  ================  ======

Broken copies
-------------

Two copies of the RTL, each with the ``vtx_last`` fix and one fault, were
run in a scratch folder by passing their files as ``RTL``::

    make four-state BUILD=SCRATCH RTL="$(echo SCRATCH/rtl/*.sv)"

With the reset term taken out of the clock gate's enable
(``.ENA (enable)``), every gate fails at the first edge of the reset and
stays shut after it, while no output is ever unknown::

    error: reset_xcheck_tb.u_dvf.u_readout.u_scanner.u_gate.u_reset_check: gated clock is x 1 ps after the clk edge at 0.8930 ns in reset
    error: reset_xcheck_tb.u_dvf.g_lane[0].u_lane.u_gate.u_reset_check: gated clock is 0 1 ps after the clk edge at 1.7860 ns in reset
    four-state: 1420 clk and 710 ctl_clk samples checked, 0 unknown outputs
    clock gates: 0 of 7 open at all 28 clk edges in core reset

With ``trk_ready`` taken straight from its register
(``assign trk_ready = ready_q``), the port stays high through the
assertion and up to the next edge::

    error: rst_n with ctl_rst_n from X: trk_ready is x 1 ps after the reset asserted at 0.5000 ns
    error: rst_n alone, read offered: trk_ready is 1 1 ps after the reset asserted at 733.9820 ns
    error: trk_ready is 1 at the sample before the edge at 734.7744 ns, within the core reset
    four-state: 1420 clk and 710 ctl_clk samples checked, 1 unknown outputs

Both runs end with exit status 1.

Synchronized reset
------------------

After the reset synchronizers were changed to take assertion through
their stages as well, the check was run on the new RTL (``a8cd220``) and,
with the same bench, on the RTL of ``8255db3``, whose outputs fall at the
assertion. The first passes::

    four-state: 1444 clk and 722 ctl_clk samples checked, 0 unknown outputs
    reset steps: 6 assertions, 10 outputs high before them, 0 changes between edges
    clock gates: 7 of 7 open at all 43 clk edges in core reset
    reset xcheck: PASS

The second fails at every assertion after power-up, with exit status 1::

    error: axi_awready changed to 0 at 209.0150 ns, between edges of its clock
    error: ctl_rst_n alone, write offered: axi_awready changed at the assertion, 209.0150 ns, between clock edges
    error: trk_ready changed to 0 at 755.4090 ns, between edges of its clock

Scan flush
==========

Method
------

``scripts/cell_models.py`` writes a copy of the PDK's RVT cell models
with the names of the LVT and SLVT cells into ``CHECKS_DIR`` and fails
when the netlist uses a cell without a model. The register file runs on
``sim/fakeregfile_128x64.sv``. ``scripts/scan_chain_table.py`` reads
``scan_chains.txt``, checks that every chain is numbered without gaps and
ends on its own ``scan_out``, and writes each chain's flop count and
parity for the bench.

The netlist starts from X without timing. ``scan_mode`` and ``scan_en``
are 1, both clocks run at 5 ns with coinciding edges, and both resets stay
asserted, so the register files see known, low enables. Each ``scan_in``
carries its own xorshift sequence for the longest chain plus 256 cycles.
A bit driven before edge k reaches ``scan_out`` after edge k + n - 1 for a
chain of n flops, and is compared, inverted where the parity is 1, at the
sample before edge k + n. The lockup latch adds no cycle, because it is
transparent while ``ctl_clk`` is low and closes at the rising edge that the
next flop samples. A chain that fails is searched for the length and parity
that its output does follow.

Command and result
------------------

The flush ran on the finished layout, whose build folder is given as
``LAYOUT`` below (``6_final.v`` 14cd3c082d25, ``scan_chains.txt``
18455a018a93 by SHA-256). The generated files went to a scratch folder::

    make scan-flush BUILD=LAYOUT CHECKS_DIR=SCRATCH

All 16 chains pass, including chain 7 with its lockup latch::

    cell models: the netlist uses 157 cell types, 0 without a model
    scan flush: 16 chains, 736 shift cycles at 5.0 ns
    chain  0: 480 flops, 0 lockup, parity 0, 256 of 256 bits arrive
    chain  7: 479 flops, 1 lockup, parity 1, 257 of 257 bits arrive
    chain 15: 479 flops, 0 lockup, parity 1, 257 of 257 bits arrive
    scan flush: PASS, 16 chains

Broken netlist
--------------

In a copy of the netlist the ``SI`` nets of chain 3's flops at positions
100 and 200 were swapped, with ``scan_chains.txt`` left as stitched. The
flops from 100 to 199 then form a loop, and the chain from ``scan_in[3]``
is 100 flops short::

    chain  3: 479 flops, 0 lockup, parity 1, 125 of 257 bits arrive
      cycle 479: scan_out[3] is 0, expected 1
      scan_out[3] follows scan_in[3] after 379 cycles with parity 1
    error: chain 3: scan_out does not carry scan_in after 479 cycles

The other 15 chains pass, and the run ends with exit status 1.

Run times
=========

The times below are wall-clock times of the whole make target on this
machine, including the scripts.

==============  ======================  ========
Target          Design                  Time
==============  ======================  ========
``four-state``  RTL, five lanes         0.15 s
``scan-flush``  final netlist, 7,667    2.7 s
                flops, 8 macros
==============  ======================  ========

Open points
===========

``make four-state`` fails until ``vtx_last`` is gated as shown above. The
four-state check runs on the RTL only, and a run on the synthesized
netlist was not made. The flush covers shifting alone, not capture, and it
runs without delays, so the lockup latch's hold margin is left to the
timing of the shift mode.
