=================================================
KLODZKO-DVF displaced-vertex finder: interface
=================================================

.. sectnum::

The block ``dvf`` takes tracks on a valid/ready stream, votes each track
into a 32 ring x 32 phi x 4 z histogram of 8-bit saturating counts, and
sends the eight highest local maxima of each event on a second valid/ready
stream. An AXI4-Lite slave holds the configuration and the counters. This
document specifies everything that can be seen at the ports and registers,
fully enough to verify the block from.

Ports
=====

All ports are synchronous to ``clk`` except the AXI ports, which are
synchronous to ``ctl_clk``. The table below lists every port.

=================  =====  =====  ===========  =============================================
Port               Dir    Width  Clock        Function
=================  =====  =====  ===========  =============================================
``clk``            in     1      --           core clock, 1.12 GHz (892.8 ps), or 1.2 GHz
                                              (833.3 ps) in the release 1.2 grade
``ctl_clk``        in     1      --           control clock, ``clk`` divided by two
``rst_n``          in     1      --           core reset, active low, asynchronous assertion
``ctl_rst_n``      in     1      --           control reset, active low, asynchronous assertion
``trk_valid``      in     1      ``clk``      track beat offered
``trk_ready``      out    1      ``clk``      track beat accepted when both are high
``trk_data``       in     96     ``clk``      track parameters (section 3.1)
``trk_eoe``        in     1      ``clk``      end-of-event marker beat
``vtx_valid``      out    1      ``clk``      output word offered
``vtx_ready``      in     1      ``clk``      output word taken when both are high
``vtx_data``       out    32     ``clk``      vertex word or spy word (section 5)
``vtx_last``       out    1      ``clk``      last word of the event
``axi_awvalid``    in     1      ``ctl_clk``  write address valid
``axi_awready``    out    1      ``ctl_clk``  write address ready
``axi_awaddr``     in     12     ``ctl_clk``  write byte address
``axi_wvalid``     in     1      ``ctl_clk``  write data valid
``axi_wready``     out    1      ``ctl_clk``  write data ready
``axi_wdata``      in     32     ``ctl_clk``  write data
``axi_wstrb``      in     4      ``ctl_clk``  write byte strobes
``axi_bvalid``     out    1      ``ctl_clk``  write response valid
``axi_bready``     in     1      ``ctl_clk``  write response ready
``axi_bresp``      out    2      ``ctl_clk``  write response, always OKAY (0)
``axi_arvalid``    in     1      ``ctl_clk``  read address valid
``axi_arready``    out    1      ``ctl_clk``  read address ready
``axi_araddr``     in     12     ``ctl_clk``  read byte address
``axi_rvalid``     out    1      ``ctl_clk``  read data valid
``axi_rready``     in     1      ``ctl_clk``  read data ready
``axi_rdata``      out    32     ``ctl_clk``  read data
``axi_rresp``      out    2      ``ctl_clk``  read response, always OKAY (0)
``scan_en``        in     1      --           scan shift enable, 0 in the functional mode
``scan_mode``      in     1      --           scan test mode, 0 in the functional mode
``scan_in``        in     16     --           scan chain inputs
``scan_out``       out    16     --           scan chain outputs
=================  =====  =====  ===========  =============================================

Every handshake follows the AXI rules: a transfer happens at a rising edge
of the port's clock at which valid and ready are both high, and a valid
output stays high with stable data until it is taken. The block may raise
or lower its own ready outputs at any edge. In the functional mode
``scan_en`` and ``scan_mode`` must be held at 0, and ``scan_out`` is not
specified.

Clocks and resets
=================

``ctl_clk`` rises on every second rising edge of ``clk``. Chip integration
must deliver each ``ctl_clk`` edge within 40 ps of the coinciding ``clk``
edge at the pins.

