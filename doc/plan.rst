================================================
KLODZKO-DVF displaced-vertex finder: design plan
================================================

.. sectnum::

Design overview
===============

The block ``dvf`` finds displaced vertices for one azimuthal sector of a
Level-1 track trigger. Each track from the track finder is stepped over 32
programmed radii, and every point votes into one bin of a 32 ring x 32 phi
x 4 z histogram of 8-bit saturating counts. When an event ends, the
histogram is scanned for local maxima and the eight highest are sent out.
Two copies of the histogram alternate, so one event fills while the
previous one is scanned and cleared.

What the block does at its ports and registers is specified in
*KLODZKO-DVF displaced-vertex finder: interface*, called the interface
specification below. This document specifies how the block is built.

The block is one flat ASAP7 hard macro. The top module, the hard macro and
the single sign-off level are all named ``dvf``. The block runs at
1.12 GHz (892.8 ps) at the SS corner (0.63 V, 100 C), with hold also
closed at FF. It contains eight ``fakeregfile_128x64`` two-port SRAMs and
a planned 50,000 placed standard cells.

Data flows from west to east. The track ingress takes tracks at the west
pins and hands them in arrival order to ``LANES`` rasterizer lanes (4
planned, 3 to 5 allowed), each of which produces one point per cycle. The
bank arbiter grants one vote per bank per cycle, and a two-stage crossbar
carries the votes to four accumulator banks, which update the fill copy
in a read-modify-write pipeline. At the copy swap the readout scans the
filled copy, ranks the local maxima, sends the list on the east pins and
clears the copy behind the scan. The AXI4-Lite slave and the
configuration registers form the control domain at the south-west corner.

Clocking
========

``ctl_clk`` is the chip clock generator's divide-by-two of ``clk``,
delivered on its own pin and rising on every second rising edge of
``clk``. The two clocks are timed together as synchronous clocks. Signals
between the domains leave from registers and need no synchronizer, and
the crossing check lists the pair as related clocks. The clocks in each
mode are listed in the following table.

=============  =====  =========  ==========================================
Clock          Mode   Period     Source
=============  =====  =========  ==========================================
``clk``        func   892.8 ps   pin, 1.12 GHz
``ctl_clk``    func   1785.6 ps  pin, 560 MHz, ``clk`` divided by two
both           shift  5 ns       pins, 200 MHz, ``scan_mode`` held
                                 at 1, ``scan_en`` too before
                                 release 1.5
=============  =====  =========  ==========================================

In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0. The
constraints are kept by mode in ``constraints/dvf_func.sdc`` and
``constraints/dvf_shift.sdc``.

Chip integration must deliver each ``ctl_clk`` edge within 40 ps of the
coinciding ``clk`` edge at the pins. That offset is added as uncertainty
between the two clocks, for setup and hold, in both modes. The resulting
uncertainties are given below.

=================================  =====  =====
Paths                              Setup  Hold
=================================  =====  =====
within ``clk`` or ``ctl_clk``      25 ps  10 ps
between ``clk`` and ``ctl_clk``    65 ps  50 ps
=================================  =====  =====

A path between the domains is captured one ``clk`` period after its
launch at worst, so it has 892.8 - 65 = 827.8 ps.

The clock trees have the following structure:

- The ``clk`` tree is built with bounded skew. Registers on port paths are
  kept close to the mean clock arrival, from which the port budgets count
  (section 6.1).
- The SRAM clock pins (``rclk``, ``wclk``) are tapped about 60 ps ahead of
  their bank's registers. This gives the read path that time and covers
  most of the 50 ps hold at the macro inputs, which would otherwise need
  several hold buffers on each address, data and enable input.
- The ``ctl_clk`` tree is balanced to the ``clk`` tree within the 40 ps
  offset.
- Whole units (each lane, the scanner, the ranker) have their own clock
  gate, instantiated through ``dvf_clock_gate`` (``ICGx1_ASAP7_75t_L``).
  Elsewhere synthesis infers clock gates from register enables. Every
  clock gate has its test enable on ``scan_en``.

Resets
======

Each clock domain has its own reset, and either can be asserted while the
other domain runs. The port-visible effect is specified in the interface
specification, section 2. The effect inside the block is given in the
following table.

=============  ==============  ========================================  ===========================
Reset          Synchronizer    Logic reset                               Logic kept
=============  ==============  ========================================  ===========================
``rst_n``      ``u_core_rst``  ingress, lanes, arbiter, bank pipelines,  configuration registers,
               on ``clk``,     event controller, readout, counters,      AXI slave
               a copy on       AXI readies
               ``ctl_clk``
``ctl_rst_n``  ``u_ctl_rst``   AXI slave, configuration registers        all ``clk`` logic, both
               on ``ctl_clk``  (``CTRL.enable`` clears)                  histogram copies, counters
=============  ==============  ========================================  ===========================

After ``rst_n`` is released, the event controller writes zero to both
copies of every bank for 128 cycles, because the SRAM contents are
unknown. ``trk_ready`` stays low until that clear ends. While the core is
in reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are held
low as well. After ``ctl_rst_n``, the event in flight still completes. The ingress
samples ``CTRL.enable`` only between events, and the event controller
takes its own copies of ``CTRL.spy`` and ``THRESHOLD`` at each copy swap.
The list of the first event after a core reset carries the restart flag,
because its tracks may be the rest of an event that the reset cut. In spy
mode that event's words carry no flag.

The reset scheme follows these rules:

- Each reset pin passes a two-flop synchronizer (``dvf_reset_sync``) in
  every domain that it affects, for assertion and release alike, so that
  no output of the block changes between clock edges. In test mode
  (``scan_mode`` at 1) the synchronizer passes its pin straight through.
- Every other register uses a synchronous reset or none, because no ASAP7
  scan flop has an asynchronous reset.
- Every ready and valid output comes straight from its register. The
  synchronizer's second stage clears these registers at the third edge
  after the pin falls, and a third stage resets the logic behind them one
  edge later, so a transfer taken at the last high edge still finds that
  logic running.
- The enable of every clock gate instantiated through ``dvf_clock_gate`` is
  forced on while its domain is in reset, so the registers behind it see
  the reset edges.

Units and pipeline
==================

Units
-----

The units are listed below with their first estimate of synthesized
cells. Scanner, ranker and egress are grouped under ``dvf_readout``. The
SRAMs, clock gates and reset synchronizers sit behind the wrappers
``dvf_sram_2p``, ``dvf_clock_gate`` and ``dvf_reset_sync``.

==================  ====================  ==========  ==============================================
Unit                Module                Cells       Function
==================  ====================  ==========  ==============================================
Track ingress       ``dvf_ingress``       700         input register, 4-entry FIFO, dispatch in
                                                      arrival order, end-of-event barrier
Rasterizer lane     ``dvf_lane``          2,700 each  radius stepping, constant select, three
                                                      multiplies, binning, sector test, output
                                                      register
Radius table        ``dvf_radius_table``  2,200       constants of 32 radii, binning, threshold,
                                                      ``CTRL`` (control domain)
Bank arbiter        ``dvf_arbiter``       1,400       round-robin grant, two-stage crossbar
Accumulator bank    ``dvf_bank``          1,100 each  two SRAM copies, update pipeline, clear
Peak scanner        ``dvf_scanner``       6,500       tile read, line buffer, local maxima
Peak ranker         ``dvf_ranker``        2,500       four partial top-eight lists and merge
Vertex egress       ``dvf_egress``        900         output register, list framing, spy words
Event controller    ``dvf_event_ctrl``    450         copy swap, initial clear, fill time
AXI and counters    ``dvf_axi_slave``     1,500       AXI4-Lite, register decode, counters
                    ``dvf_counters``
==================  ====================  ==========  ==============================================

Vote path
---------

