vdet-r1: placed top on the partition's final views
==================================================

The top was placed again once the partition had written its final abstract
(2196.00 x 722.10 um) and timing views. The floorplan widened the spine to
1357.44 um for its own cut estimate, which leaves a utilization of 28.4%. A
trial global route of the placed database (``route_probe.tcl``) and the cut
report judged it::

    make vdet_place vdet_cut vdet_timing build/vdet/reports/route_8_dpl.congestion.rpt

Result
------

The slow corner met setup with ideal clocks (WNS +0.722 ns), so the failing
merge path of the interim view is gone. The trial route overflowed 2.1% of
the die, 164% at the worst, and the congestion lay in two places: across the
channels between the facing banks (horizontal) and in the east strip beside
bank 1 and the gap (vertical)::

    Metal2          163955         73517           44.84%             0 /  5 / 9062
    Metal3          336888        137790           40.90%             7 /  0 / 7241
    Metal4          231519        100881           43.57%             0 /  4 / 7409
    Metal5          447104        123631           27.65%             4 /  0 / 4384

The cut report now sorts the nets across each bank line by what they join.
On the busiest line, through bank 1, 1082 nets cross:

=================  ====  =============================================================
group              nets  largest contributors
=================  ====  =============================================================
line-store return  324   bank 0/1 data to the upper crossbars, bank 2/3 data down
cascade load       200   ``cl_data`` from the gap to the south engines, AXI staging up
task               185   dispatcher queue entries spread over the line, task word
records            135   north engines' FIFO entries to the merge register
packer             99    ``write_data`` to banks 0 and 1
configuration      81    ``sym_max`` and ``cascade_len`` to both engine pairs
request, scan      52
=================  ====  =============================================================

Diagnosis
---------

About 700 of these nets are structural (return 256, records 130, one copy of
each broadcast, writes). The rest come from logic that the placer spreads
over the strips (the dispatcher queue) and from broadcasts that cross once in
each strip, because each strip carries its own pair of engines.

Not checked
-----------

Hold before the tree (-0.664 ns) is left to the repair after the tree.