Releases 1.0 and 1.1 run ``clk`` at 1.12 GHz (892.8 ps) and ``ctl_clk``
at 560 MHz (1785.6 ps). Release 1.2 is a faster grade of release 1.1: it
runs ``clk`` at 1.2 GHz (833.3 ps) and ``ctl_clk`` at 600 MHz
(1666.6 ps). Its ports, pins, register map and function, ``SAT_COUNT``
included, equal those of release 1.1, and every figure in cycles in this
specification holds for both grades. Release 1.3 is release 1.1 laid out
again for lower power and area, at the clocks of release 1.1. Its ports,
pins, register map and function equal those of release 1.1 too, and only
its timing views differ. Release 1.4 is release 1.3 with spare cells for
later metal-only changes, with the same ports, pins, register map,
function and clocks, its own timing views and a list of its spare cells.
Release 1.5 is release 1.4 repaired by a metal-only change, with the same
ports, pins, register map and clocks. Its function differs from that of
release 1.4 only in when ``trk_ready`` falls after ``ctl_rst_n``, as the
table below states. In releases 1.0 to 1.4 a beat that begins an event is
still taken up to the ``clk`` edge after ``ctl_clk`` edge 4, and that
event is processed with the reset values of the configuration. The
shift-mode timing views of release 1.5 carry the arc of ``scan_en``.

Each reset input may be asserted and released at any time. Inside the
block both edges pass through a two-stage synchronizer in every clock
domain that the reset affects, so the block sees a reset only at its
clock edges and no output changes between them. Let edge 1 be the first
rising edge after a reset input falls. The valid and ready outputs of
the domain are cleared at edge 3, and the logic behind them is reset at
edge 4. A transfer at edge 3 or earlier is taken as in normal operation,
and the reset then discards whatever it carried. The release passes the
same synchronizer, so the outputs may rise again from the third edge
after the reset input rises and the logic runs from the fourth. A reset
input must be held low for at least four edges of ``ctl_clk`` with both
clocks running.

Each reset acts on its own domain only, except that the AXI ready
outputs also stay low during a core reset, and a control reset closes the
track port to new events (table below). For the AXI readies ``rst_n`` has
a synchronizer of its own on ``ctl_clk``, so those readies fall at the
third ``ctl_clk`` edge after ``rst_n`` falls. With ``scan_mode`` at 1 the synchronizers are
bypassed for scan test, so each reset input acts on its domain directly.
The valid and ready outputs then clear at the first edge of their clock
after the reset input falls, and the release takes effect at the next
edge. A reset must then cover at least one edge of its clock. The block
otherwise works as in the functional mode while ``scan_en`` is 0.

================  ==========================================================
Reset             Effect of this reset alone
================  ==========================================================
``rst_n``         The ingress, lanes, arbiter, banks, scanner, ranker,
                  egress, the event number and every counter return to
                  their idle or zero state. ``vtx_valid`` falls at edge 3,
                  so a list in progress is cut without its last word.
                  Both histogram copies are then cleared in the 128
                  ``clk`` cycles from edge 4 after release, and
                  ``trk_ready`` stays low until the clearing ends, so it
                  can rise from edge 132. The track beats that follow
                  form events as usual, so the beats that remain of an
                  event cut by the reset, up to its end-of-event beat,
                  are taken as one event. The vertex list of the first
                  event after the reset carries the restart flag (section
                  5.1), so a receiver can discard it together with any
                  list cut before it. ``axi_awready``, ``axi_wready``
                  and ``axi_arready`` are low while the core is in reset.
                  An AXI access accepted before they fall completes
                  normally. The configuration registers keep their
                  values.
``ctl_rst_n``     The AXI slave and every configuration register return to
                  their reset values, so ``CTRL.enable`` clears. A
                  response not taken by edge 3 is withdrawn there, and an
                  access accepted at edges 1 to 3 leaves no lasting effect,
                  although its response can still appear before edge 3.
                  The AXI master is therefore expected to share this
                  reset. The track port gates the enable with the
                  synchronizer stage that clears the AXI outputs, so a
                  beat that begins an event is taken up to the ``clk``
                  edge after ``ctl_clk`` edge 2 and refused from edge 3,
                  ahead of the register reset at edge 4. An event that
                  has begun still takes its remaining tracks and its
                  end-of-event beat, and its list is sent well formed
                  with counts that are not specified. ``trk_ready`` then
                  stays low until ``CTRL.enable`` is set again, so no
                  event begins with the reset values.
================  ==========================================================

Track input
===========

Track word
----------

A beat with ``trk_eoe`` low carries one track. Each field is a two's
complement integer in units of its least significant bit. Bits 95 to 66
are ignored.