A vote passes the stages below. Each row is one register stage.

=====  ==========  ==========================================================
Stage  Unit        Operation
=====  ==========  ==========================================================
L1     lane        radius step, 32:1 select of ``A[r]``, ``B[r]``, ``C[r]``
L2     lane        three 16 x 16 multiplies
L3     lane        floor shifts, sums, binning, sector test
L4     lane        two-entry output register, presents the vote
X1     crossbar    granted vote registered beside the lanes
X2     crossbar    vote registered at its bank
A      bank        vote registered, read address to the fill copy, address
                   compares with the votes in B and C
B      bank        read word arrives, word select, byte select, saturating
                   increment, byte merge
C      bank        whole word written to the fill copy
D      bank        word and address written one cycle earlier
=====  ==========  ==========================================================

The arbiter sits beside the lanes. It decodes the bank of every presented
vote as {ring[0], phi[0]} and grants one vote per bank per cycle in
round-robin order, and the losing lanes wait. The grant loads only the
lanes' two-entry output registers, so the advance of each lane pipeline
is itself registered. The crossbar carries the word address
{ring[4:1], z, phi[4]} and the byte lane phi[3:1].

The compares against the votes in B and C are made in stage A and
registered. In stage B the word select takes the SRAM word, the word in C
(one slot earlier) or the word in D (two slots earlier), the most recent
match winning. The one-cycle loop is therefore C, 3:1 word select, 8:1
byte select, 8-bit saturating increment, byte merge, C.

A vote two slots behind another on the same word would read that word at
the edge where it is written, which the macro leaves undefined. The bank
drops the read enable in that case and takes the word from D. Whole words
are written with every mask bit set, so votes on different bins of one
word need no stall.

Readout
-------

The scanner reads one word from each bank per cycle, 256 bits in all. The
word address is {k, z, h}, where k is ring[4:1] and h is phi[4], and the
scan walks z slowest, then k, then h, in 128 reads. One address gives a
tile of rings 2k and 2k + 1 by phi 16h to 16h + 15 in one z slice. Bin
(ring 2k + r0, phi 16h + 2j + p0) is byte j of bank 2 r0 + p0. The read
data is registered in the bank and reaches the scanner two cycles after
the read. Zero is written behind the read, never to an address at the
edge where it is read.

Because z is the slowest index, the line buffer holds one slice only,
about three rings of 32 counts. A ring pair is evaluated once the rings on
both sides of it are present. The local-maximum and threshold tests of the
interface specification, section 4.1, are made for 32 bins per cycle
against the per-event threshold. Two adjacent bins are never both
vertices, so a tile yields at most eight candidates.

The ranker keeps four partial top-eight lists that take the candidates in
turn, so that no one-cycle loop holds more than one compare-and-swap
level. The lists are merged once the scan ends, with ties going to the
lower bin index.

The egress output register sits beside the east pins. ``vtx_ready`` drives
its load enable through one gate, with a two-entry skid buffer behind it,
so each word is sent exactly once at full rate. The egress adds the event
number, the no-vertex flag and ``vtx_last``. In spy mode the serializer
sends the 1024 words of the interface specification, section 5.2. It
holds the two tiles of a ring pair and sends their 64 counts in bin-index
order, and the scan waits for the output.

Event control
-------------

The ingress reports the end of an event once all its tracks are
dispatched and every lane, the arbiter and the banks are idle. When that
event is done and the readout is idle, the event controller swaps the
copies at one edge. It flips the fill copy, starts the scan, takes the
event's copies of ``CTRL.spy``, ``THRESHOLD`` and the event number, and
opens the new fill copy. The fill time is counted from the event's first
dispatch into a lane to its last histogram write.

Memories
========

Eight ``fakeregfile_128x64`` macros hold the histogram, two copies per
bank, each behind the wrapper ``dvf_sram_2p``. Both ports are clocked by
``clk``. The macro figures used in this plan are listed below.

=========================  ================================================
Item                       Value
=========================  ================================================
Size                       8.36 x 33.6 um
Pins                       signal pins on M4 along the left edge, M4 power straps
Liberty corners            typical only
Clock to read data         218 ps, 240 ps with the 10% derate
Setup and hold             50 ps
=========================  ================================================

The read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) samples
its address at an edge and gives the word during the next cycle. The write
port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``) has its mask
``wmask_in`` tied to all ones. Sign-off adds the 10% derate because the
Liberty model is typical only, and every figure that rests on this model
is an estimate.

The kit ships no usable simulation model, so the project's own model
(``sim/fakeregfile_128x64.sv``) has exactly the LEF's pins. It raises an
error when a read and a write of one address meet at one edge, and when an
address or enable is unknown at an edge.

Main sizes and margins
======================

Port budgets
------------

Every data and valid input is captured in a register beside its pin, and
every output comes from one. The budget inside the block counts from the
mean clock arrival at the registers and applies to both directions of
each interface. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output drives 4 fF.

=============================  ===========  ===================  ========
Ports                          Clock        Sum                  Inside
=============================  ===========  ===================  ========
``trk_*``, west                ``clk``      892.8 - 400 - 25     468 ps
``vtx_*``, east                ``clk``      892.8 - 490 - 25     378 ps
``axi_*``, south               ``ctl_clk``  1785.6 - 700 - 25    1060 ps
=============================  ===========  ===================  ========

For ``vtx_ready``, ``axi_bready`` and ``axi_rready`` the budget covers one
gate and the load enables of the output register and its skid buffer. The
clear of ``axi_awready``, ``axi_wready`` and ``axi_arready`` by the core
reset takes ``rst_n`` through a second synchronizer on ``ctl_clk``
(``u_core_rst_ctl``). A clear from the ``clk`` synchronizer would leave
only 892.8 - 700 - 65 = 128 ps, because a ``clk`` launch can come half a
``ctl_clk`` period before the capturing edge.

Hold margin
-----------

Flat timing at the chip reads hold inside a block a few picoseconds worse
than the block alone, so the block keeps 10 ps of hold slack at FF, both
in sign-off and with the chip's buses on the reserved M7 tracks. The tree
and routing stages repair to 10 ps on their estimates. The ECO stage on
the routed layout repairs to 13 ps on its own extraction with the buses,
because that extraction read about 1 ps more than sign-off's on trial
builds, and keeps 5 ps of setup at SS.

Update loop
-----------

The update loop in stage B starts at the SRAM output. Its budget is
derived below without the 60 ps early tap of the SRAM clock, which is
kept as margin.

========================================  ========  =========
Step                                      ps        Remaining
========================================  ========  =========
core period                                         892.8
setup uncertainty                         -25.0     867.8
on-chip variation, 5% of the period       -44.6     823.2
macro clock to data, 218 + 10%            -239.8    583.4
register setup, scan flop at SS           -30       553
========================================  ========  =========

About 550 ps are left for the wire, the word select, the byte select, the
increment and the merge. The register-to-register loop without the SRAM
has the whole period less the uncertainty and variation.

Fill time
---------

A 48-track event makes 48 x 32 = 1,536 votes. The event period is 24
bunch crossings at 40 MHz, and one crossing (25 ns) is 28 ``clk`` cycles,
so the target is 24 x 28 = 672 cycles. The estimates are given below. The
planning figures come from a statistical model of random 48-track events
with curvature and impact-parameter spread and a plain stall-on-conflict
arbiter.

=======  ===================  ===================  =======================
LANES    No conflict          Planning model       Event interval,
                                                   fill + 15 barrier
=======  ===================  ===================  =======================
3        1,536 / 3 = 512      560 to 580           575 to 595
4        1,536 / 4 = 384      465 mean, 495 worst  510 worst
5        1,536 / 4 = 384      not modelled
=======  ===================  ===================  =======================

