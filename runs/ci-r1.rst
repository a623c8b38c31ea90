ci-r1: CI on release 1.5, the top's floorplan check
===================================================

CI ran ``make ci`` on the landing of release 1.5 (commit 0e2e71d, the
documentation after c044800) and failed after 996 s in ``make vdet_check``,
on the top that CI places from the synthesized netlist::

    CHECK utilization: FAIL 1 problem(s) (target 50%, 46.3% in a spine of 1046.88 um, now 50.4%)
      utilization 46.3% in a spine of 1046.88 um, against 50%
    CHECK engines: PASS (4 engines, channel at most 30.0 um)
    CHECK ports: PASS (223 signal ports, pix_* north, the rest south)
    CHECK macros: PASS (5 memories, middle region 434.52 to 986.76 um)
    CHECK layers: PASS (signals Metal2-Metal5, supply up to TopMetal2)
    FAIL 1 of 5 checks on build/vdet/8_dpl.odb

The closure runs of release 1.5 had not run ``make vdet_check``: the whole
sign-off and ``make signoff`` do not call it, only CI does.

Diagnosis
---------

The floorplan sizes the spine for 50% with scan flops, and widens it where
the north row of memories needs more. Release 1.5's clock gates took the
top's cells from 398,578 to 375,185 um2 with scan flops (run vdet-s9's
floorplan), so 50% needs a spine of 1,003.68 um (1,037.28 um in release
1.4). The north row, ``u_bank3`` (784.48 um), the pixel pins' gap
(15.36 um) and the projection memory (236.8 um) between the engines' halos
(2 x 5.04 um), needs 1,046.72 um, rounded to 1,046.88 um on the track
pitch. The spine therefore stayed at release 1.4's width, and the cells
fill 46.3% of it (49.2% in release 1.4, which the check's 2-point band
still took).

No narrower north row fits the floorplan (*Top-level layout*, section
*Sizes*): the projection memory beside a bank needs 1,021.28 um with no
gap or halo, in the middle region it would leave ``u_bank2`` about 340 um
of region against the 500 um kept, and turned by 90 degrees its pins would
face the pixel gap or the engines' halo while its upright Metal4 supply
pins ran parallel to the Metal5 straps. The top keeps its floorplan, and
the miss is listed (design review DR-35; README, section *Closed and
open*).

Fix
---

``flow/vdet/check_floorplan.tcl`` (commit a9ce213) now:

- fails a spine wider than the wider of what 50% needs and what the north
  row needs, each on the track pitch;
- fails a utilization more than 2 points over the target, or under it
  while the north row does not set the spine;
- reports a utilization more than 2 points under the target, where the
  north row sets the spine, as ``CHECK utilization: MISS (listed)`` while
  ``utilization`` stands in ``flow/vdet/listed_misses.tcl``, and fails it
  otherwise;
- fails a listed miss that does not occur.

The top's ``make vdet_check`` also prints the check's reason lines.

Seen to fail
------------

On the placed top of run vdet-s9 (``build/vdet/8_dpl.odb`` of release 1.5)
the check was run with the list as committed, then on three bad inputs,
each a line added to a copy of ``flow/vdet/listed_misses.tcl``:

======================== ====== ===========================================================
input                    exit   lines
======================== ====== ===========================================================
as committed             0      ``CHECK utilization: MISS (listed) (target 50%, 46.3% in a
                                spine of 1046.88 um, now 50.4%)``; ``PASS 5 checks on
                                build/vdet/8_dpl.odb, 1 of them a listed miss``
list emptied             1      ``utilization 46.3% under 50%, since the north row of
                                memories sets the spine at 1046.88 um (1003.68 um for 50%),
                                is listed in no listed_misses``
pixel gap taken as 0     1      ``the spine is 1046.88 um, wider than the 1003.68 um for 50%
                                and the 1031.52 um of the north row``; ``utilization 46.3%
                                in a spine of 1046.88 um, under 50%``
target taken as 46%      1      ``utilization 46.3% is within 2 points of 46%, but listed in
                                listed_misses``
======================== ====== ===========================================================

CI again
--------

``.ci/run`` on a fresh clone of commit a9ce213, with an empty build folder
and an empty HOME, ran from 06:50 to 07:08 and passed (exit 0). Its top,
placed from CI's own synthesis, needs 1,004.64 um for 50% (1,003.68 um in
run vdet-s9) and reads::

    CHECK utilization: MISS (listed) (target 50%, 46.3% in a spine of 1046.88 um, now 50.4%)
      utilization 46.3% under the 50% target: the north row of memories sets the spine at 1046.88 um, against 1004.64 um for 50%
    PASS 5 checks on build/vdet/8_dpl.odb, 1 of them a listed miss

The rest of ``make ci`` passed: the unit tests and ``tests/eco1``, the
sign-off groups ``lock``, ``design``, ``bench`` and ``mutants`` of the top
and ``lock``, ``design`` and ``bench`` of the partition, the partition's
placement, equivalence and floorplan check (utilization 55.67% at the
floorplan, 7 checks), the top's synthesis and equivalence, both early
sign-off runs, both port checks and the reset X check (34 passed).

No layout changed: the floorplan, the final layouts and every sign-off
figure of release 1.5 (run rel-6) stand. The partition's floorplan check
was not changed.
