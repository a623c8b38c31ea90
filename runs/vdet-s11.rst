vdet-s11: the top's base of release 1.7
=======================================

The top was laid out again from the mended line store of run rtl-r2. It
synthesizes to 14,499 cells (13,591 in release 1.6): the guards' read
counts and column bounds, the written word's slot and column, the result
merge's box flags and the stale counter's backlog add 154 registers and
16,507 um2 with scan flops, so the top's cells need a spine of 1,051.20 um
at 50%, against the 1,046.88 um of release 1.6's outline. The partition's
RTL and layout are unchanged (run eng-s10).

Eight layouts were made. Each took 6 to 18 minutes to the final GDS on 12
threads, and each change below came from the reports of the one before:

=====  =================================================  ====================================================
try    change                                             outcome
=====  =================================================  ====================================================
1      new RTL, spine sized for 50% (die 4.32 um wider),  six TopVia1 cut-spacing markers on VSS at x 3,118.65
       projection memory against the east engines' halo   to 3,121.07 um, y 1,383 um, where the memory had
                                                          moved from under the grid; a short in the south
                                                          capture channel after the routed repair
2      spine held at the north row (50.3%)                routed repair short of rows at its 95% bound: setup
                                                          -0.913 ns, and the pin stage stopped on the bound
3      repair bound 97%                                   rows bind at 96.0%; setup -0.085 ns after the routed
                                                          repair; the pin stage's 77 hold pads left 34
                                                          shorts in the 5.28 um gap between ``u_engine1`` and
                                                          ``u_bank1`` (also with the layer adjustments in the
                                                          pin stage's global route, and 32 after the router's
                                                          own mending pass)
4      the two west gaps closed to signal routes          1,281 violations at detailed route, where the nets
                                                          that had used the gaps crowded the east strips
5      gaps given half their tracks at global route       29 violations after the routed repair, setup -0.239
                                                          ns
6      spine sized for 50%, projection memory kept at     routed clean; setup -0.132 ns on ``rdata[4]`` of the
       x 3,122.40 um                                      projection memory into ``upd_p[14]``
7      setup margin 0.3 ns in every repair                global route stopped on congestion (GRT-0232)
8      try 6 with a fence for the projection memory's     routed clean; setup +0.148 ns, hold +0.095 ns
       read registers                                     (flow's figures)
=====  =================================================  ====================================================

The path of try 6 ran from the projection memory's read register, in the
rows under the memory's pins, down to the middle region, back up to those
rows, and down and up again to ``upd_p[14]``, which the placer had also put
in those rows beside the memory's data pins: four crossings of the 210 um
strip beside the north pair, and a launch clock 0.73 ns later than the
capture clock. The fence (``capture_proj``, 54 cells in three rows) holds
the rows for the read registers, so the update's registers and logic stay in
the middle region and the path crosses once. Global routing then read
+0.350 ns where it had read +0.188 ns.

Tries 3 to 5 were not kept: the gaps' tracks are needed at detailed route,
and the pin stage's failure went with the wider spine of try 6. The commits
keep only the changes of try 8: the spine sized for 50% (which takes back
commit a6a392c), the projection memory beside the pixel pins' gap, the fence
and the repair bound of 97%.

The routed stages read::

    Global route: setup 0.350 ns, hold -0.132 ns
    After repair: setup 0.346 ns, hold 0.065 ns
    Routed: setup 0.152 ns, hold 0.060 ns, slew 80, capacitance 49, fanout 9
    Repaired: setup 0.146 ns, hold 0.094 ns, slew 8, capacitance 5, fanout 0
    Repaired (shift): setup 17.713 ns, hold 0.092 ns, slew 2, capacitance 3
    Port hold delay cells: 133
    Pin buffers: 9
    Repaired (pins): setup 0.148 ns, hold 0.095 ns, slew 0, capacitance 0

Global routing ended with 2,892 tracks of overflow on 1,659 gcell edges
(3,115 in release 1.6), and detailed routing and every routed repair with
no violation. The floorplan check passes with 50.0% in a spine of 1,051.20
um. The spare stage placed 432 cells in 24 groups.
