==================================================
KLODZKO-DVF displaced-vertex finder: design review
==================================================

.. sectnum::

The design plan was reviewed before any design work, against the
specification alone. Concrete cases were worked through it step by step
and its budgets were recomputed, and only faults that could be shown with
a failing case were kept. The plan was then corrected.

Findings
========

Each finding is listed below with its fix and the test or run that covers
it. A covering run marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 0 gets a vote for bin (z 1, ring 6, phi 4) and, two slots
       later, one for (z 1, ring 6, phi 6), bytes 2 and 3 of word 26. With
       masked byte writes the second vote reads word 26 at the edge where
       the first one's write lands, which the macro leaves undefined, and
       no same-bin bypass matches, so a wrong count is written back.
     - serious
     - Whole words are written and bypassed. The word select takes the
       SRAM word or the word written one or two slots earlier, and the
       bank drops the read enable when its read meets a write of the same
       word.
     - Bench runs ``test=r1`` and ``test=spy``, with votes on one word at
       distances 1, 2 and 3, same and different bytes, compared bin by
       bin in spy mode. The macro model's collision error is active in
       every run.
   * - R2
     - ``ctl_rst_n`` falls 100 ps after a ``ctl_clk`` edge. With
       synchronous resets the AXI ready outputs stay high until the next
       edge, where the master completes a write that the reset discards,
       and ``axi_bvalid`` never follows. The track port likewise takes a
       beat at the first edge of a core reset.
     - serious
     - Every ready and valid output is its register ANDed with the
       domain's synchronized reset, which falls at once.
     - Bench run ``test=resets``, with each reset asserted just before an
       edge while a transfer is offered on every port, and nothing
       accepted. The four-state check after reset (``make four-state``),
       which also requires each ready and valid output to fall in the
       time step in which its reset asserts.
   * - R3
     - ``ctl_rst_n`` is pulsed after track 20 of a 48-track event.
       ``CTRL.enable`` clears and ``trk_ready`` falls, so the rest of the
       event and its end-of-event beat never enter and no list appears. In
       spy mode the reset clears ``CTRL.spy`` during a dump, which then
       ends without ``vtx_last``.
     - serious
     - The ingress samples ``CTRL.enable`` only between events. The event
       controller takes its own copies of ``CTRL.spy`` and ``THRESHOLD``
       at each copy swap. The event in flight completes with a well-formed
       list and unspecified counts.
     - Bench run ``test=resets``, with a control reset after track 20 of
       a 48-track event and another during a spy dump, checking the
       framing and that the events after reprogramming are exact.
   * - R4
     - The ranker's unit clock gate has an enable register that is unknown
       at power-up. If the gate is closed at the first reset edge, the
       registers behind it never see the reset, and ``vtx_valid`` is
       unknown or sends a phantom list.
     - moderate
     - The enable of every clock gate instantiated through the wrapper is
       forced on while its domain is in reset.
     - The four-state check after reset (``make four-state``), with no
       control output unknown and every instantiated gate open at each
       reset edge.
   * - R5
     - The chip's divider brings ``ctl_clk`` to its pin about 30 ps after
       ``clk``. A ``clk`` to ``ctl_clk`` path with 20 ps of hold slack in
       block sign-off then fails hold in the chip, and the hard macro's
       Liberty model hides it.
     - serious
     - Integration must deliver the two clocks within 40 ps of each other
       at the pins. The constraints add that offset as uncertainty
       between the clocks for setup and hold in both modes, and the
       ``ctl_clk`` tree is balanced to the ``clk`` tree.
     - Sign-off timing with the added uncertainty in both modes
       (``constraints/dvf_func.sdc``, ``constraints/dvf_shift.sdc``), and
       the clock-tree report (``make report-clock-trees``), which fails
       when the mean arrivals of the two trees differ by more than
       40 ps.
   * - R6
     - The reserved M7 tracks were obstructed in the hand-off LEF as well.
       The chip's router then sees all of them, about 790, blocked over the
       block and cannot route the inter-sector buses across it.
     - serious
     - Routing blockages on the reserved tracks stand in the block's own
       database only. The hand-off LEF obstructs M7 over the whole block
       except the reserved tracks.
     - The layer script (``make check-m7``), checking the routed wires
       against the reservation and the LEF's open M7 tracks against the
       same list, seen to fail on a wire moved onto a reserved track.
       The floorplan check in CI, for the M7 blockages.
   * - R7
     - ``vtx_ready`` taken only into a register cannot stop the output
       register in time. A word is then sent twice, or lost if the egress
       advances early, or the port runs at half rate. ``axi_rready`` and
       ``axi_bready`` duplicate responses in the same way.
     - moderate
     - Each incoming ready drives its output register's load enable
       through one gate, with a two-entry skid buffer behind that
       register.
     - Bench runs ``test=random`` and ``test=axi``, with random stalls on
       both streams and on the AXI response channels, checking that every
       word and response arrives exactly once, and a phase of
       ``test=axi`` in which the master holds each ready low until it sees
       the valid.
   * - R8
     - Two bank pairs take about 62 um, more than the middle third of a
       151 um core. Clock and reset pins at the middle of the south edge
       land on the backs of the south macros, at least 30 um from any
       row.
     - moderate
     - The bank region is about 62 um wide and the western region about
       45 um. The clock and reset pins stand on the south edge just west
       of the south bank pairs, beside the AXI slave.
     - The floorplan check in CI (pin sides, macro placement, keep-outs),
       seen to fail on a rotated macro and a moved pin, and the layout
       picture in the README.
   * - R9
     - The kit's macro Liberty charges 4 x 1.345 pJ per cycle, about
       6 mW per macro at 1.12 GHz, and sign-off adds the specified 2.5 mW
       on top. The eight macros then draw about 68 mW against the 20 mW
       that the specification assumes.
     - moderate
     - Power and drop use a run-time copy of the macro Liberty without its
       power tables, so the specified 2.5 mW is the only macro power. The
       figure is marked as an estimate.
     - Sign-off power and drop runs on the routed layout, reading
       ``fakeregfile_128x64_nopower.lib`` (made by
       ``scripts/macro_lib_without_power.py``), so the eight macros add
       8 x 2.5 mW. Total power fell from 83.1 mW with the kit's tables to
       33.9 mW.
   * - R10
     - Fill counted from the first accepted track includes about 47
       cycles that a back-to-back event waits in the ingress FIFO, which
       leaves little margin to 672 cycles at three lanes. Choosing
       ``LANES`` by fill margin instead of cell count was proposed as
       well.
     - moderate
     - Fill is counted from the event's first dispatch into a lane, and
       the mean event interval is reported too. ``LANES`` stays the
       sizing parameter, set nearest the planned size within 3 to 5 where
       the longest fill stays under 672 cycles. A fifth lane adds
       throughput margin, so it serves the function and is not padding.
     - Bench run ``test=workload``, printing ``FIGURE fill_cycles``, held
       to 672 by the sign-off goal ``bench_fill_cycles``, and
       ``FIGURE event_cycles``.

