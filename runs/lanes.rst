=========================
Lane count at synthesis
=========================

.. sectnum::

The lane count (``LANES``) moves the cell count most. The RTL at commit
``57ec8fe`` was synthesized and placed with three, four and five lanes,
with the lane count passed to synthesis alone and the default of four left
in ``rtl/dvf.sv``. Each run used the same constraints, floorplan rules and
placement scripts::

    make place LANES=3 BUILD=build/dvf/lanes3
    make place
    make place LANES=5 BUILD=build/dvf/lanes5

Results
=======

The table below gives the synthesized netlist (cells, registers and the
standard-cell area from the LEF sizes), the outline that the floorplan
derived from it, and the placed design at the SS corner in the functional
mode. Placed cells leave out the 2,770 to 2,904 taps and the eight macros.
Slack is after detailed placement, with ideal clocks, estimated wires, 5%
derates and 25 ps setup uncertainty.

=====  ===========  =========  ==========  =============  ===========  ==========  =========
Lanes  Synthesized  Registers  Cell area   Core           Placed       SLVT share  Setup WNS
       cells                   (um2)       (um)           cells                    (ps)
=====  ===========  =========  ==========  =============  ===========  ==========  =========
3      37,484       7,180      5,254       145.8 x 97.2   39,160       7.2%        +65
4      40,097       7,428      5,701       149.0 x 99.4   41,862       6.5%        +56
5      43,196       7,673      6,102       152.3 x 101.5  45,376       7.4%        +42
=====  ===========  =========  ==========  =============  ===========  ==========  =========

A lane adds about 250 registers. The cell count does not grow evenly
(1,300 cells from three to four lanes, 3,100 from four to five), because
synthesis trades area against the clock, which it misses by 7 to 19 ps on
its own estimate in all three runs.

Open points
===========

The placed counts are before clock tree synthesis, hold repair and the
stitching of the scan chains, which will add cells. Hold was not repaired
and no routing was run, so the slack figures are estimates.

Choice
======

Five lanes come nearest the planned 50,000 placed cells, and the clock
tree, hold repair and scan stitching add to all three counts alike. The
longest fill stays well under 672 cycles at both four and five lanes, as
the workload run of the bench shows on the RTL.

=====  ============  =============
Lanes  fill_cycles   event_cycles
=====  ============  =============
4      529           501
5      492           455
=====  ============  =============

The default in ``rtl/dvf.sv`` is therefore set to five lanes.