Each of the four banks takes one vote a cycle, so no number of lanes
fills 1,536 votes in fewer than 384 cycles. The end-of-event barrier adds
the pipeline depth, about 15 cycles, to the interval but not to the fill
time. An adversarial event that loads only two banks takes about
1,536 / 2 = 768 cycles. It stalls the input, and its results stay exact.
Two banks is the worst case, because each lane steps the rings in order,
so its points alternate ring parity. The scan and
clear take 128 cycles, and the barrier, scan pipeline, ranker merge and
output 28 more, all under the next event's fill. The first word of a list
therefore leaves 156 cycles after the fill ends, and the readout starts
an event no sooner than 153 cycles after the one before.

Cell count
----------

The units sum to about 31,350 cells at four lanes. Placement repair, hold
buffers and the clock tree are expected to add about 30%, which gives
about 40,800 placed cells. Each lane adds about 2,700 x 1.3 = 3,500 placed
cells. After the first synthesis ``LANES`` is set within 3 to 5 to come
nearest the planned 50,000 placed cells, provided the longest fill stays
under 672 cycles. If the count stays far from 50,000, the planned size is
corrected, and no logic is added to reach it.

Outline
-------

The core is a 3:2 rectangle, wider than tall, at 54% starting utilization
of cells and macros together. It is derived as follows.

=============================================  ===========
Quantity                                       Value
=============================================  ===========
standard cells, planned size                   6,000 um2
macros, 8 x 8.36 x 33.6                        2,247 um2
cells and macros                               8,247 um2
core area, 8,247 / 0.54                        15,272 um2
core height, (15,272 / 1.5) ^ 0.5              100.9 um
core width, 1.5 x 100.9                        151.4 um
=============================================  ===========

The core is therefore about 151 x 101 um. Section 11 gives the outline
of the frozen RTL, 149.04 x 99.36 um.

Floorplan
=========

Regions
-------

The floorplan follows the west-to-east data flow. The regions are given
below for the 151 x 101 um core.

=================  ==============  ===============================================
Region             Size (um)       Contents
=================  ==============  ===============================================
west               45 x 101        ingress, lanes and arbiter, with the radius
                                   table and AXI slave at the south-west
north bank pairs   62 x 33.6       two banks, flush with the north edge
middle band        62 x 34         scanner and line buffer
south bank pairs   62 x 33.6       two banks, flush with the south edge
east               44 x 101        ranker and vertex egress
=================  ==============  ===============================================

Each bank's two macros stand side by side, one of them mirrored, with
their pin edges facing a shared channel of about 14 um. The channel holds
the bank's update pipeline and the hold buffers, so a bank pair is about
8.4 + 14 + 8.4 = 31 um wide. The macros are flush with the core edge, so
no short rows form beside them.

Pins
----

The pins are placed as follows.

======================  ======  ================================================  ====
Ports                   Edge    Position                                          Pins
======================  ======  ================================================  ====
``trk_*``               west    beside the ingress                                99
``vtx_*``               east    beside the egress                                 35
``axi_*``               south   below the AXI slave at the south-west             106
clocks and resets       south   just west of the south bank pairs                 4
``scan_*``              north   spread along the edge, partly over the north      34
                                bank pairs
======================  ======  ================================================  ====

Routing layers
--------------

Signal routing uses M2 to M7. M1 carries only cell pins and rails, and M8
and M9 carry power. The crossbar and the scanner buses run on M4 to M6 and
on the M7 tracks that stay free.

Every third M7 track over the whole block is kept for the chip's
inter-sector buses. At the 64 nm M7 pitch this is about 790 tracks across
the core. In the block's own database these tracks carry routing
blockages. The hand-off LEF obstructs M7 over the whole block except the
reserved tracks, so the chip's router can use exactly those tracks.

Every M7 track left to the block therefore lies beside a bus wire in the
chip. Extraction gives about 0.14 fF/um of coupling to it, which counts
twice when the bus switches against the block's wire and not at all when
it switches with it. Clock nets are routed on M4 to M6 only, and the
routing stage's estimate adds twice that coupling to M7, so repair sees
it. A copy of the routed block is extracted with a wire on every reserved
track, setup is timed with the couplings to them doubled and hold without
them, and the hand-off timing views are written from the same copies.

Power grid
----------

The power grid has M1 and M2 rails along the rows, M5 and M6 straps, and
an M8 and M9 mesh that carries the block's power pins. The via stacks
from M6 to M8 avoid the reserved M7 tracks. The M4 straps of each macro
are joined by M5 straps.

Power and IR drop
=================

Static IR drop must stay within 3% per rail. The block is one level, so
the whole figure applies to it. Power is computed with the activity of the
sustained testbench run.

The specification assumes 2.5 mW per SRAM at full rate, 20 mW for the
eight. The kit's macro Liberty charges 4 x 1.345 pJ per cycle from its
placeholder power tables, about 6.0 mW per macro at 1.12 GHz. Power and
drop are therefore computed with a run-time copy of the macro Liberty
without its power tables, and the specification's 2.5 mW is the only macro
power. Every power and drop figure is an estimate for that reason.

Verification and sign-off
=========================

Testbench
---------

The interface specification and a bit-exact reference model come before
the RTL. The model is written in Python (``model/``) and generates the
test cases (configuration, tracks, expected vertex words and spy dumps)
into ``tests/cases/``. The self-checking testbench (``tb/``) is written
from the interface specification and checks every word. Its runs are
selected by name (``test=NAME``) and are listed below. All of them
together take under 40 seconds.

========================  ===========================================================
Run                       Stimulus and check
========================  ===========================================================
``random``                random events and configuration, random stalls on both
                          streams
``workload``              48-track events back to back, prints ``FIGURE
                          fill_cycles`` (longest fill) and ``FIGURE event_cycles``
                          (mean interval between copy swaps), and from
                          ``FILL_LAST`` polled during the run the least and mean
                          fill and the number of events measured
``spy``                   spy mode, every bin of each event compared with the model
``r1``                    votes on one word at distances 1, 2 and 3, same and
                          different bytes, checked bin by bin in spy mode
``resets``                each reset alone, before an edge with a transfer offered
                          on every port, after track 20 of a 48-track event and
                          during a spy dump, then an access in the first cycle
                          after release
``axi``                   every register, byte strobes, read and write at one edge,
                          random stalls on the response channels
``corner``                saturation, empty events, plateaus and ties, bins at the
                          plane's edges, points outside the sector, and the
                          two-bank event on its own, which prints its fill time
                          and whether its list stayed exact
``peaks``                 dense local maxima in every tile of the plane
``binning``               binning origins and shifts, checked bin by bin in spy mode
``scan``                  resets with ``scan_mode`` at 1, which bypasses the
                          synchronizers
``reset_timing``          each reset alone asserted and released at several points
                          inside a period with traffic on every port, outputs
                          changing only at edges of their clock and low from the
                          third edge
``counter_read_reset``    counter reads accepted around a core reset, with the
                          response stalled, one response each with the old value
                          or 0
``enable_gap``            the enable cleared during an event, by a write and by
                          ``ctl_rst_n``, with the next event's beats right behind
                          the end-of-event beat, then ``STATUS.idle``, new
                          constants and an exact list
``restart``               ``rst_n`` after track 20 of 48, the rest sent afterwards
                          as one event with the restart flag
``idle_window``           ``STATUS`` and ``VOTE_COUNT`` read in turn from before the
                          end-of-event beat of four workload events, idle 0 while a
                          later count is short and 1 once it is final
``held_responses``        a write and a read response held with ``axi_bready`` and
                          ``axi_rready`` low while each reset alone falls at four
                          points of the ``clk`` period, checked at every
                          ``ctl_clk`` edge: withdrawn at edge 3 by ``ctl_rst_n``,
                          kept with their data through ``rst_n``
