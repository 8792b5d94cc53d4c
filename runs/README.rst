==========
Runs table
==========

.. sectnum::

Every run that decided something is listed below, at the SS corner in the
functional mode unless stated. Slacks from placement and global route use
estimated wires; sign-off slacks use extracted parasitics, 5% derates, 10%
on the register files and the 40 ps offset between the clocks. Figures
that rest on the register file's typical-only Liberty are estimates.

Table
=====

The table gives, for each run, the commit of its inputs, the stage it
reached and its main figures. Area is the standard-cell area without the
macros (2,247.2 um2).

====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================
Run   Commit    Stage            Setup WNS   TNS       Hold WNS   Overflow  DRC    Area (um2)  Record
====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================
1     57ec8fe   placement, 3-5   +65 / +56   0         n/a        n/a       n/a    5,254 to    ``lanes.rst``
                lanes            / +42 ps                                          6,102
2     003e37d   placement        +29.3 ps    0         n/a        n/a       n/a    5,775       ``equivalence.rst`` (Booth
                                                                                               products)
3     003e37d   sign-off         -99.5 ps    -3,749    +2.2 ps    0         0      7,241       ``first_signoff.rst``
                                                       ps (FF)
4     d2e9869   placement        +56.4 ps    0         n/a        n/a       n/a    5,664       ``equivalence.rst``
5     1406289   sign-off         +17.7 ps    0         +5.6 ps    0         0      7,107       ``final_signoff.rst``
                                                       (FF)
====  ========  ===============  ==========  ========  =========  ========  =====  ==========  ====================================

Run 3's layout was built with constraint edits that were committed right
after it, in ``42cce39``. Runs 1, 2 and 4 give the synthesized cell area;
runs 3 and 5 the placed area that sign-off reports. Run 1 gives the
synthesized area of three and five lanes.
