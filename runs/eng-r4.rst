eng-r4: hold margin restored on the routed layout, whole sign-off
=================================================================

Routing took back part of the 0.1 ns hold margin that the memories' inputs
were given before routing. In eng-r3 the extracted layout kept 0.078 ns and
sign-off read 0.058 ns at the fast corner, on the data inputs of
``u_cascade_mem``::

    hold/func/fast_1p32V_m40C pass 0.057654 ns (at least 0), cl_data_q[8]$_DFF_PP0_/Q to u_cascade_mem/u_mem/A_DIN[8]

The top's flat timing can read hold inside a partition worse than the
partition's own run does, so the margin is worth keeping.

Fix
---

The repair stage of the routed layout (``14_eco``) now repairs hold to the
same 0.1 ns as before routing, on the extracted wires. It added 889 hold
cells and resized 26, routed 1,688 nets again, and the router ended with no
violation. The run was then given the whole sign-off, with ``--record`` so
that ``runs/signoff.csv`` holds its figures::

    make engine_final engine_gds engine_views engine_abstract
    signoff run signoff/vdet_engine.toml --record --out build/signoff/vdet_engine

==============================  ============  ============
Figure                          eng-r3        eng-r4
==============================  ============  ============
Setup slack, slow (ns)          0.489         0.489
Hold slack, fast (ns)           0.058         0.108
Hold slack, slow (ns)           0.226         0.343
Cell area (um2)                 742,530       748,999
Wire length (mm)                1,495         1,504
Power, typical (mW)             36.69         36.75
Drop on VDD, VSS (%)            0.064, 0.053  0.064, 0.053
DRC markers                     0             0
LVS faults                      0             0
==============================  ============  ============

The worst hold endpoint is now a port path (``ls_rd_data[44]`` into
``ls_rd_data_q[44]``) at 0.108 ns. The worst setup path is still the read
of ``u_patch_mem`` into ``u_patch_mem/b_rdata[29]``.

Result
------

25 checks passed: every layout, deck and timing check, and the bench,
coverage, equivalence and RTL proofs. Clock skew at the port registers was
0.065 ns at slow (limit 0.5 ns), and the largest clock slew 61 ps at
typical (limit 150 ps). The verdict was FAIL on three checks that the
layout cannot mend::

    FAIL  design       13 of 14 items passed, 2 s
            fail macros: 1 macros of the RTL are missing from "macros": RM_IHPSG13_1P_512x16_c2_bm_bist
    FAIL  gatesim      0 of 24 items passed, 685 s
            fail synth/test=frames: fails from seed2, seed3, ones: %Error: line_store.sv:411: Assertion failed in vdet_tb.dut.u_line_store.g_return[0].grant_returns: 'assert' failed.; ...
    FAIL  mutants      1 of 2 items passed, 1183 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); ...

The design description lists two of the three memories that the bench
compiles. Gate simulation fails alike on the synthesized and the final
netlist, in assertions of the top's RTL, so the layout does not cause it.
The mutant score belongs to the bench. Each stands in ``signoff/pending``
with its figure and cause.

Not checked
-----------

The run with the pending rows in place was not repeated, apart from the
design check, which then read OPEN. Density rules were not run, since the
configuration does not ask for them. The abstract and the timing views are
not judged by the partition's sign-off. Their use at the top is.