========================  ===========================================================

Every word and response must arrive exactly once. The macro model's
collision error is active in every run, and so is the check that every
valid and ready output changes only at an edge of its clock. Sign-off
allows at most 12 bench entries, so seven runs share three entries
(``test=resets,held_responses``, ``test=reset_timing,counter_read_reset``
and ``test=enable_gap,restart,idle_window``), each run starting from its
own power-up.

Sign-off
--------

Sign-off is ``signoff run signoff/dvf.toml`` on the one level, in both
modes at SS, TT and FF. The limits stand in ``signoff/dvf.limits.toml``,
and a target not yet met stands in ``signoff/pending`` with its figure.
The goal ``bench_fill_cycles`` holds the workload's fill time to 672
cycles. CI runs the sign-off groups ``lock``, ``design`` and ``bench``,
the flow through global placement with an equivalence check of its last
netlist, the early sign-off on the placed database, and the floorplan
check.

The project's own scripts cover the targets that the sign-off command
does not measure. They are listed below.

==============================  ==========================================================
Script                          Passes when
==============================  ==========================================================
scan flush                      a pattern shifted through each of the 16 chains arrives
four-state check after reset    no control output is unknown after reset
update-loop timing              every bank loop path closes at 1.12 GHz, with no exception
fill time                       ``FIGURE fill_cycles`` is reported against 672 cycles
utilization, skew, insertion    54% at the floorplan, ``ctl_clk`` insertion within 40 ps
                                of ``clk``, SRAM clock taps early
SLVT share                      at most 35% of the cells
M7 reservation                  no routed wire on a reserved track, and the LEF leaves
                                exactly the reserved tracks open
bus coupling timing             setup at SS and hold at SS and FF close in both modes
                                with a switching bus wire on every reserved track, and
                                hold at FF keeps the 10 ps margin
floorplan check (CI)            utilization, keep-outs, pin sides, macro orientation,
                                chains and routing layers
==============================  ==========================================================

Scan and test
=============

Every register except the reset synchronizers is on one of 16 scan
chains of near-equal length, between ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge. Scan flops replace the plain flops
after synthesis, and the chains are stitched then. A chain holds registers of one clock only, or crosses to the other
clock through a lockup latch. The eight reset synchronizer flops stay
plain flops and are left off the chains, so that no chain passes through
or ends on the first stage of a synchronizer.

``scan_en`` drives the scan enable of every scan flop and the test enable
of every clock gate through a buffer tree built by the flow. The
``shift`` mode runs both clocks at 5 ns with ``scan_mode`` at 1 and times
the chains. Releases 1.0 to 1.4 also hold ``scan_en`` at 1 there, so the
buffer tree is timed in no mode. Release 1.5 times ``scan_en`` from its
pin in the ``shift`` mode, with the budget derived in its section.

RTL freeze
==========

The RTL and the outline are frozen at the commit that carries this
section. ``LANES`` is 5. A later RTL change needs a reason from a report,
a review or a failing test. The frozen netlist gives the outline below,
which replaces the estimate of section 6.5 and is a fixed setting of the
floorplan stage.

=============================================  =============
Quantity                                       Value
=============================================  =============
standard cells of the frozen netlist           5,700.7 um2
macros, 8 x 8.36 x 33.6                        2,247.2 um2
core height, snapped to the 2.16 um grid       99.36 um
core width, 1.5 x 99.36                        149.04 um
starting utilization                           53.7%
die, core plus 3.24 um and 2.16 um margins     155.52 x 103.68 um
die area                                       16,124.3 um2
=============================================  =============

The last RTL changes before the freeze each came from a report or a test:
the lane products written as plain multiplies and the spy FIFO read
guarded, so the equivalence proof closes; the binning origins subtracted
when a track loads, after sign-off found setup misses on the
configuration-to-lane paths; ``vtx_last`` gated with ``vtx_valid``, after
the four-state check found it unknown after reset; and the reset
synchronizers' test bypass built from library cells, after the crossing
search found the raw reset pins on the reset nets.

Release 1.1
===========

Change
------

Release 1.1 adds the read-only counter ``SAT_COUNT`` at 0x05C, which
counts the votes applied to a bin that already held 255 (interface
specification, section 6.2). Release 1.0 is signed off and frozen, and
its RTL, flow scripts and constraints stay as they are. The change is
kept as a patch beside the frozen RTL and is built as a functional ECO
on the routed release 1.0 database, so the block keeps the abstract, the
pins and the floorplan of release 1.0.

Each bank registers the saturation term of its stage B increment,
``b_valid & (&count)``, into ``c_sat`` beside ``c_valid``, with a reset
by ``rst_n``, and outputs it as ``sat``. A saturated vote is therefore
counted in the cycle of its write, at the same edge as in ``VOTE_COUNT``.
``dvf_counters`` adds the four bank bits into the registered 3-bit step
``sat_step_q`` and the step into the 32-bit counter ``sats_q`` with the
enable ``|sat_step_q``, as on the path of ``VOTE_COUNT``. Synthesis puts
that enable on the counter's data, as for the other counters, so every
new register is clocked by ``clk`` without a clock gate. The AXI read
multiplexer returns the counter at word 0x17. The change adds 39
registers.

Cell estimate
-------------

The new logic is estimated from the RTL in the following table. Every
new register carries a synchronous reset, which costs one gate a bit.

============================================================  =====  =====
Part                                                          Flops  Gates
============================================================  =====  =====
saturation flag of each bank, AND of ``b_valid`` with the     4      8
all-ones term of the selected byte, and reset
step, sum of four bits into three, and reset                  3      11
counter, 32-bit increment by the step, enable and reset       32     98
read path, decode of word 0x17 and one OR a read data bit     --     35
total                                                         39     152
============================================================  =====  =====

The change is therefore about 40 flops and 150 gates, 190 cells, under
1% of the 49,647 placed cells of release 1.0.

ECO steps
---------

The functional ECO runs on a copy of the routed release 1.0 database in
the following steps:

1. The release 1.0 netlist and DEF are rebuilt and compared with digests
   recorded from the release 1.0 layout. The ECO stops if they differ,
   because the committed LEF and Liberty views stay equal when a
   rebuild differs inside the block.
2. The patched RTL is synthesized with the release 1.0 settings. This
   netlist is the reference for equivalence. It is synthesized a second
   time at a 600 ps clock, and the new logic is copied from that
   netlist. The release 1.0 counters meet timing only after the
   placement-driven repair of the full flow, which an ECO does not
   run. At the real clock the increment of ``sats_q`` is 22 gates deep
   and missed setup by 145 ps once placed, at 600 ps it is 14 deep.
3. The patched netlist is mapped onto the database by simulation
   signatures, with registers, macro outputs and inputs as shared
   variables. Each copied cone stops at an existing net of the same
   function. A function of existing nets alone, such as a saturation
   flag, is first sought as one AND of existing nets, so each bank's
   flag is one AND of its ``b_valid`` term and the all-ones terms of the
   byte select. Each read data bit gains one OR with its ``SAT_COUNT``
   bit under the decode of word 0x17, which is exact because that word
   reads 0 in release 1.0. The script finds the one existing net of
   each bit that feeds ``rdata_q`` and both skid registers, and the
   decode reuses the existing decode of the counter block. The changed
   netlist is then simulated against the reference at every register,
   macro pin and output, and equivalence proves it in sign-off.
4. Fill is removed in windows around the new cells, because every free
   site of the final database holds a filler cell. A cell that taps
   existing nets goes into the run of fill nearest to the driver with
   the least setup slack, so that the tap adds little wire to the
   update loop. The other new cells are legalized with every start cell
   locked, and the placement is checked.
5. Each new register joins the ungated ``clk`` leaf of its nearest
   register, at most four to a leaf, as in the resynthesized netlist.
