eng-r3: first whole sign-off of the engine
==========================================

The layout of eng-r2 was given to the whole sign-off::

    signoff run signoff/vdet_engine.toml --out build/signoff/vdet_engine

Result
------

Every layout and deck check passed. DRC, with the kit's main and extra
rules, took 17 minutes and found nothing, and LVS matched every pin. The
verdict was FAIL on three causes, none of them in the layout::

    ERROR bench        0 of 1 items passed, 1 s
            error run: the bench does not build: %Error-MODMISSING: rtl/kit/ihp/vd_sram_1p_512x16.sv:15:3: Cannot find file containing module: 'RM_IHPSG13_1P_512x16_c2_bm_bist' (a macro needs its [[macro]] entry, a pad its corners' extra_lib); ...
    FAIL  sdc          12 of 20 items passed, 118 s
            fail input_delay/func: cfg_cascade_len[0], cfg_cascade_len[1], cfg_cascade_len[2] and 207 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.2] ns against the mean clock arrival at slow_1p08V_125C)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vdet_engine: run once with --record, and commit it

Causes and fixes
----------------

The partition is tested inside the top, so the bench compiles the top's
line store and its 512x16 memory. The configuration named only the
partition's own memories. A ``[[macro]]`` entry for
``RM_IHPSG13_1P_512x16_c2_bm_bist`` now names it. The bench, coverage,
mutants, gate simulation, power and drop checks all failed on this alone.
With the entry, the bench passed (15 of 15), and power and drop passed on
the final netlist (36.7 mW, 0.064% on ``VDD`` and 0.053% on ``VSS``).

The configuration gave no port budget. A ``[[timing.port]]`` entry now
states the spine's budget as the partition's constraints split it with the
top: 4.2 ns outside on each side, ``sg13g2_buf_4`` as driver and 10 fF as
load. With it, the sdc check passed (20 of 20).

The record check needs a run with ``--record``, which eng-r4 makes.

==========================  ============  ============
Check                       eng-r3        After fixes
==========================  ============  ============
bench                       error         15 of 15
sdc                         12 of 20      20 of 20
power                       error         3 of 3
ir                          error         2 of 2
drc                         3 of 3        not rerun
lvs                         11 of 11      not rerun
slack (setup, hold ns)      0.489, 0.058  not rerun
==========================  ============  ============

Not checked
-----------

Coverage, mutants and gate simulation were not rerun after the fix, so
they wait for the whole run of eng-r4. The DRC took the extra rules, but
not the density rules, which the configuration does not ask for.
