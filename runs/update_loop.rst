=======================
Update-loop timing
=======================

.. sectnum::

Each of the four banks adds a vote to its histogram word in a four-stage
pipeline. Stage A registers the vote and compares its address with the
votes in B and C, stage B selects the word from the SRAM, from C or from
D, picks the byte, increments it and merges it into ``c_word``, and C
writes the word back. The loop therefore closes in one cycle through the
word select, and every path into ``c_word`` and into the word-source flags
``b_from_c``, ``b_from_d`` and ``b_from_ram`` must close at the core clock
with no timing exception. The budget of the loop is derived in the design
plan, section Update loop.

This record gives the loop timing of the finished layout of commit
``e605f73``, build folder ``/var/cache/dvf/faults/build``, whose stage
stamps match that commit, with the report of commit ``3ecbb92``.

Method
======

The report is run with::

    make report-update-loop BUILD=/var/cache/dvf/faults/build PLACE_THREADS=4 \
        -o /var/cache/dvf/faults/build/finish.done

The ``-o`` keeps make from redoing the layout stages, whose stamps hold
the path of the folder in which they were built. The target runs
``scripts/report_update_loop.tcl`` twice, each in a session of its own
with one set of Liberty: SS for setup and FF for hold. Both sessions read
the final database, the functional SDC and the SPEF of the final
extraction, so the two corners differ in their cells and not in their
wires. The register file has a typical view only, which the SDC derates
by 10%.

Each session takes the following steps.

=======================  ==============================================================
Step                     Content
=======================  ==============================================================
loop registers           every flop of ``c_word``, ``b_from_c``, ``b_from_d`` and
                         ``b_from_ram`` in every bank, 68 in a bank
pairs                    every start point in the fan-in of each register bus, grouped
                         by bus, and the worst path of each pair; a pair without a
                         timed path fails
enumeration              up to 50 paths into each register input that differ in their
                         pins, each with its slack checked
exceptions               the constraints as read are written out, and every false path,
                         multicycle path, max or min delay and disabled arc that names
                         a loop register, or a loop object on each of its sides, fails
=======================  ==============================================================

Results
=======

Both corners pass, in 10.8 s for the two sessions::

    update loop at SS, setup
    92 source and register pairs in 4 banks, worst 130.2 ps
    13592 paths enumerated into the loop registers, at most 50 an input, 0 negative
    2 exceptions in the constraints, 0 of them on the loop
    PASS: every update-loop path meets setup at SS, and no exception covers one

    update loop at FF, hold
    92 source and register pairs in 4 banks, worst 28.2 ps
    13592 paths enumerated into the loop registers, at most 50 an input, 0 negative
    2 exceptions in the constraints, 0 of them on the loop
    PASS: every update-loop path meets hold at FF, and no exception covers one

Pairs
-----

The worst slack of each pair of source bus and loop register bus is
given below in ps, as setup at SS and hold at FF for each bank (SS 0 is
the setup slack of bank 0). The
sources are the bank's own registers, the two SRAM copies of the bank
(``u_regfile``) and the fill-copy flag of the event control
(``u_ctrl.fill_copy``).

