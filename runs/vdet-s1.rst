vdet-s1: first whole sign-off of the top
========================================

The routed top of vdet-r10 was judged by the whole sign-off
(``signoff run signoff/vdet.toml --out build/signoff/vdet``, 17 minutes,
main DRC rules only as for a release). The verdict was SIGNOFF FAIL: 27
checks passed, slack and electrical were open on their listed rows, and
levels and record failed.

========== ======= ========================================================
check      verdict figures and lines of the report
========== ======= ========================================================
drc        pass    0 markers
lvs        pass    12 of 12 items
routing    pass    3.22 m of signal wire, no open or short
ir         pass    0.86% (10.4 mV) at the eight south feed points, limit 1%
power      pass    167 mW on the workload, 149 mW of it in the SRAMs
gatesim    pass    24 of 24 runs from random and all-ones starts
mutants    pass    86.7% of all modules, 70% of control logic
coverage   pass    99.4% of lines, 97.6% of branches
crossings  pass    9 of 9 items
slack      open    setup -0.329 ns, ``u_bank1/u_mem/A_DOUT[33]`` to
                   ``u_bank1/rdata[33]``, 1 of 10,562 endpoints; hold in
                   shift -0.084 ns (fast) and -0.025 ns (typical),
                   ``u_core_rst_bridge/stage[1]`` into
                   ``u_pix_rst_bridge/stage[0]/SCD``
electrical open    bank 2 ``A_ADDR[7]`` 0.715 ns and ``A_DIN[21]`` 0.646 ns
                   slew (limit 0.595); bank 1 ``A_DOUT[33]`` 83.9 fF (limit 64)
levels     fail    the partition's own sign-off says FAIL
record     error   runs/signoff.csv has no row for the top yet
========== ======= ========================================================

The open timing and electrical rows go to a scripted repair of the routed
database. The levels check follows the partition's own verdict, which
fails on gate simulation and mutants.