6. Each new register is stitched between two ``clk`` registers of the
   chain link that it lengthens least, at most one more than an even
   share to a chain, so the chains stay balanced and no clock crossing
   is added. A scan hop over 10 um goes through a buffer beside its
   source, so that the long scan wire does not load a functional net.
7. The touched nets are routed and the fill is laid again. One repair
   round then runs on the extraction with the chip's buses, with the
   margins of the second release 1.0 round (section 6.2), 11 ps of hold
   and 5 ps of setup, but only at ends that miss them, with no cell
   moved and the clock trees kept. It lifts and lays again all fill.

The release 1.1 bench adds the run ``saturation``, which runs on the
patched RTL and on the ECO netlist. The ECO netlist is proved equal to
the resynthesized patched RTL, and sign-off compares the ECO layout with
the release 1.0 layout, with the added clock sinks listed. The scan
flush runs through every chain of the ECO netlist, and the update-loop
report and the ``shift`` mode are timed on the ECO layout.

Goals of the ECO
----------------

Two sign-off goals bound the size of the ECO, ``cells_added`` and
``nets_rerouted``, both counted against the release 1.0 layout.
``cells_added`` counts the new logic cells and leaves out filler and
other physical cells. ``nets_rerouted`` counts every net whose wiring
differs from the start, new nets included.

``cells_added`` starts from the 190 cells of section 12.2. Hold repair
is allowed one buffer for each new flop, 39 in all, and the long nets
from the four banks to the step register need a few repeaters. That
gives about 240 cells.

``nets_rerouted`` counts one new net for each added cell, about 240, and
the existing nets that gain a load or are cut, listed below.

==================================================  ====
Existing nets                                       Nets
==================================================  ====
saturation term and ``b_valid`` of each bank        8
read data bits, cut for the OR                      32
read address bits of the decode                     4
clock leaves of the new flops                       8
scan links cut by a new flop                        39
scan enable and core reset leaves                   about 10
total                                               about 100
==================================================  ====

That gives about 340 nets, together with the neighbours that the router
moves around the new wires. Both bounds lie well below a copy of whole
fan-in cones by register name, which adds about 1,600 cells and gives a
load to 192 nets of each bank's update loop, the failure that the goals
are there to catch. They are set at twice the logic estimate for
``cells_added``, 380, and at three times the net estimate for
``nets_rerouted``, 1,000. The factor for nets was chosen after the first
ECO build read 802 rerouted nets, because the neighbours that the router
moves had not been estimated, so that bound is not an independent
prediction.

Release 1.2: the 1.2 GHz grade
==============================

Clocks
------

A faster grade of the chip runs ``clk`` at 1.2 GHz (833.3 ps) and
``ctl_clk`` at 600 MHz (1666.6 ps), half the core clock with aligned
edges as before. The shift clock stays at 5 ns, and the uncertainties
(25 ps of setup and 10 ps of hold, 65 ps and 50 ps between the clocks)
and the 5% derates stay as in release 1.0. Release 1.2 is the block for
that grade: the function of release 1.1, laid out again at the faster
clock, in the same outline and with the same pins, so that the chip can
take either grade without a change to its floorplan. The grade cuts the
block's latency in nanoseconds by 7%; in cycles nothing changes.

The periods are set in one place, the grade's functional constraints
``constraints/dvf_1200_func.sdc``. That file sets ``core_period`` and
the scan ports' budget and then reads the functional constraints of
release 1.0, which derive the control period as twice the core period
and keep their own values, 892.8 ps and 446 ps, where no grade has set
them. The grade's design file gives the bench the same clocks, so the
bench runs at 833.3 ps.

What stays and what changes
---------------------------

==================================  =======================================================
Stays as in release 1.1              How it is kept
==================================  =======================================================
function and register map            the 1.0 RTL with the 1.1 patches of ``eco/``, applied
                                     to a copy in the grade's build folder; no RTL change
model, cases and benches             the same files, locked for this release
outline                              155.52 x 103.68 um, from the unchanged floorplan
                                     settings
pins                                 each pin placed on the layer and at the shape that the
                                     release 1.0 abstract gives it
macro placement and orientation      the unchanged floorplan settings
power grid                           the unchanged grid settings; sign-off compares the
                                     M8 and M9 mesh with the release 1.0 layout
M7 reservation                       the unchanged settings, checked by ``make check-m7``
abstract                             the grade's LEF must equal the release 1.0 LEF
==================================  =======================================================

What changes is the layout from synthesis on, in ``build/dvf_1200``: the
grade is not an ECO. Synthesis, floorplan, scan, placement, clock trees,
routing, both repair rounds, the final files and the views run with the
release 1.0 scripts at the grade's periods. The grade's Liberty views,
``func`` and ``shift`` at SS and FF, are new. Settings that differ for
the grade stand in ``flow/settings_1200.tcl``, which
``flow/settings.tcl`` reads last when the grade's make names it; the
release 1.0 and 1.1 builds never read it. The only such setting is the
source of the pins: every other setting of release 1.0 served the grade
unchanged, which run 9 of the runs table shows.

Port budgets at the grade's clock
---------------------------------

The external delays stay as they are in picoseconds, so less time is left
inside the block. With 25 ps of setup uncertainty:

=================================  ===========  ==============  ================
Port group                         Clock        External delay  Inside the block
=================================  ===========  ==============  ================
track input and ``trk_ready``      ``clk``      400 ps          408.3 ps
vertex output and ``vtx_ready``    ``clk``      490 ps          318.3 ps
AXI4-Lite                          ``ctl_clk``  700 ps          941.6 ps
scan ports, functional mode        ``clk``      416 ps          392.3 ps
=================================  ===========  ==============  ================

Each port is still registered beside its pin, so the budgets bind only
the pin-to-register wire. The scan ports keep half a period outside the
block in whole picoseconds, 416 ps. Paths between the two clocks have
833.3 ps less 65 ps of uncertainty, 768.3 ps.

Where the time comes from
-------------------------