==============  ==============  ======  ======  ======  ======  =====  =====  =====  =====
Register        From            SS 0    SS 1    SS 2    SS 3    FF 0   FF 1   FF 2   FF 3
==============  ==============  ======  ======  ======  ======  =====  =====  =====  =====
``b_from_c``    ``a_addr``      542.1   538.4   493.5   528.2   40.6   39.2   53.2   36.6
``b_from_c``    ``b_addr``      580.1   610.4   582.9   610.6   39.1   36.9   44.4   35.7
``b_from_c``    ``b_valid``     609.6   577.7   576.0   599.9   56.2   85.7   77.0   65.4
``b_from_d``    ``a_addr``      525.3   531.5   449.3   487.5   50.0   49.3   60.3   47.1
``b_from_d``    ``a_valid``     559.6   593.0   535.2   570.3   69.8   67.1   63.7   50.7
``b_from_d``    ``b_addr``      571.9   603.5   538.7   603.2   54.0   51.5   73.8   50.5
``b_from_d``    ``b_valid``     601.4   570.8   531.8   592.5   71.1   95.4   105.1  76.0
``b_from_d``    ``c_addr``      534.1   553.0   524.4   546.1   48.7   51.5   54.9   49.0
``b_from_d``    ``c_valid``     550.4   591.3   532.2   615.5   72.1   66.9   79.7   43.9
``b_from_ram``  ``a_addr``      511.0   505.9   429.4   485.3   64.1   65.1   70.8   61.7
``b_from_ram``  ``a_valid``     557.5   588.4   548.6   568.1   87.9   84.4   79.6   68.3
``b_from_ram``  ``b_addr``      548.6   576.8   518.3   577.0   66.6   64.1   80.3   60.9
``b_from_ram``  ``b_valid``     582.8   542.1   514.2   569.4   80.8   104.1  107.3  84.3
``b_from_ram``  ``c_addr``      532.0   548.3   537.8   543.9   62.4   66.9   63.6   61.7
``b_from_ram``  ``c_valid``     548.3   586.6   545.6   613.3   90.2   84.2   95.5   61.5
``b_from_ram``  ``fill_copy``   605.9   597.9   509.2   553.9   53.9   55.9   60.2   46.4
``c_word``      ``b_from_c``    198.4   178.7   180.4   150.5   56.7   78.5   62.4   75.7
``c_word``      ``b_from_d``    210.2   133.4   171.5   136.7   64.2   57.7   57.7   71.9
``c_word``      ``b_from_ram``  131.8   156.1   174.5   132.7   50.3   68.9   66.7   73.9
``c_word``      ``b_lane``      279.3   293.6   278.5   226.7   44.5   37.8   28.2   37.8
``c_word``      ``c_word``      254.5   250.6   238.4   217.0   53.6   49.7   60.5   58.3
``c_word``      ``d_word``      305.6   304.1   276.7   262.2   38.9   39.3   42.2   43.2
``c_word``      ``u_regfile``   201.0   189.6   160.3   130.2   166.6  161.2  165.7  166.7
==============  ==============  ======  ======  ======  ======  =====  =====  =====  =====

The worst setup path of the loop starts at the SRAM of bank 3 and the
worst hold path runs from ``b_lane`` into ``c_word`` of bank 2.

Path counts
-----------

The paths enumerated into each register bus are counted below. The counts
are the same at both corners and in every bank, and none of the paths has
a negative slack.

==============  =========  ===============  ===================
Register        Inputs     Paths per bank   Paths, four banks
==============  =========  ===============  ===================
``b_from_c``    1          48               192
``b_from_d``    1          50               200
``b_from_ram``  2          100              400
``c_word``      64         3,200            12,800
all             68         3,398            13,592
==============  =========  ===============  ===================

Only 48 paths into ``b_from_c`` differ in their pins, so the limit of 50
leaves none out there. Into the other registers more paths exist than the
limit takes, and those left out are no worse than the last one taken,
because the paths of each input are taken in order of slack.

Exceptions
----------

The functional SDC holds two exceptions, the bound on the reset inputs
(``set_max_delay 400`` to the first synchronizer stages) and the false
hold path from the reset ports. Neither names a loop register or lies on
a loop path.

Checks seen to fail
===================

The report of the commit before ``3ecbb92`` passed a two-cycle setup
exception on ``c_word[5]`` of bank 2, because it kept a single register
of each bus (``dict lappend`` with two keys keeps only the last one). The
same input now fails at both corners, with exit status 1::

    FAIL: set_multicycle_path covers update-loop paths: -setup -to {{pins {g_bank[2].u_bank.c_word[5]$_DFFE_PP_/D}}} 2
    FAIL: bank 2: c_word[*] from b_lane[*] misses hold by 844.6 ps

The hold failures at FF follow from the setup exception, which moves the
hold check one cycle back. A false path from the ``b_lane`` registers of
bank 1 fails both as an exception and as a pair with no timed path::

    FAIL: bank 1: no timed path from b_lane[*] into c_word[*]
    FAIL: set_false_path covers update-loop paths: -from {{{cells {g_bank[1].u_bank.b_lane[0]$_DFFE_PP_}}} ...

Open points
===========

The register file is timed from its typical view at both corners, so its
clock-to-output at SS and FF is an estimate. The report reads one
extraction for both corners, while the sign-off timing uses the corners'
own RC. The enumeration stops at 50 paths an input, so the path counts
give the paths examined and not all paths of the loop.