Second review
=============

A second review worked five more cases through the plan and the
specification. Each was then shown or ruled out by a directed test or a
timing check on the design as it stood, and fixed where it failed. The
outcome of each is given in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - ``rst_n`` alone falls just before a ``clk`` edge while
       ``vtx_valid`` is 1. The synchronizer cleared at once and its gate
       pulled ``vtx_valid`` low inside the receiver's setup window, so one
       receiver register could see a transfer and another not.
       ``trk_ready`` and the AXI readies had the same fault, and static
       timing does not constrain an asynchronous assertion.
     - serious
     - Fixed. Both edges of each reset pass a two-stage synchronizer in
       every domain that the reset affects. Every valid and ready output
       comes straight from a register, which the second stage clears at
       the third edge, and the logic behind it is reset one edge later.
     - Bench run ``test=reset_timing`` and a check in every run that
       each valid and ready output changes only at an edge of its clock.
       The four-state check holds the same rule. Both failed on the
       previous RTL.
   * - R12
     - ``CTRL.enable`` is cleared during event N and the first track of
       N+1 follows the end-of-event beat at once. The case assumed that
       the registered ``trk_ready`` stays high for one more edge, so that
       track would vote with the constants of the reset. Software also
       had no idle status to wait for before reprogramming.
     - moderate
     - For a write the first part does not arise: the ready register
       takes ``trk_eoe`` from the pins, so ``trk_ready`` falls at the edge
       that takes the end-of-event beat. For ``ctl_rst_n`` it holds in
       releases 1.0 to 1.4, where the ready register still takes the
       enable from before the reset at ``ctl_clk`` edge 4, so a beat
       offered at the next ``clk`` edge begins an event with the reset
       values. Release 1.5 gives the track port the enable ANDed with the
       control reset's port stage, so ``trk_ready`` is low from the
       ``clk`` edge after ``ctl_clk`` edge 2. The second part was fixed
       with ``STATUS.idle``, and the specification gives the sequence of
       disable, wait for idle, reprogram and enable.
     - Bench run ``test=enable_gap``, which offers the next event's
       beats right behind the end-of-event beat, with the enable cleared
       by a write and by ``ctl_rst_n``. Bench run ``test=reset_entry`` of
       release 1.5, which places ``ctl_clk`` edge 4 of a control reset at
       an idle port, where ``trk_ready`` returns after an end-of-event
       stall, and where an empty event ends the clear after ``rst_n``,
       with a new event offered right behind, and fails on the release
       1.4 RTL.
   * - R13
     - A counter read is accepted, its request crosses to ``clk`` and
       ``rst_n`` alone asserts before the reply is captured. With a pulse
       or toggle handshake the reply is lost and ``axi_rvalid`` never
       rises.
     - serious
     - Already handled. The counters are ``clk`` registers read directly
       on a ``ctl_clk`` edge as a timed path between related clocks, with
       no handshake, and a core reset leaves the AXI slave running. The
       specification now states that such a read returns the value
       before the reset or 0.
     - Bench run ``test=counter_read_reset``, with ``rst_n`` falling at
       several offsets around the accept edge and the response stalled.
   * - R14
     - The track finder has sent 20 of 48 tracks when ``rst_n`` alone is
       pulsed. After the clear it sends the other 28 and the
       end-of-event beat, which the block takes as a whole event with a
       normal-looking list.
     - moderate
     - The specification left this open. It now states that the
       remaining beats form one event, and every word of the list of the
       first event after a core reset carries the restart flag in bit 29
       (none where that event is in spy mode), so a receiver can discard
       that list and any cut list before it. The reference model and the
       RTL follow.
     - Bench run ``test=restart`` against the model's words for tracks
       21 to 48 alone, and the model test ``restart_flags``.
   * - R15
     - Every M7 track left to the block lies beside a reserved one, on
       which the chip runs a bus at minimum spacing. The block's database
       has nothing there, so extraction, sign-off and the timing views
       leave out a coupling that doubles when the bus switches against
       the block's wire.
     - serious
     - Fixed. A copy of the routed block is extracted with a wire on
       every reserved track, and its couplings to them are grounded at
       twice their value for setup and left out for hold. The hand-off
       views are written from those copies. Clock nets are routed on M4
       to M6 only, and the routing stage's estimate charges M7 with the
       doubled coupling, so repair sees it.
     - ``make check-bus-timing`` in both modes at SS and FF. On the
       previous layout it failed with -39.5 ps of setup at SS.