Read at 833.3 ps, the routed release 1.0 layout misses setup at SS. With
the flow's timer on the plain extraction (``make grade-worst-paths``,
see the runs table, run 9), 206 endpoints miss and the worst is
-35.7 ps: 153 in the ranker's ``sort_1``, 10 in ``sort_3``, 3 in
``sort_2``, and 26, 4 and 3 in the lanes' ``term_k``, ``term_z`` and
``term_d``. The worst path runs from the scanner's ``cand_keys[62]`` to
the ranker's ``sort_1[3][0]`` through 27 cells, 19 of them SLVT, and
passes two hold buffers of 53.4 ps, one on the launch register's output
and one at the capture pin, which it shares with the short path that
needed them. The same path to ``sort_1[1][9]`` is 33.1 ps short. The
update loop keeps +72.8 ps at SS (``make report-update-loop`` with the
grade's constraints). Sign-off's own timer reads the release 1.0 layout
somewhat better at this clock than the flow's: the architecture
(*KLODZKO-DVF Displaced-Vertex Finder, Architecture*, section 12) puts
``sort_1[1][9]`` about 17 ps short, with about 170 endpoints missing.

Two levers are counted, as the review of this plan requires (finding G1):

- SLVT on the critical cones. Release 1.0 uses SLVT for 9.8% of its
  cells against a limit of 35%. Synthesis mixes LVT and SLVT and picks
  the faster cell where a path needs it, and the repair does the same,
  so at the grade's period both put SLVT on the cones that miss.
- Hold buffers kept off the branches that a setup-critical path uses,
  launch outputs included, with the skew kept. The hold repair only
  inserts a buffer where the setup slack of every path through it stays
  positive. At 892.8 ps the worst ranker path had room for the 53 ps of
  hold buffers; at 833.3 ps the repair must put them on the short
  paths' own branches or leave them out.

The clock gate cascade in front of the worst registers is counted for no
time: sign-off removes the variation of the shared part of the tree, and
a gate that synthesis removed would put an enable multiplexer on the
critical D pins. Reducing the skew between launch and capture leaves is
counted for no time either, since it moves the capture edge earlier by
what it saves in buffers.

If the two levers had not reached 833.3 ps, a retiming of the ranker
merge would have been the last attempt, as a patch of the grade's own in
``grade/``, which only the grade's build applies, with the locked bench
passing unchanged and the model unchanged. It was not needed, and
``grade/`` holds no patch.

Drop and macro power
--------------------

The specification gives each register file 2.5 mW at 1.12 GHz. At full
rate its power scales with the clock, so the grade charges
2.5 x 1.2 / 1.12 = 2.679 mW, locked as 2.68 mW a macro. On the unchanged
grid the static drop scales with the current. The faster clock raises
the logic and the macro power by 1.2 / 1.12, and more SLVT raises the
leakage, so the 1.58% of release 1.1 should come to about 1.7 to 1.8%,
within the 3% limit as long as release 1.1 stays under 2.80%. Had the
drop passed 3%, straps would have been added on M5 and M6 off the
reserved M7 tracks, with M8 and M9 as in release 1.0.

Sign-off of the grade
---------------------

``signoff/dvf_1200.toml`` includes the locked limits of the grade and
the settings that the three configurations share
(``signoff/dvf_common.toml``), and names ``design_1200.json``, whose
clocks are the grade's. Its ``frozen`` table compares the ports, pin
shapes, pin order, outline and the M8 and M9 mesh with the release 1.0
layout. Every release 1.0 target holds at the grade's clocks, and the
grade's views are compared with each rebuild. A planted fault, the
grade's constraints with the release 1.0 period left in them, must fail
sign-off's constraint check. ``make signoff`` builds and signs off
release 1.0, then release 1.1, then the grade, and stops if the layout
of release 1.0 or 1.1 differs from its recorded digests.

Release 1.3: power and area recovery
====================================

Where the power goes
--------------------

Release 1.1 takes 34.50 mW at the workload: 20.0 mW in the eight register
files at the 2.5 mW that the specification states for each, and 14.49 mW
in the standard cells. Sign-off's power table of the release 1.1 layout
(run 9), grouped by the role of each cell with
``scripts/report_power_groups.py``, shows where the cells' share goes:

=============  ======  ========  =====  ===========  =====
Group          Cells   Power     Share  Area         Share
=============  ======  ========  =====  ===========  =====
clock buffers  1,103   5.46 mW   37.6%  257.3 um2    3.5%
registers      7,709   4.99 mW   34.4%  2,809.7 um2  38.5%
logic          33,709  2.89 mW   19.9%  3,495.6 um2  47.8%
clock gates    833     0.82 mW   5.6%   218.6 um2    3.0%
hold buffers   6,626   0.34 mW   2.4%   526.1 um2    7.2%
all cells      49,980  14.49 mW         7,307.3 um2
=============  ======  ========  =====  ===========  =====

Every clock buffer of the trees is a ``BUFx12`` (1,088, with 9 SRAM taps
and 6 balance buffers), and most of the registers' power is internal
power at the clock pin. The hold buffers are 5,149 ``BUFx2`` and 1,477
``BUFx4``. ``scripts/report_hold_cells.py`` follows each chain of hold
buffers to the pins that it feeds:

======================  ======  ======  ======  =========  ==========  ======
Pins fed                Cells   BUFx2   BUFx4   From the   From read   From
                                                other      data of a   input
                                                clock      register    ports
                                                           file
======================  ======  ======  ======  =========  ==========  ======
scan inputs              3,693   3,164     529          0         219      75
register data            2,107   1,434     673        714         362     483
register-file inputs        21      20       1          0          21       0
other logic and mixed      805     531     274        146         339      68
all                      6,626   5,149   1,477        860         941     626
======================  ======  ======  ======  =========  ==========  ======

The rest of each row starts at registers of the same clock as its loads.
A cell counts under the first of the three starts that its path has.

Three stock choices of release 1.0 drive these figures. The clock trees
are built of ``BUFx12`` alone. The don't-use list that bars cells from
synthesis also bars the library's hold cells (``HB1xp67`` to
``HB4xp67``) from hold repair, and the scan chains are stitched by
placement before the clock trees exist, so almost every scan hop crosses
from one clock leaf to another and sees the skew between them at FF.
Last, the radius table's 1,536 constants and its 50 other registers are
clocked on every ``ctl_clk`` edge, although only a register write or the
control reset loads them, which falls short of the clock gating that the
specification asks for throughout.

Levers
------

Release 1.3 is the release 1.1 function laid out again at 892.8 ps, from
synthesis on, in ``build/dvf_lp``: the 1.0 RTL with the patches of
``eco/``, the 1.0 constraints, the 1.0 scripts, and
``flow/settings_lp.tcl``, which ``flow/settings.tcl`` reads last when the
release's make names it. Each lever is a setting whose default gives the
command stream of release 1.0, so releases 1.0, 1.1 and 1.2 still rebuild
to their digests. The outline, pins, macro placement and orientation,
power grid and M7 reservation are those of release 1.0, and the pins are
placed from the release 1.0 abstract as in release 1.2.

- Clock gate for write-loaded registers (``write_gated_registers``).
  Synthesis turns plain enables into clock gates (826 gates for 5,509
  bits), but leaves every register whose synchronous reset overrides its
  enable clocked on every edge. It did so with a power weight, with reset
  gates, with the reset inputs named and with free register merging as
  well (see the run record). The registers of the radius table load only
  on a register write or in reset, so the floorplan step puts all 1,586 of
  them behind one clock gate whose enable is the write flop or the
  synchronized control reset (``flow/clock_gates.tcl``). When the gate is
  closed, neither a write nor a reset is under way and every register
  would load its own value, so the function is unchanged, and sign-off's
  equivalence proves the gate as an enable.
- Leaf buffers (``clock_leaf_buffer``). The trees are built of ``BUFx12``
  as before, and each buffer that drives registers, one for each clock
  gate's group and for each cluster of ungated registers, then becomes a
  ``BUFx4``. A ``BUFx4`` takes a third of the energy of a ``BUFx12`` per
  cycle and stays within the 60 ps clock slew on the largest leaves; a
  ``BUFx2`` would not. The SRAM clock taps and the balance between the
  two trees are chosen after the change.
- Scan order by clock leaf (``scan_reorder``). Once the trees stand, the
  chains are stitched again: the registers on one leaf net stay together
  in one chain, walked from nearest neighbour to nearest neighbour, the
  leaves are walked by place in columns, and each chain is cut between
  leaves, on the same 16 port pairs, with a lockup latch where a chain
  changes clock (``flow/scan_reorder.tcl``). A hop inside a leaf needs no
  hold cell. A hop between leaves still sees the derate on the unshared
  gate and leaf buffer, so about one hold cell is expected for each of
  the roughly 950 hops between leaves.
- Hold cells (``hold_cells``, ``hold_barred_cells``, ``hold_swap_cell``).
  The hold cells are freed only for each hold repair and barred again
  after it, so synthesis and setup repair never place them, and
  ``BUFx4`` is barred during hold repair. Setup repair mends the hold
  misses of its own changes with buffers that it picks without regard to
  the don't-use list, and each new ``BUFx4`` among them becomes an
  ``HB2xp67``, which delays at least as much. An ``HB4xp67`` gives about
  38 ps at FF for 0.102 um2, against about 14 ps for 0.073 um2 with a
  ``BUFx2``.
