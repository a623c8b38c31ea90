vdet-r2: fences against the north-south demand
==============================================

Three fence sets were tried at the spine of vdet-r1 (1357.44 um), each judged
by the cut report and a trial global route of the placed database.

- Host fence in the south band for the event counters and the cascade loader,
  so that only events and the AXI staging cross.
- Dispatcher fenced in the north band beside the shadow search.
- Each engine's request FIFO and its result-FIFO control beside its ports,
  by index ranges of the flattened bits (``fifo_entry[0:51]`` for engine 0).

Result
------

=============================  ============  ============  ============
figure                         vdet-r1       all three     host, FIFOs
=============================  ============  ============  ============
nets across bank 1 line        1082          941           1040
nets across bank 2 line        988           1079          1180
die above 100% (trial route)   2.1%          2.9%          2.4%
worst gcell                    164%          192%          179%
total congestion (edges)       28096         31699         30916
WNS ns (ideal clocks)          +0.722        +0.016        +0.435
=============================  ============  ============  ============

Diagnosis
---------

The host fence moved 50 cascade nets off the bank 1 line, and the dispatcher
fence took the task group from 185 to 71 there. Both pushed the front end
into the strips of the upper pair, whose line then got worse, and the north
band crowded round the projection memory. None of the sets lowered the
congestion, which stayed in the channels between the facing banks. The
fences were taken out again, and the index-range patterns were kept in the
floorplan script.