Other corrections
=================

The plan's figure for an adversarial event was corrected without a
finding number. Each lane steps the rings in order, so its points
alternate ring parity and such an event can load at most two banks. It
takes about 768 cycles rather than 1,536.

Review of the release 1.1 plan
==============================

Release 1.1 adds the read-only counter ``SAT_COUNT`` as a functional ECO
on the routed layout of release 1.0 (*KLODZKO-DVF displaced-vertex
finder: design plan*, section 12). Its plan was reviewed in the same way
before the ECO was built, and the five findings below were kept. Each
covering run is run 8 of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan copied the fan-in cone of every new or changed register
       from the resynthesized netlist into the database, matched by
       register name. The cone of each bank's saturation flop takes in
       the stage B word select and byte select, about 120 cells a bank.
       The cone of the read data register takes in the whole AXI read
       multiplexer over about 1,840 readable bits, about 1,000 cells,
       because the new case for word 0x17 changes the logic of every
       read data bit. The ECO then adds about 1,600 cells against the
       plan's 190, and 192 nets of each bank's update loop gain a load.
     - serious
     - The ECO maps the patched netlist onto the database and stops each
       copied cone at an existing net of the same function. Each bank's
       saturation flop takes the existing saturation term of the
       increment, or the byte select's output. Each read data bit gains
       one OR with its ``SAT_COUNT`` bit under the decode of word 0x17,
       which is exact because that word reads 0 in release 1.0.
     - Run 8: the release 1.1 sign-off's goals, 333 cells added (at
       most 380) and 471 nets rerouted (at most 1,000), equivalence of
       the ECO netlist with the resynthesized patched RTL, and ``make
       report-update-loop`` on the ECO layout, worst +127.5 ps at SS
       against +132.3 ps in release 1.0.
   * - E2
     - Every free site of the final release 1.0 database holds a filler
       or decap cell. With every start cell locked, legalization finds
       no site for a new cell, and unlocking the fill breaks the
       sign-off rule that no start cell moves.
     - serious
     - The fill is removed in windows around the new cells before
       legalization and laid again after the ECO route. Sign-off's
       comparison with the start layout exempts filler and decap
       cells.
     - Run 8: the ECO stage's legalization and placement check, and
       the release 1.1 sign-off's ``frozen`` (no start cell moved,
       removed or resized) and ``placement`` checks.
   * - E3
     - A new saturation flop joined to the nearest clock leaf can sit
       behind a clock gate enabled by ``b_valid``. It captures 1 on a
       saturated vote and holds it while the bank idles, so the counter
       adds 1 in every cycle of the gap, about 301 for a 300-cycle gap
       where the model predicts 1. The release 1.0 bench never reads
       0x05C and would not see it.
     - serious
     - Each new clock sink joins a leaf with the same gating as in the
       resynthesized netlist. There every new register is clocked by
       ``clk`` without a gate, the counter's enable being on its data as
       for the other counters, so all 39 go on ungated ``clk`` leaves.
       The new bench run ``saturation`` runs on the ECO netlist as well
       as on the patched RTL.
     - Run 8: the bench entry with ``test=saturation`` on the patched
       RTL and, in ``gatesim``, on the ECO netlist, and the
       ``clock_tree`` item of ``frozen`` with the 39 added sinks listed.
       A flag that holds over idle cycles is a planted fault of the
       release run.
   * - E4
     - The counter flops are ``clk`` registers placed among the
       ``ctl_clk`` registers at the south-west. Stitched into the
       nearest chain, a counter flop can land between two ``ctl_clk``
       flops, which makes two crossings without a lockup latch. In the
       ``shift`` mode a 20 ps hop then reads about -35 ps of hold at FF
       with the 40 ps clock offset.
     - moderate
     - Each new flop is stitched into the nearest chain of its own
       clock, and the chains are kept balanced.
     - Run 8: ``make scan-flush`` through all 16 chains of the ECO
       netlist (478 to 483 flops), and ``shift``-mode hold in the
       release 1.1 sign-off.
   * - E5
     - The committed LEF and Liberty views stay equal when a rebuild
       differs inside the block, so the ECO could start from a database
       other than the one handed over while every check passes.
     - moderate
     - The ECO stage first compares the rebuilt release 1.0 netlist and
       DEF with digests recorded from the release 1.0 layout, and stops
       if they differ.
     - ``make eco-start`` in every ECO build, and the planted fault
       ``start_layout_changed`` of the release 1.1 sign-off, which adds
       one byte to the start DEF and is caught with "the start layout
       differs from release 1.0".

