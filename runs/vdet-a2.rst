vdet-a2: top outline at 50% with the partition shaped for the 4:1 strip
=========================================================================

The second attempt at the specification's 50%, judged at global route. It
keeps the floorplan of vdet-a1 and widens the strips by the partition's
shape and the spine's true width.

Changes against vdet-a1 (``runs/vdet-a2.patch``):

- The partition takes the 4:1 solution of the Narrows-VDET specification
  (section Sizes): 2,302.08 x 687.96 um (1,583,739 um2, 53.8%). It routed on
  its own with setup +0.437 ns at global route.
- Its pins stand at every second Metal3 track (0.84 um), so that each
  engine's line-store and record pins lie between the middles of the inner
  banks.
- The spine excludes the channel between the engines from its free area,
  which gives 1,037.28 um at 50% and a die of 5,672.16 x 1,421.28 um
  (8,061,728 um2, aspect 3.99).

Result
------

Global route stopped with 6.0% of the die over capacity::

    [INFO GRT-9011] Tightest area (3168.0, 792.0) (3196.8, 820.8) um: 731% of what detailed routing can fill; 6.0% of the die is above 100%.
    [WARNING GRT-1285] 1170 nets must cross the edge of the area from (0.0, 0.0) to (5672.2, 799.2) um, but at these settings the router counts 540 tracks across it

===========  ======  ======  ======  ======
group        bank 0  bank 1  bank 2  bank 3
===========  ======  ======  ======  ======
packer       158     132     152     153
return       82      92      116     114
request      1       0       64      78
records      66      72      28      5
cascade      146     148     148     0
config       71      75      63      1
task         134     112     73      0
front        23      62      87      64
scan         32      17      17      0
total        713     710     749     415
===========  ======  ======  ======  ======

The strips give 1,054 tracks. Placed timing at slow: setup -1.455 ns on the
records' round-robin select, which now fans out from the engines' record
pins to the merge register in the gap (``u_result_merge/in_count[0]`` to
``merge_data[25]``), hold -0.633 ns before repair.

What it showed
--------------

The shape gave 2 points of overflow against vdet-a1's second layout. The
tightest place moved to the edge of bank 2's pins above the gap, where every
engine pin group beyond the line-store and record groups, the outer banks'
data and the shared buses meet. Two probes with the same floorplan and a
wider spine (build folders w1150 and w1250) still overflowed on 3.0% and 2.5%
of the die, each with about 1,530 nets across the gap's edge against 1,178
tracks, so the gap itself is now the limit, not the strips.
