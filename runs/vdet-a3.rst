vdet-a3: top outline at 50% with the shared words crossing once
================================================================

The third attempt at the specification's 50%, judged at global route. In
vdet-a2 the packer's words and the task word each crossed the stack in both
strips (132 and 112 nets at bank 1). This run fences their registers
(``u_line_store/write_*``, ``word_bytes`` and ``u_dispatcher/task_word``) in
the gap with the crossbar, so that each word leaves the gap toward the banks
and engines on both sides, and only the pixel stream and the proposals cross
from the north band. Everything else is as in vdet-a2 (``runs/vdet-a2.patch``
and these three patterns in the gap's guide).

Result
------

Global route stopped with 7.3% of the die over capacity::

    [INFO GRT-9011] Tightest area (3168.0, 792.0) (3196.8, 820.8) um: 871% of what detailed routing can fill; 7.3% of the die is above 100%.
    [WARNING GRT-1285] 1978 nets must cross the edge of the area from (2448.0, 612.0) to (3218.4, 799.2) um, but at these settings the router counts 1168 tracks across it

Nets across the bank lines after placement were 682, 773, 790 and 494, south to
north. The words left the strips, but the gap's edge now carries 1,978 nets.
Placed timing at slow: setup -0.574 ns, hold -0.526 ns before repair.

Conclusion of the three attempts
--------------------------------

==========  ==========  ============  =================  ========================
run         spine (um)  die (um2)     global route       limit
==========  ==========  ============  =================  ========================
vdet-a1     943.68      7,992,287     13.7% over         strips at bank 1 and 2
vdet-a2     1,037.28    8,061,728     6.0% over          gap edge at bank 2
vdet-a3     1,037.28    8,061,728     7.3% over          gap edge
vdet-r6     1,350.24    8,597,785     0.7% over, routes  as built
==========  ==========  ============  =================  ========================

At 50% the crossbar between the bank pairs has to meet the data of four
banks, the read and record pins of four engines and the shared buses in a
gap that is about 780 um wide and 170 um high, and the strips beside the
banks are 126 um wide. No placement of the present line store fits that.
A line store split by engine pair, or words that cross the stack in several
beats, would change the units and the pipeline, and was not attempted in this
release. The top keeps the 1,350.24 um spine of vdet-r6, and the die-area
goal stays a listed miss with that figure.