Review of the release 1.2 plan
==============================

Release 1.2 is the 1.2 GHz grade of the release 1.1 function, laid out
again in the same outline and with the same pins (*KLODZKO-DVF
displaced-vertex finder: design plan*, section 13). Its plan was reviewed
in the same way before the grade was built, against the locked limits of
the grade as well. The review recomputed the port budgets inside the
block (408.3, 318.3 and 941.6 ps), the paths between the clocks
(768.3 ps), the macro power (2.679 mW, locked as 2.68) and the event
window (720 cycles against the kept 672), which hold, and the three
findings below were kept. Each covering run is run 9 of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst release 1.0 path at 833.3 ps, into the ranker's
       ``sort_1``, shares about 50 ps of hold buffers with the short
       path that needed them, because its capture leaf is later by a
       skew s. Cutting the skew by d frees d of buffer delay but moves
       the capture edge d earlier, so the setup slack stays where it
       was; shortening a shared clock gate cascade gains nothing in
       sign-off, whose common-path removal already takes out its
       variation. The plan counted both as time.
     - moderate
     - Only two levers are counted: SLVT on the critical cones, and hold
       buffers kept off every branch that a setup-critical path uses,
       launch outputs included, with the skew kept. The clock gate
       cascade is counted for no time.
     - Run 9: ``make grade-worst-paths`` on the release 1.0 layout read
       at 833.3 ps and on the grade's layout, with the hold buffers and
       SLVT cells on the worst paths, ``make check-slvt`` for the SLVT
       share, ``make report-clock-trees`` for the skew, and the grade's
       sign-off setup at SS and hold at FF.
   * - G2
     - A retiming patch, if one were needed, would go into ``eco/``
       beside the ``SAT_COUNT`` patch. A release 1.1 rebuild applies
       every patch in ``eco/``, so it would resynthesize a retimed
       ranker, the ECO would add hundreds of cells, and the 1.1 goals on
       cells added and nets rerouted would fail, or equivalence would
       fail if the ECO kept only its own change.
     - moderate
     - A patch of the grade stands in ``grade/``, apart from the 1.1
       patches, and only the grade's build applies it. None was needed.
     - Run 9: ``make signoff`` built release 1.1 again after the grade's
       work, equal to its recorded digests, with its goals, ``frozen``
       and equivalence passing.
   * - G3
     - On a fixed grid the static drop scales with the current. The
       faster clock raises logic and macro power by 1.2 / 1.12, and
       more SLVT raises the leakage, so the 3% limit holds only if the
       release 1.0 drop was at most 2.80%.
     - low (release 1.0 reads 1.58%)
     - The plan states the expected drop, about 1.7 to 1.8%, and allows
       straps on M5 and M6 off the reserved M7 tracks should it be
       exceeded, with M8 and M9 unchanged.
     - Run 9: the grade's sign-off ``ir`` at 2.68 mW a macro.