==============  ========  =====  ================================================
Field           Bits      Width  Meaning
==============  ========  =====  ================================================
``kappa``       14:0      15     signed curvature
``phi0``        26:15     12     azimuth at the point of closest approach
``d0``          39:27     13     transverse impact parameter
``z0``          51:40     12     longitudinal position at closest approach
``tanl``        65:52     14     tan lambda
==============  ========  =====  ================================================

A beat with ``trk_eoe`` high carries no track, and its data bits are
ignored. It closes the current event. An event is the sequence of track
beats since the previous end-of-event beat, and may be empty. Events are
processed and reported in arrival order.

Rasterization
-------------

Each track is stepped over the 32 rings ``r`` = 0 to 31. Ring ``r`` uses
three unsigned 16-bit constants from the radius table: ``A[r]`` (the
curvature term, nominally r/2), ``B[r]`` (the impact-parameter term,
nominally 1/r) and ``C[r]`` (the tan lambda term, nominally r), each scaled
by 2^16. All divisions below are by powers of two and round toward minus
infinity (an arithmetic right shift), so every result is exact in integers.

.. code-block:: text

   term_k  = floor(kappa * A[r] / 65536)
   term_d  = floor(d0    * B[r] / 65536)
   term_z  = floor(tanl  * C[r] / 65536)
   phi     = phi0 - term_k - term_d
   z       = z0 + term_z
   phi_bin = floor((phi - PHI_BINNING.origin) / 2^PHI_BINNING.shift)
   z_bin   = floor((z   - Z_BINNING.origin)   / 2^Z_BINNING.shift)

The origins are signed 16-bit values and the shifts lie between 0 and 15.
The intermediate values need at most 18 bits. The point is in the sector
when 0 <= ``phi_bin`` <= 31 and 0 <= ``z_bin`` <= 3. A point in the sector
adds one to the count of bin (``z_bin``, ``r``, ``phi_bin``). A point
outside the sector is dropped and counted in ``DROP_COUNT``. Every track
therefore makes exactly 32 points, each either a vote or a drop.

Histogram
---------

The histogram has 4096 bins. A bin's index is {z[1:0], ring[4:0],
phi[4:0]}, so the index is ``z * 1024 + ring * 32 + phi``. Every count is
8 bits and saturates at 255, and a vote on a bin at 255 is counted in
``SAT_COUNT`` (section 6.2). All counts are zero when an event begins. The
final counts of an event do not depend on the order in which its votes
are applied.

Vertex selection
================

Local-maximum rule
------------------

The neighbours of a bin are the eight bins around it in the same z slice,
at ring and phi offsets of -1, 0 and +1. A neighbour outside the 32 x 32
plane counts as zero, so phi does not wrap. A bin is a vertex when all of
the following hold:

- its count is not zero,
- its count is at or above ``THRESHOLD``,
- its count is at or above the count of each of its eight neighbours,
- its count is strictly above the count of each neighbour with a lower bin
  index, that is (ring - 1, phi - 1), (ring - 1, phi), (ring - 1, phi + 1)
  and (ring, phi - 1).

Two adjacent bins are therefore never both vertices, and a plateau of equal
counts yields only its bin of lowest index.

Ranking
-------

The vertex list of an event holds the eight vertices with the highest
counts, or all of them where there are fewer. Where counts are equal, the
lower bin index ranks higher. The list is sent in rank order, highest
first.

Vertex output
=============

Vertex word
-----------

Every event that is not in spy mode sends its vertex list, one word per
vertex, with ``vtx_last`` high on the final word. An event with no vertex
sends one word with the no-vertex flag set, also with ``vtx_last`` high. So
every event ends with exactly one word that has ``vtx_last`` set.

=========  ======  ============================================================
Field      Bits    Meaning
=========  ======  ============================================================
bin        11:0    bin index {z[1:0], ring[4:0], phi[4:0]}; 0 in a no-vertex word
count      19:12   count of the bin; 0 in a no-vertex word
event      27:20   low eight bits of the event number
none       28      1 in a no-vertex word, else 0
restart    29      1 in every word of the first event after a core reset
reserved   31:30   always 0
=========  ======  ============================================================