- Hold margin of the first repair round (``eco_hold_margins``). The 3 ps
  above sign-off's 10 ps were measured with buffers. Hold cells are more
  sensitive to load, so the difference between the flow's extraction and
  sign-off's was measured again on a trial build with hold cells
  (``make report-hold-gap``, runs table, run 10): at the 3,695 endpoints
  under 20 ps it was at most 1.7 ps on the copy that the repair reads,
  and 1.1 ps behind a hold cell. Round 1 therefore repairs to 12 ps, and
  round 2 to 11 ps as before.

The constraints are the specification's and do not move: the
uncertainties, the 40 ps between the clocks, the external delays and
their zero minimum, and sign-off's 10 ps hold margin. Leakage, about
0.1 mW at TT, is too small to be a lever.

Goals
-----

``signoff/dvf_lp.limits.toml`` has every limit of release 1.0 and two
more goals: ``power_mw`` at most 33.0, the cells' power cut by about 10%,
and ``cell_area_um2`` at most 7,000. The estimate behind them counted the
hold cells down from about 6,600 to about 2,300 to 2,500 (about 350 um2
and 0.27 mW), ``BUFx4`` leaves (1.64 mW and 126 um2) and half of the
1.08 mW of the radius constants' clocking (0.5 mW and 50 um2), for about
32.1 mW and 6,780 um2, or about 32.3 mW and 6,840 um2 with the spread of
a fresh layout of the same function that release 1.2 showed (+0.15 mW,
+56 um2).

Sign-off of release 1.3
-----------------------

``signoff/dvf_lp.toml`` includes the locked limits and the settings that
the configurations share, and names ``design_lp.json``, whose clocks are
those of release 1.1. Its ``frozen`` table compares the ports, pin
shapes, pin order, outline and the M8 and M9 mesh with the release 1.0
layout, and its Liberty views, ``func`` and ``shift`` at SS and FF, are
compared with each rebuild. A planted fault, a committed FF view edited
by hand, must fail the ``rebuilt`` check. ``make signoff`` builds and
signs off releases 1.0, 1.1, 1.2 and 1.3, and stops if the layout of
release 1.0, 1.1 or 1.2 differs from its recorded digests.

Release 1.4: spare cells
========================

Releases 1.0 to 1.3 carry no spare cells, so any change of function needs
new base layers, as release 1.1 did with 333 new cells and moved fill.
Release 1.4 is release 1.3 with spare cell clusters placed and fixed at the
floorplan, so that a later fix changes only metal and via layers. It is the
release 1.1 function laid out again at 892.8 ps in ``build/dvf_spare``,
from the same sources, bench, register map and clocks, with the outline,
pins, macro placement, power grid and M7 reservation of release 1.0 and the
settings of release 1.3. ``flow/settings_spare.tcl`` is read after
``flow/settings_lp.tcl`` and by no earlier release. The abstract equals
``views/dvf.lef``, so the chip can take release 1.4 in place of release
1.3. No RTL change is planned.

The scripts of release 1.0 take every scan flop into the chains, trace
every register's clock to a port and stop on buffers and inverters on
constant nets, so spare cells would stop them. As for release 1.3, the
spare placement and each exclusion that the spares need first became
settings whose empty defaults give the release 1.0 command stream
(``spare_prefix`` and the settings after it in ``flow/settings.tcl``).
With a prefix set, the floorplan places the clusters
(``flow/spares.tcl``), placement clocks the spare flops
(``flow/spare_clocks.tcl``), and the scan stitch and reorder, the radius
table's clock gate, the constant-net count and the floorplan check leave
the spares out. The repairs are kept off them by don't-touch on the cells
and their tie nets, and the reports by role take ``--spare-prefix``.

What the spares must serve
--------------------------

The change expected after release 1.4 is a metal-only fix of a small
control or status function in one unit: about 30 gates, up to 4 registers
and one new read path through the AXI read multiplexer. Release 1.1, a
change of 39 flops and 211 gates, needed 48 hold buffers, 38 of them on
existing endpoints whose capture leaves took new sinks. Scaled by the
gates (48 x 30 / 211 = 7) or by the flops (48 x 4 / 39 = 5) and allowing
for the spread, a change of the expected size needs about 6 to 10 delay
cells where it lands. The spare set is sized for such a change anywhere
in the block, inside the bank channels too, and for a few gates of setup
or hold repair beside any register: within 15 um of any cell, counted in
x plus y, stand the ten logic gates, two flops and three hold cells of
one cluster, and the next clusters are one pitch further.

Spare set
---------

A grid cluster holds the 17 cells below. A channel cluster holds the same
without the ``XOR2`` and the ``BUFx4``, 15 cells. The small drive
strengths keep a cluster near 1.8 um2, and an ECO that needs more drive
uses the ``BUFx4`` or two gates in parallel.

=========  ===================  =====  ============  ===================
Role       Cell                 Count  Area (um2)    Inputs tied
=========  ===================  =====  ============  ===================
flop       ``SDFHx1``           2      0.729         D, SI, SE low
inverter   ``INVx1``            2      0.087         low
nand       ``NAND2xp5``         2      0.117         high
nor        ``NOR2xp33``         2      0.117         low
aoi        ``AOI22xp5``         1      0.087         high
oai        ``OAI22xp5``         1      0.087         high
xor        ``XOR2xp5``          1      0.131         low
buffer     ``BUFx4``            1      0.102         low
hold       ``HB1xp67``,         3      0.233         low
           ``HB2xp67``,
           ``HB4xp67``
ties       ``TIELOx1``,         2      0.087         -
           ``TIEHIx1``
grid       all                  17     1.779
channel    without xor, buffer  15     1.545
=========  ===================  =====  ============  ===================

Every spare input but a flop's clock is on its own cluster's tie net
(``spare_<cluster>_lo`` or ``_hi``), and every output is open. Instances
are named ``spare_<cluster>_<role>``, with grid clusters ``gCCrRR`` by
column and row and channel clusters ``ch<bank>a`` (open end) and
``ch<bank>b`` (closed end).

The grid divides the core (149.04 x 99.36 um) into 11 columns and 7 rows,
13.55 by 14.19 um, with a cluster at the middle of each cell of the grid.
Of the 77 points, the 8 in the bank channels and the 4 between the two
abutting macros of the middle banks are dropped, and the 8 that fall on an
outer macro move out of its halo to the nearer side in x, where they
cover the macros' flanks. That leaves 65 grid clusters. Each bank channel
(14.04 um wide, 33.6 um deep) has two clusters on its centre line, at a
quarter and three quarters of its depth from the open end, 8 in all. The
73 clusters hold 1,225 cells and 128.0 um2, 146 of them flops.

A cluster takes two rows, its members in turn on each, centred on its
point and stepped past taps. It is placed before global placement,
``FIXED``, with don't-touch on its cells and tie nets, so placement, the
clock trees, the scan reorder and the repair rounds work around it and
never move, size or use it. Rows are cut at the macros' halos, so no
cluster enters one.

Reach. The farthest point of a grid cell from its cluster's middle is
13.55 / 2 + 14.19 / 2 = 13.9 um away, less half a cluster's width (about
1.6 um) to its nearest member. In a channel, a cell at the halo edge at
mid-depth lies 8.4 um in y and about 4.3 um in x from the nearer cluster.
The project's spare report measures the reach on the layout, and it must
stay within 15 um.

Clocking
--------

Sign-off's constraint check counts a flop with a tied clock as an
unclocked register, so every spare flop is clocked. The floorplan puts
its clock pin on ``clk``. Once the logic has its global places, each
spare flop moves to the clock port of its nearest register, ahead of any
clock gate, which gives ``ctl_clk`` beside the AXI slave and the radius
table and ``clk`` elsewhere. The tree builder then puts it on an ungated
leaf of that clock and balances it like any other sink, and the leaf
becomes a ``BUFx4`` with the others. No path ends at a spare flop, since
its inputs are tied, so it needs no hold repair. The spare flops are not
on the scan chains; the 16 chains, their ports and the lockup latch are
as in release 1.3.