Review of the release 1.3 plan
==============================

Release 1.3 is the release 1.1 function laid out again at 892.8 ps with
its power and area recovered by physical means, in the outline and with
the pins of release 1.0 (*KLODZKO-DVF displaced-vertex finder: design
plan*, section 14). The plan was reviewed once before the release was
built, against the requirements, the whole plan, the locked limits and
the release 1.0 layout with sign-off's power table at the workload. The
review recomputed the baselines (14.38 mW of cells in release 1.0 and
521.5 um2 of hold buffers), the delay and area of the hold cells, the
clock slew of ``BUFx4`` leaves, their insertion delay and the shift-mode
port margin, which hold, and kept the four findings below. Runs 10 and
11 are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The clock tree script sets its buffer after reading the settings,
       one don't-use list serves every repair, the chains are stitched
       inside placement and clock gating is fixed in synthesis, so a
       settings file of release 1.3 alone changes nothing, while editing
       those scripts changes the command stream of releases 1.0 and 1.2,
       whose digests then fail and stop the 1.1 ECO.
     - serious
     - Each lever first becomes a setting whose default gives the
       release 1.0 command stream, with the hold cells freed only around
       each hold repair. That change lands on its own, before any
       setting of release 1.3 is used.
     - Run 10: releases 1.0, 1.2 and 1.1 rebuilt at the commit that added
       the settings, each equal to its digests. Run 11: ``make signoff``
       compared all three digests before signing off release 1.3.
   * - H2
     - Between two flops behind sibling clock gates under one leaf, the
       capture clock is still 6.2 ps later after common-path removal,
       from the derate on the unshared gate and leaf. Of 1,573 hops
       between leaf groups whose capture leaf is up to 4 ps earlier,
       1,005 carry hold buffers, against 17 of 3,606 hops inside a
       group, so ordering the chains by clock arrival leaves about 947
       crossings with a hold cell each and triples the scan wire. A
       limit of 2,000 hold cells could not be met.
     - moderate
     - Each leaf group stays whole within a chain, the groups are walked
       by place, and one hold cell is budgeted for each crossing, so
       about 2,300 to 2,500 hold cells are expected.
     - Runs 10 and 11: the hold cells by the pins that they feed before
       and after (``make lp-reports``), the scan flush through every
       chain (``make scan-flush``) and shift-mode hold in sign-off.
   * - H3
     - Of the leaf buffers' 3.48 mW, 1.11 mW is switching on the leaf
       nets, which no buffer size changes. ``BUFx6f`` leaves give about
       33.04 mW in all, over the goal, ``BUFx8`` leaves 33.43 mW, and
       ``BUFx2`` leaves reach about 81 ps of clock slew on the largest
       leaves, over the 60 ps limit.
     - moderate
     - ``BUFx4`` leaves, one for each clock gate's group, with ``BUFx12``
       at the root and trunk, and the leaf area saving counted.
     - Run 11: sign-off's ``power_mw`` and ``cell_area_um2`` goals and
       clock slew, and the power table by group before and after
       (``make lp-reports``).
   * - H4
     - At FF a hold cell's delay changes by 3.4 to 4.0 ps per fF of
       load, against 1.3 ps for ``BUFx2``, so the 1 ps gap between the
       flow's extraction and sign-off's, measured with buffers, could
       grow to about 3 ps at a hold-cell endpoint and use the whole
       3 ps allowance of the 13 ps repair margin.
     - low
     - The gap is measured again on a trial build with hold cells, and
       the round 1 margin is set from that measurement.
     - Run 10: ``make report-hold-gap`` on the trial build (at most
       1.7 ps on the copy that the repair reads, 1.1 ps behind a hold
       cell), hence 12 ps in round 1, and again on the release layout
       (at most 1.7 ps, 1.2 ps behind a hold cell). Run 11: sign-off
       hold at FF +12.5 ps and the bus coupling check +12.9 ps.

