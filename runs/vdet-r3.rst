vdet-r3: narrower spine
=======================

The host and FIFO fences of vdet-r2 were placed on a spine of 1150.08 um,
which would have raised the utilization to about 35%.

=============================  ============  ============
figure                         1357.44 um    1150.08 um
=============================  ============  ============
die above 100% (trial route)   2.4%          5.5%
worst gcell                    179%          279%
Metal2 congestion (edges)      10165         23148
Metal4 congestion (edges)      8919          20348
WNS ns (ideal clocks)          +0.435        -1.504
=============================  ============  ============

The vertical layers overflowed two to three times as often, and setup failed
by 1.5 ns on wires pushed round the strips. A narrower spine needs fewer
nets across the stack first, not another fence.