The event number is 0 for the first event after a core reset and
increases by one for each event, empty events included. The restart flag
marks the list of that first event, whose tracks may be the remainder of
an event cut by the reset. A spy word has no spare bit, so where that
first event is in spy mode no word carries the flag.

Spy mode
--------

An event processed in spy mode sends its whole histogram instead of its
vertex list. It sends 1024 words in order, word ``k`` holding the counts of
bins ``4k`` to ``4k + 3``, and ``vtx_last`` is high on word 1023 only.

=========  ======  =================================
Field      Bits    Meaning
=========  ======  =================================
count 0    7:0     count of bin 4k
count 1    15:8    count of bin 4k + 1
count 2    23:16   count of bin 4k + 2
count 3    31:24   count of bin 4k + 3
=========  ======  =================================

Registers
=========

Access
------

The AXI4-Lite slave decodes ``axi_awaddr`` and ``axi_araddr`` bits 11 to 2.
Bits 1 and 0 are ignored. A write needs both its address and its data,
which the slave accepts at the same edge. ``axi_wstrb`` selects the bytes
that a write changes. Every response is OKAY. A read of an unused address
returns 0, and a write to an unused address or a read-only register has no
effect.

The slave accepts one request at a time. It chooses the next request at a
``ctl_clk`` edge at which it is free, a write whose address and data are
both valid ahead of a read, and accepts it at the next edge. A read chosen
alone is therefore accepted even where a write has become complete by that
edge. A read returns the register as it stands at the ``ctl_clk`` edge
after the read is accepted, so a read accepted after a write returns the
written value. The slave can accept the next request before the last
response is taken, with up to three responses of a channel waiting, and
answers each channel in request order.

Register map
------------

The table below lists the registers. Bits not named read as 0. Every
read-write register resets to 0 with ``ctl_rst_n``. Every counter counts
modulo 2^32. The counters, ``FILL_LAST`` and ``FILL_MAX`` reset to 0 with
``rst_n`` and are not changed by ``ctl_rst_n``.

=======================  =====  ====  ===============================================
Register                 Addr   Type  Fields
=======================  =====  ====  ===============================================
``CTRL``                 0x000  rw    [0] ``enable``: accept new events;
                                      [1] ``spy``: send histograms instead of lists
``THRESHOLD``            0x004  rw    [7:0] least count of a vertex
``PHI_BINNING``          0x008  rw    [15:0] ``origin`` (signed); [19:16] ``shift``
``Z_BINNING``            0x00C  rw    [15:0] ``origin`` (signed); [19:16] ``shift``
``STATUS``               0x010  ro    [0] ``idle``: no accepted event is still filling
``EVENT_COUNT``          0x040  ro    events closed (end-of-event beats processed)
``TRACK_COUNT``          0x044  ro    track beats accepted
``VOTE_COUNT``           0x048  ro    votes written into the histogram
``DROP_COUNT``           0x04C  ro    points outside the sector
``STALL_COUNT``          0x050  ro    lane cycles lost to a bank conflict
``FILL_LAST``            0x054  ro    fill time of the last event, in ``clk`` cycles
``FILL_MAX``             0x058  ro    longest fill time since ``rst_n``
``SAT_COUNT``            0x05C  ro    votes on a bin that already held 255
                                      (release 1.1)
``RADIUS_KD[r]``         0x100  rw    [15:0] ``A[r]``; [31:16] ``B[r]``;
                         + 4r         for r = 0 to 31
``RADIUS_T[r]``          0x180  rw    [15:0] ``C[r]``; for r = 0 to 31
                         + 4r
=======================  =====  ====  ===============================================

``STATUS.idle`` is 1 when no track beat is held in the block, no event
has begun at the track port without its end-of-event beat, every vote has
been written, and the last event has passed its copy swap. It is set
during a core reset. A read of ``STATUS`` that is issued after the
response to the write that clears ``CTRL.enable`` sees every beat that
was accepted before the enable took effect. To change the radius
constants, the binning or the threshold between events, software clears
``CTRL.enable``, waits until ``STATUS.idle`` reads 1, writes the
registers and sets ``CTRL.enable`` again. Every event accepted after that
is exact.

``STALL_COUNT`` adds, in each ``clk`` cycle, the number of lanes that hold
a vote that the arbiter does not take in that cycle. Its value depends on
the arbitration and is not predicted by the reference model.

