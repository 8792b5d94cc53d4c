=======================================
Equivalence of the netlist to the RTL
=======================================

.. sectnum::

CI proves the placed netlist equal to the RTL in two jobs: the placed
netlist against the synthesized one, register by register, and the
synthesized netlist against the RTL with the hints of its own synthesis
run. The first job passed from the start, in under a minute. The second
stayed undecided.

Cause
=====

The second job left 276 compare points open after its 20-minute bound.
210 were the lane registers behind the three products (``term_k``,
``term_d``, ``term_z`` and the votes behind them), which the RTL wrote out
by hand as radix-4 Booth digit sums. Synthesis does not read hand-written
products back into products; it re-associates the sums, and the proof
could not follow. The other 66 were the egress skid bits fed by the spy
FIFO read, whose 3-bit pointer has codes past the six entries, where the
RTL read is unknown.

Fix
===

The products are now plain signed multiplies followed by the arithmetic
shift, and the FIFO read is guarded against codes past its last entry.
The arithmetic was compared over all 2^31 operand pairs in a separate
harness against the Booth sums and against floor division, with no
difference. The bench and the mutation bars pass unchanged.

=======  ==================================  =========  ============  =================
Build    RTL                                 Placed     Placed cells  Synthesis job
                                             WNS (ps)
=======  ==================================  =========  ============  =================
b0       Booth products (``003e37d``)        +29.3      44,491        open, 276 points,
                                                                      1,206 s
b1       plain products (``d2e9869``)        +56.4      44,230        open, 66 points,
                                                                      873 s
b2       plain products, guarded FIFO read   +42.1      45,399        proved, 45 s
=======  ==================================  =========  ============  =================

Treating every RTL unknown as a free choice of the proof would also have
closed the 66 points, but it would let any unknown of the RTL pass, so the
read was guarded instead. CI's run at ``661ae41`` proved both jobs in
44 s.