With the clusters in place, the tree builder gave the radius table's
gated tree 38 leaves of 38 to 45 registers, where release 1.3 had 53 of
at most 36, and as ``BUFx4`` those leaves reached 62.4 ps of clock slew at
TT in sign-off, over the 60 ps limit. A leaf of more than 36 registers
therefore takes a ``BUFx6f`` (``clock_leaf_large_buffer`` and
``clock_leaf_large_sinks``, empty in earlier releases). The gated tree
toggles only on a register write or in reset, so the larger cell costs
almost no power.

Area and power
--------------

The spares take 128.0 um2, 1.8% of the cells. The area goal is release
1.3's 7,000 um2 plus 150 um2 for about 140 um2 of spares, 7,150 um2.
Release 1.3 read 6,902.8 um2, so about 7,030 um2 is expected, with the
spread of a fresh layout (about 60 um2). A spare flop's clock pin costs
about 0.5 uW, 0.07 mW for the 146, and their leaf buffers and wire about
as much again, for about 31.3 mW against release 1.3's 31.17 mW and the
goal of 33.0 mW.

Rules of a metal-only change
----------------------------

A change that uses spares keeps the base layers: every cell with its
place and orientation, the fill and the taps. It changes only metal and
via layers, and sign-off's ``frozen`` check with ``base_layers`` against
the release 1.4 layout must pass.

- Claim spares from the spare list (``views/dvf_1_4_spares.csv``),
  nearest cluster first. A claimed input leaves its tie net, and a
  claimed output joins its load. Unused spares stay tied.
- A ``BUFx4`` leaf gains about 1.9 ps of slew at TT for each fF of load
  and a metal-only change cannot size it, so a change may add at most one
  clock sink to a leaf, and only to a leaf whose slew is under 52 ps at
  TT, against the 60 ps limit. A spare flop is a sink on its leaf
  already. Moved to another leaf of the same clock, it counts as a new
  sink there.
- A used spare flop is stitched by metal into the nearest chain of its
  clock, between two flops of its own leaf where possible, and the chain
  table and the scan flush follow.
- Hold misses of the change are mended with the cluster's hold cells and
  ``BUFx4``, and setup misses with its gates; no existing cell is sized.

Sign-off of release 1.4
-----------------------

``signoff/dvf_spare.toml`` includes the locked limits and the shared
settings, names ``design_spare.json`` (the release 1.1 sources at
892.8 ps), and compares the ports, pin shapes, pin order, outline and the
M8 and M9 mesh with the release 1.0 layout. Equivalence and the RTL check
compare the netlist with its spares. Sign-off's structure check reports
nothing on the spares' open outputs and tied inputs, and an allow entry
that names them fails as matching no finding, so the configuration lists
none. The Liberty views of release 1.4, ``func`` and ``shift`` at SS and
FF, and the spare list are committed and compared at each rebuild.
``make signoff`` builds and signs off releases 1.0 to 1.4, and stops if
the layout of release 1.0, 1.1, 1.2 or 1.3 differs from its recorded
digests.

Release 1.5: control-reset repair
=================================

Release 1.5 is release 1.4 repaired by a metal-only change. Two faults of
release 1.4 are mended together, so that the layout is changed once. The
register map, pins, clocks and abstract stay those of release 1.4, and the
change is made on the handed-over release 1.4 database, whose rebuilt DEF
and netlist must first equal the digests in ``eco/release_1_4.sha256``.
The RTL and the bench stay as they are, and the RTL change and the new
bench test are patches in ``eco/release_1_5``, which ``make eco2-sources``
applies after those of release 1.1. The build folder is
``build/dvf_eco2``.

Track port after a control reset
--------------------------------

The ingress loads its ready register with the enable as the radius table's
control register holds it. The logic stage of the ``ctl_clk`` synchronizer
resets that register at ``ctl_clk`` edge 4, and at the same edge the
ready register still takes the enable from before the reset, so
``trk_ready`` stays high for one more ``clk`` edge. A beat offered there
begins an event, which is then filled and ranked with the reset values of
the configuration. The ingress now takes the enable ANDed with the
synchronizer's port stage, which falls at edge 2 and clears the AXI
outputs at edge 3. ``trk_ready`` then falls at the ``clk`` edge after
``ctl_clk`` edge 2, three ``clk`` edges ahead of the register reset, and
stays low until ``CTRL.enable`` is set again. An event that has begun
still takes its remaining beats, since the ready term of an open event
does not read the enable. With ``scan_mode`` at 1 the port stage is the
reset pin itself, so the same holds in test mode. A write that clears the
enable is unchanged: a beat that begins an event is refused from the
fourth ``clk`` edge after the write is accepted.

In the netlist the enable register's complement reaches the ready
register through one hold cell, whose input no other register reads. The
change takes the nearest spare ``NAND2xp5`` with the enable's true net and
the port stage as inputs and moves that hold cell's input to its output.
The new path starts at the synchronizer's second stage on ``ctl_clk`` and
ends at the ready register on ``clk``, as the enable's own path does, with
one ``clk`` period less the 65 ps crossing allowance for setup and the
hold cells of the enable's path for hold. The port stage net gains about
60 um of wire to the spare, against the 1,785.6 ps of its ``ctl_clk``
paths to the AXI outputs.

Scan enable in the shift mode
-----------------------------

The ``shift`` SDC of releases 1.0 to 1.4 holds ``scan_en`` at 1 by case
analysis, so no path from it is timed in any mode. The ``shift`` SDC of
release 1.5 (``constraints/dvf_shift_1_5.sdc``) leaves it free and gives it
an input delay. The tester drives ``scan_en`` through the chip's test
controller from a register on the shift clock, as it drives
``scan_in``, so the enable takes the scan inputs' budget: at most
2,000 ps outside the block and at least 0 ps, counted from the mean clock
arrival at the block's registers. Within the 5,000 ps shift period that
leaves about 2,975 ps, less setup, for the enable tree to the farthest
scan flop or clock gate, four to six buffers or about 400 ps at SS. The
hold check with 0 ps outside asks the tree's shortest path to exceed the
hold time and the skew of the earliest-clocked flop plus the 10 ps hold
uncertainty. The functional inputs stay bounded as before, and
``scan_mode`` stays at 1 by case analysis. With the enable free, the
shift mode also reaches the functional registers from the functional
inputs and the bypassed resets, which have no clock there. Sign-off's
crossing check lists those in the shift mode alone, as held still by the
tester while it shifts and set ahead of each capture. The enable's paths form a path
group of their own, so that sign-off's reports show them at both corners,
and the ``shift`` views of release 1.5 carry its setup and hold arcs.

Goals and sign-off of release 1.5
---------------------------------

The change adds no cell and reroutes the nets of the enable, its complement,
the port stage, the new signal and the spare's tie net, five in all. The
goals are no added cell and at most 20 rerouted nets, which leaves room for
neighbours that the detailed router may take up. ``signoff/dvf_eco2.toml``
includes the locked limits, which are those of release 1.4, with the modes
of ``signoff/dvf_eco2_modes.toml``. Its ``frozen`` table compares the ports,
pin shapes, pin order, outline, base layers and the M8 and M9 mesh with the
release 1.4 layout. The reference for equivalence is the patched RTL
synthesized with the release 1.4 settings. The timing views, ``func`` and
``shift`` at SS and FF, and the spare list of release 1.5, which leaves out
the claimed spare, are committed and compared at each rebuild. The planted
fault ``eco2_enable_alone`` restores release 1.4's enable in the patch and
must fail the bench's ``reset_entry`` test.