``SAT_COUNT`` adds, in each ``clk`` cycle, the number of votes written
into the histogram in that cycle whose bin already held 255. Such a vote
leaves the count at 255 and is counted in ``VOTE_COUNT`` as well, at the
same ``clk`` edge. The count that a vote finds includes every earlier vote
of the event, also one that has not yet been written back to the same
histogram word (section 7). For an event that is neither cut by a core
reset nor in flight across a control reset, in list mode and in spy mode
alike, ``SAT_COUNT`` grows by

.. code-block:: text

   sum over the 4096 bins b of max(0, votes[b] - 255)

where ``votes[b]`` is the number of the event's votes on bin ``b``.
``VOTE_COUNT`` grows by the sum of ``votes[b]`` over the same event.
``SAT_COUNT`` was added in release 1.1. In release 1.0 the word at 0x05C
is unused and reads 0.

The fill time of an event counts the ``clk`` cycles from the edge at which
its first track enters a lane to the edge at which its last vote is
written into the histogram. An event with no vote has a fill time of 0.

Ordering and conflicts
======================

The following table states the outcome wherever requests meet on one
address or resource.

======================================  ==========================================
Case                                    Outcome
======================================  ==========================================
Two lanes with votes for one bank in    The arbiter takes one, in round-robin
one cycle                               order, and the other lane waits. Counts
                                        are exact; only ``STALL_COUNT`` and the
                                        fill time depend on the order.
Votes on one bin or one histogram       Each vote sees the result of every
word in successive cycles               earlier vote, at any distance. Counts
                                        are exact.
AXI read and write of one register      At a ``ctl_clk`` edge at which the slave
at one edge                             is free, a write whose address and data
                                        are both valid is chosen ahead of the
                                        read and accepted at the next edge. The
                                        read, accepted after it, returns the
                                        written value. A read chosen alone is
                                        accepted first.
Write to ``RADIUS_*``, ``*_BINNING``    Takes effect at an unspecified point.
while an event is being filled          That event's counts are not specified,
                                        and its list stays well formed. Write
                                        these registers between events.
Write to ``THRESHOLD`` or ``CTRL.spy``  Each event uses the values in force
                                        when its filling ends (its copy swap).
                                        An event whose end-of-event beat is
                                        accepted after the ``clk`` edge at which
                                        the write is accepted uses the new
                                        value.
Write to ``CTRL.enable``                Sampled only between events. After the
                                        write that clears it is accepted, a
                                        beat that begins an event is taken up
                                        to the third ``clk`` edge and refused
                                        from the fourth. The event in progress
                                        finishes, and the end-of-event beat
                                        that closes it lowers ``trk_ready`` at
                                        its own edge.
``rst_n`` during an event               See section 2. The list in progress
                                        is cut, and the counts of events
                                        accepted after the reset are exact.
                                        The list of the first event after the
                                        reset carries the restart flag.
Counter read and ``rst_n``              A read accepted before the AXI
                                        readies fall is answered, with either
                                        the counter's value before the reset
                                        or 0.
``ctl_rst_n`` during an event           See section 2. The event finishes
                                        with a well-formed list or spy dump.
======================================  ==========================================

Throughput
==========

A track makes 32 points, and each of the four banks takes one vote a
cycle. With ``LANES`` lanes and the votes spread evenly over the banks, an
event of N tracks therefore fills in about 32 N / min(``LANES``, 4) cycles
plus the pipeline depth. Scanning and clearing take 128 cycles and overlap
the next event's filling. The block sustains one 48-track event every 672
cycles. An event whose votes fall into two banks stalls the input and
takes longer, and its results stay exact. In spy mode each event takes at
least 1024 cycles at the output.

The filling of an event ends at the later of the edge at which its
end-of-event beat is accepted and the edge at which its last point is
written into the histogram or dropped, one edge before ``VOTE_COUNT`` or
``DROP_COUNT`` counts it. With ``vtx_ready`` high, the first word of a
list is offered (``vtx_valid`` high with it) by the later of two edges:
the 156th ``clk`` edge after the filling ends, and the 153rd after the
first word of the previous list or the last word of a previous spy dump
was offered. The 156 cycles are the 128-cycle scan and 28 cycles of
barrier, pipeline, ranker merge and output.
