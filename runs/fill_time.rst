=================
Fill time
=================

.. sectnum::

An event of 48 tracks makes 48 x 32 = 1,536 votes, and the block must
fill one histogram copy with them within the event period of 24 bunch
crossings, 24 x 28 = 672 ``clk`` cycles (design plan, section Fill time).
The fill time is counted from the event's first vote to the write of its
last one, and the block publishes it in ``FILL_LAST`` and the longest in
``FILL_MAX``. This record gives the figures of the release layout's
bench, run 7 of the runs table: ``make signoff`` at commit ``f44a7fb``,
whose sign-off ran every bench entry on the RTL and recorded the figures
in ``runs/signoff.csv``. The bench runs on the RTL, so the cycle counts
hold for the netlists as well, which gate-level simulation checked with
the same runs from four starting states.

Sustained workload
==================

The run ``+test=workload`` plays the 24 events of the generated workload
case back to back at the input's full rate, and checks every list against
the reference model.
It polls ``EVENT_COUNT`` and ``FILL_LAST`` through the run, so that every
event's fill time is seen, and fails if an event goes unmeasured or if the
longest of them differs from ``FILL_MAX``. The log of run 7
(``signoff/bench/run.test=workload.log`` in the build folder) ends::

   FIGURE fill_cycles 492
   FIGURE fill_cycles_min 416
   FIGURE fill_cycles_mean 451.3
   FIGURE fill_events 24
   FIGURE event_cycles 455
   BENCH PASS

The figures are set beside the plan's estimates below, in cycles of
``clk``.

==============================  =============  ===================  =============
Figure                          Measured       Plan (four lanes)    Limit
==============================  =============  ===================  =============
fill time, least                416            384, no conflict
fill time, mean                 451.3          465
fill time, most                 492            495                  672
events measured                 24
event interval                  455            510 at the most
==============================  =============  ===================  =============

The block has five lanes, for which the plan gives no planning model, so
the four-lane column is the nearest estimate. The longest fill leaves 180
cycles, 27% of the period, and the sign-off goal ``bench_fill_cycles``
holds it to 672. The event interval is the mean spacing of the ends of
successive lists at the output, which the run also holds to 672, so the
block kept pace with events offered faster than the specification's
period.

Two-bank event
==============

Each lane steps the rings of a track in order, so its points alternate
ring parity, and an event whose tracks all lie in one phi bin with no
curvature and no impact parameter loads only two of the four banks. Such
an event can take no more than two votes a cycle and must stall the
input, while its list stays exact. Event 9 of the generated corner case
is one, and the run ``+test=corner`` finds it from its tracks, plays the
case up to it, waits until the block is quiet, plays it on its own, and
compares its list with the model's. It prints::

   two-bank event 9: 48 tracks, 1536 votes, fill 776 cycles, list exact 1
   FIGURE two_bank_fill_cycles 776
   FIGURE two_bank_list_exact 1
   BENCH PASS

=============================  ===========  ================
Figure                         Measured     Plan
=============================  ===========  ================
votes                          1,536        1,536
fill time                      776          about 768
list against the model         exact        exact
=============================  ===========  ================

The fill takes 8 cycles more than 1,536 / 2, which is the pipeline's
depth at the start and the end. The run fails if the fill is shorter
than half the votes, since two banks take at most two votes a cycle, and
if ``STALL_COUNT`` is still 0 after the two-bank events. It passed, so
the input stalled. The count covers the whole corner run and is not
printed, so the stall of event 9 alone is not measured.

Not checked
===========

- The fill time is measured on the RTL at the register level. Gate-level
  simulation repeats the runs without delays.
- The specification's period is a bound for sustained 48-track events.
  The workload's events are generated, and a real trigger's events may
  take longer where more tracks share banks, up to the two-bank case,
  which stalls the input as specified.
