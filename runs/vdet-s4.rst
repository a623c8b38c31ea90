vdet-s4: whole sign-off of the top at the 50% outline
======================================================

``make signoff`` at commit 0e0b04d in the working build folder, after run
vdet-b1. The partition ended SIGNOFF PASS (run eng-s4). Every step after the
top's sign-off passed: both port checks, the reset X check, the scan shift
simulation through all 20 chains and flat timing (48 of 48).

::

    SIGNOFF FAIL vdet (not signed off): 29 passed; failed: placement, record; not applicable: frozen, rebuilt, faults
    error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 313) >= this->size() (which is 163)
    fail die_area_um2: 8.0754e+06, recorded as 8.5978e+06 (within 1.72e+05)

The legality check's tool stops on a vector range error. The top's DEF holds
159 rows: the power-grid stage drops the rows of the closed strips and
channels as slivers that no strap reaches (PDN-0253, 207 rows), so no row
stands at the banks' heights. The same check read the DEF of build folder t2,
whose strips were blocked but kept their rows (317), and passed; it passed
too on the DEF of this layout with a 4-site row added at every missing height
by hand. A flow change that left such a stub outside each blockage was tried
(build folder t4) and the stubs were dropped by the same stage, so it was not
kept. The item is listed pending with a reason that starts with ``tool:``.

The record check compares the figures with those that release 1.0 recorded;
die, core, setup and wire length changed with the outline, and a run with
``--record`` must record them.

=========================== ================ ================
figure                      vdet-s3 (1.0)    vdet-s4
=========================== ================ ================
die (um2)                   8,597,785        8,075,372
setup, slow (ns)            +0.115           +0.470
hold, worst (ns)            +0.066           +0.026 (fast)
IR drop VDD / VSS           0.74% / 0.80%    0.71% / 0.87%
power, workload (mW)        155.9            156.9
placed cells                24,383           23,348
DRC markers, LVS            0, match         0, match
mutants, all / control      90% / 70%        90% / 70%
=========================== ================ ================