Review of the release 1.4 plan
==============================

Release 1.4 is release 1.3 with spare cell clusters placed and fixed at
the floorplan (*KLODZKO-DVF displaced-vertex finder: design plan*,
section 15). The plan was reviewed once, against the requirements, the
whole plan, the release 1.3 implementation and sign-off's description of
its checks. The review timed a spare flop with a tied clock in the static
timer and checked the cluster area against the library's LEF, and kept
the five findings below. Runs 12 and 13 are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare ``SDFHx1`` whose clock pin is tied low is reported by the
       timer's setup check as an unclocked register pin, so sign-off's
       constraint check fails in ``func`` and ``shift`` at every corner,
       in CI's early sign-off and in the full run.
     - serious
     - Each spare flop's clock pin is on the nearest ungated leaf of the
       clock of the logic around it, with its data, scan input and scan
       enable tied. The trees balance the spare flops.
     - Runs 12 and 13: sign-off of ``dvf_spare`` in both modes, the
       constraint check passing with the 146 spare flops in, early and
       full; the spare list with each spare flop's leaf.
   * - S2
     - The placement stitch and the scan reorder take every scan flop and
       stop when a spare flop's clock traces to no port, and placement
       stops on the inverters, ``BUFx4`` and hold cells on tie nets. A
       settings file of release 1.4 alone cannot get past them, and
       editing the scripts moves releases 1.0 to 1.3 off their digests.
     - serious
     - The spare placement and each exclusion become settings whose
       empty defaults give the release 1.0 command stream, landed alone
       before any spare is placed.
     - Run 12: releases 1.0, 1.2, 1.3 and 1.1 rebuilt at the commit
       that added the settings, each equal to its digests. Run 13:
       ``make signoff`` compared all four digests before signing off
       release 1.4.
   * - S3
     - With clusters barred from the bank channels, about two thirds of
       each channel, where the update-loop registers and the SRAM input
       hold cells sit, is beyond reach, and on a 14 um grid the middle
       of each square is already 14 um from its cluster.
     - serious
     - Two smaller clusters in each bank channel, about 70 on the grid
       elsewhere, and a reach of at most 15 um in x plus y.
     - Runs 12 and 13: the spare report's largest distance from a cell
       to a cluster, and its failure on a layout with the clusters of
       one channel removed.
   * - S4
     - Release 1.1 needed 48 hold buffers for 39 flops and 211 gates,
       38 on existing endpoints whose capture leaves took new sinks. A
       change of 4 flops and 30 gates needs 6 to 10 delay cells in one
       place, against one ``HB2xp67`` and one ``BUFx4`` for each cluster.
     - serious
     - Each cluster holds three hold cells (``HB1xp67``, ``HB2xp67``,
       ``HB4xp67``) beside its ``BUFx4``.
     - Runs 12 and 13: the spare report's distance from any register to
       its third nearest spare hold cell.
   * - S5
     - A ``BUFx4`` leaf gains about 1.9 ps of slew at TT and 0.6 ps of
       delay at FF for each fF of load. Four new sinks on one leaf take a
       49.7 ps leaf to about 68 ps, and a metal-only change cannot size
       the leaf.
     - moderate
     - Spare flops are clocked in the base layout. A change may add at
       most one clock sink to a leaf, and only to a leaf under 52 ps.
     - The integration notes' rules for a metal-only change; the spare
       report's slew at TT of each leaf that carries a spare flop (run
       13); the clock slew of each later change's sign-off.
