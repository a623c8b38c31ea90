eng-s2 and vdet-s2: whole sign-off of both levels after the repairs
===================================================================

The partition was judged first (``signoff run signoff/vdet_engine.toml
--record``), then the top with the routed repairs of vdet-r11
(``signoff run signoff/vdet.toml --record``). The project's own checks ran on
the same final netlists.

================ ================================= =================================
check            partition (eng-s2)                top (vdet-s2)
================ ================================= =================================
verdict          SIGNOFF OPEN, 27 passed            SIGNOFF OPEN, 29 passed
setup, slow      +0.489 ns                          +0.063 ns
hold, worst      +0.108 ns                          +0.066 ns
drc, lvs         0 markers (main and extra rules),  0 markers (main rules), match
                 match
ir               0.064% at 34 mW                    0.80% at 156 mW, eight south
                                                    feed points a net
gatesim          24 of 24                           24 of 24
mutants          open: 25 of 30, control 90%        27 of 30 and 14 of 20, pass
coverage         99.7% lines, 99.0% branches        99.4% lines, 97.6% branches
levels           not applicable                     open, the partition is open
================ ================================= =================================

Own checks on the final netlists: the scan shift simulation passes all 20
chains (4 x 1,167 top flops, partition chains of 2,125 and 2,126 flops), the
reset X check passes 34 items, the second port check gives 177 identical
records on the sky130 reference and the routed IHP netlists, and flat timing
of the top with each partition copy's own parasitics passes 48 items (func
setup +0.060 ns at slow, hold +0.083 ns at fast; shift hold +0.021 ns at
fast).

The one open item is the partition's mutant score (signoff/pending), whose
survivors sit in the cascade and need better tests.
