vdet-r5: relief of the channels between facing banks
====================================================

Several changes tried to let the channels of vdet-r4 route. Each was judged
at global route:

=================================================  ============  ============
change                                             nets across   tracks
=================================================  ============  ============
channel fence over the whole channel (90.72 um)    1141          577
the same, 109.62 um channels, lower adjustments    1157          852
crossbar registers beside the engine ports         1256 (strip)  1038
128.52 um channels, other rows thinned to 20%      1003 (gap)    445
the same, gap thinned too                          1167          874
the same, ties kept beside the memory pins         1167          874
=================================================  ============  ============

A fence over the whole channel keeps other logic out, but the buffers of the
repair join no fence, so every buffered net of the channel (clock leaves,
resets, scan enables, the crossbar selects and about 400 tie nets of the
memories' test and mask pins) crossed its ends. Moving the crossbar to the
ports took the channels out of the limit and put the strips into it.

The spine was then widened to 1500 um (24.7%). Global routing passed with
2.2% of the die above 100% (149% at the worst, at the west end of the lower
channel), but detailed routing left 14,879 violations, 11,228 of them Metal5
shorts between signals at the mouth of the lower channel and over bank 1.
Extraction then refused the layout. The same run with Metal5 kept at an
adjustment of 0.15 had 97,908 violations after its second pass and was
stopped.

Facing pairs need a channel that takes the capture and crossbar registers of
two banks and two engines, and its mouths cannot carry their wires at any
spine width tried. The next run stands the banks back to back.
