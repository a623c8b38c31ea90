vdet-r4: clock trees and the first global route
===============================================

The placed top of vdet-r1 was taken through the clock tree, the balance of
the AXI clock, the repair at both corners and the engine diodes, and then
globally routed::

    make vdet_route

Clock trees
-----------

The tree builder balanced each clock alone. The core tree waited for the
engines' insertion delay (1.49 to 1.64 ns at the slow corner in their view),
so its registers were clocked about 2 ns after those of the AXI clock, and
every path from the AXI registers into the core domain missed hold by up to
1.84 ns. The repair could not close that and stopped for want of room for
delay cells. ``balance_clocks.tcl`` now adds delay cells at the root of
``axi_clk`` until its mean register arrival meets that of ``core_clk``:

===========================  ==========  ========
figure (slow corner)         tree alone  balanced
===========================  ==========  ========
core_clk mean arrival (ns)   2.387       2.250
axi_clk mean arrival (ns)    0.412       2.344
delay cells at the root      0           3
setup WNS after repair (ns)  0.077       0.647
hold WNS after repair (ns)   -1.835      0.100
===========================  ==========  ========

The memory clock pins hang on leaves of the register tree next to their read
registers, and no clock net drives more than 8 loads.

Global route
------------

The global route stopped with congestion. 817 nets had to leave or enter the
channel between banks 0 and 1, past the ends of the banks, where the router
counted 577 tracks. In the channel sat the capture and crossbar registers,
and also part of the result-merge multiplexer (188 nets), which the placer
had put in the free channel rows.

Not reached
-----------

Detailed route, fill, the final database and the GDS.
