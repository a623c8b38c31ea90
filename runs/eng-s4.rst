eng-s4: partition in the 4:1 shape with its pins at the south end
==================================================================

The partition of run vdet-b1, signed off by ``make signoff`` at commit
0e0b04d in the working build folder. Its outline is 2,302.08 x 687.96 um
(1,583,739 um2, 53.8% at the floorplan), and its 299 signal pins stand at
every second Metal3 track from 15.96 to 266.28 um on the east edge, the
shared groups first.

::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================== ================ ================
figure                     eng-s3 (1.0)     eng-s4
========================== ================ ================
die (um)                   2,196.00 x       2,302.08 x
                           721.98           687.96
setup, slow (ns)           +0.488           +0.393
hold, all corners (ns)     +0.109           +0.055
IR drop VDD / VSS          0.063% / 0.053%  0.054% / 0.044%
power, workload (mW)       34.0             34.3
mutants, all / control     86.7% / 90%      86.7% / 90%
coverage, lines/branches   99.7% / 99.0%    99.7% / 99.0%
placed cells               31,176           31,488
========================== ================ ================

The placed count is the final DEF's components less fill and decap cells and
the three memories. The setup margin fell by 95 ps because the line-store and
record ports moved 250 to 400 um south of the patch memory that they feed;
hold stays above zero at every corner. The same four mutants survive as in
release 1.0 (run mut-r1), unproven.
