vdet-r6: banks back to back, routed to GDS
==========================================

The banks now stand in two pairs back to back: bank0 (R0) faces its pins
into the south band, bank1 (MX) and bank2 (R0) face a gap of 241.92 um
between the pairs, and bank3 (MX) faces the north band. The gap holds the
capture registers of the inner banks, the crossbar register of every engine
and the shared cascade entry. The outer banks' capture registers stand in the
band rows beside their pins, and the event counters in the south band beside
the AXI registers. The spine was set to 1350.24 um (28.6%) from global-route
trials, and the top was taken to the final database and GDS::

    make vdet_final vdet_gds
    make vdet_slack

Trials at global route
----------------------

=========================================  ==================================================
arrangement                                global route
=========================================  ==================================================
spine 1222.56 um, dispatcher unguided      1095 nets on 813 tracks across bank 2
dispatcher fenced in the gap               2760 nets on 2194 tracks across the gap's edge
dispatcher and counters in the south band  1078 nets on 916 tracks across bank 2 (1270.08 um)
spine 1350.24 um, dispatcher and counters  passes, 1.4% of the die over 100%
spine 1350.24 um, counters only            passes, 0.7% of the die over 100%
=========================================  ==================================================

The dispatcher in the south band crowded the rows behind the south ports,
and detailed routing stood at 68,728 violations after its third pass there,
so it was stopped. With only the counters fenced it routed.

One fault of the balance script showed in the first complete run: it typed
the supply nets of the delay cells as clock nets, so the router treated the
grid's vias as its own (11 cut-spacing markers on Via3 of VDD and VSS) and
extraction refused the layout. The script now types only the signal nets.

Result
------

============================================  =============
figure                                        value
============================================  =============
die                                           5772.96 x 1489.32 um
utilization at the floorplan (scan flops)     28.6%
cell area at the end (no fill)                477,904 um2 (24,649 cells)
nets across bank lines, placed                707, 1001, 1070, 856
global route, die over 100%                   0.7% (142% at the worst)
core and AXI mean register arrival            2.370 and 2.349 ns
setup and hold after the tree's repair        +0.555, +0.100 ns
setup and hold on extracted wires, final      +0.210, +0.092 ns
detailed route markers, antennas              0, 0
limit violations after the routed repair      1 slew (bank1 A_ADDR[4], 0.61 ns for 0.60)
============================================  =============

Before-and-after against the first placed top:

=============================  ============  ============
figure                         vdet-r1       vdet-r6
=============================  ============  ============
spine                          1357.44 um    1350.24 um
busiest bank line, placed      1082          1070
total congestion (edges)       28096         14627
die over 100%                  2.1%          0.7%
routes                         no            yes, 0 markers
=============================  ============  ============

Not checked here
----------------

The sign-off's timing and electrical run on this layout is vdet-r7. The
drop, the decks and the whole sign-off were not run.
