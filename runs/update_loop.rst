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

This record gives the loop timing of the release layout, run 7 of the
runs table: ``make signoff`` as one command on an empty build folder at
commit ``f44a7fb``, which runs the report among the project's own checks
after the sign-off run.

Method
======

The report is run with::

    make report-update-loop

which ``make signoff`` calls through ``make backend-checks``. The target runs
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

Both corners pass::

    update loop at SS, setup
    92 source and register pairs in 4 banks, worst 132.3 ps
    13592 paths enumerated into the loop registers, at most 50 an input, 0 negative
    2 exceptions in the constraints, 0 of them on the loop
    PASS: every update-loop path meets setup at SS, and no exception covers one

    update loop at FF, hold
    92 source and register pairs in 4 banks, worst 29.8 ps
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
``b_from_c``    ``a_addr``      523.6   529.7   483.8   506.5   48.1   39.6   55.9   40.2
``b_from_c``    ``b_addr``      573.3   606.7   562.9   594.1   45.7   37.3   45.1   29.8
``b_from_c``    ``b_valid``     593.5   586.3   571.4   588.3   67.0   80.6   79.3   74.8
``b_from_d``    ``a_addr``      515.7   522.7   437.8   489.0   54.5   49.7   61.5   53.2
``b_from_d``    ``a_valid``     563.3   598.5   527.4   559.2   71.9   63.2   67.5   58.3
``b_from_d``    ``b_addr``      565.3   599.6   516.9   587.0   60.3   52.0   74.9   44.5
``b_from_d``    ``b_valid``     585.6   579.3   525.3   581.2   81.6   90.8   108.2  84.7
``b_from_d``    ``c_addr``      532.5   539.6   494.9   517.1   54.1   49.5   53.2   41.5
``b_from_d``    ``c_valid``     550.5   591.7   539.2   618.0   76.4   65.4   78.4   46.0
``b_from_ram``  ``a_addr``      493.4   497.6   426.4   474.1   68.7   65.5   72.1   64.7
``b_from_ram``  ``a_valid``     560.7   594.3   544.5   556.7   90.1   80.2   83.5   75.9
``b_from_ram``  ``b_addr``      542.5   573.8   504.4   561.3   74.5   63.5   81.3   54.4
``b_from_ram``  ``b_valid``     565.7   552.9   515.9   557.1   91.9   99.2   109.7  92.9
``b_from_ram``  ``c_addr``      529.9   535.4   512.0   514.6   67.7   64.4   62.9   54.2
``b_from_ram``  ``c_valid``     547.9   587.5   556.2   615.5   94.6   82.4   94.4   63.6
``b_from_ram``  ``fill_copy``   607.0   602.5   469.4   504.9   53.7   47.5   101.1  89.9
``c_word``      ``b_from_c``    186.2   202.3   199.7   192.1   52.2   75.8   65.2   74.0
``c_word``      ``b_from_d``    199.4   191.7   188.5   183.1   59.3   74.9   60.8   69.9
``c_word``      ``b_from_ram``  132.3   226.1   187.7   175.4   45.6   69.3   70.6   72.7
``c_word``      ``b_lane``      266.6   302.0   289.2   279.8   40.8   36.4   35.1   36.6
``c_word``      ``c_word``      221.9   251.0   231.6   241.1   52.7   48.6   59.2   56.7
``c_word``      ``d_word``      292.7   309.9   293.0   304.7   34.4   39.5   43.0   38.8
``c_word``      ``u_regfile``   178.2   194.9   163.4   169.2   167.9  166.2  167.8  167.0
==============  ==============  ======  ======  ======  ======  =====  =====  =====  =====

The table is taken from ``reports/update_loop_ss.rpt`` and
``reports/update_loop_ff.rpt`` of the build folder. The worst setup path
of the loop runs from ``b_from_ram`` into ``c_word`` of bank 0, and the
worst hold path from ``b_addr`` into ``b_from_c`` of bank 3.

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

The report as it ran in run 6 passed a two-cycle setup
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
