rel-1: release 1.0, rebuilt from a clean checkout
==================================================

Release 1.0 is commit 3bb8763. A fresh clone of that commit, with an empty
build folder, was rebuilt and judged by::

    make signoff
    signoff run signoff/vdet_engine.toml --release --out build/signoff/release.vdet_engine
    signoff run signoff/vdet.toml --release --out build/signoff/release.vdet
    make handoff
    make reference

``make signoff`` took 46 minutes and ended with ``signoff: 0 step(s)
failed``. Both final layouts are the closure runs' own: the final DEF of the
partition (md5 7078f1de) and of the top (md5 a89b7ac4) equal those of runs
eng-r5 and vdet-r13.

Verdicts
--------

::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN vdet (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    signoff run signoff/vdet_engine.toml --release    SIGNOFF PASS vdet_engine: 30 passed
    signoff run signoff/vdet.toml --release           SIGNOFF FAIL vdet (not signed off): 30 passed; failed: goals

The top is open only on the die-area goal that ``signoff/pending`` lists
(8,597,785 um2 against 8,100,000, runs vdet-a1 to vdet-a3), so the design is
not signed off. The partition is.

Figures
-------

The rebuild gave the closure runs' figures, and these where they differ:

===============================  ===================  ===================
figure                           closure run          release
===============================  ===================  ===================
top hold, shift, fast (ns)       +0.042 (vdet-s3)     +0.066
top placed cells                 24,342 (vdet-r12)    24,383
top cell area (um2)              471,310 (vdet-s3)    471,982
===============================  ===================  ===================

The top's changes come from the 42 delay cells of run vdet-r13, which the
sign-off run vdet-s3 had not seen.

Own checks of ``make signoff``: the mapping table covers the reference's 25
memories and 244 clock gates and no sky130 cell remains; the sky130 reference
and the IHP netlists give 177 identical records, all the model's; the reset X
check passes 34 of 34; the scan shift simulation passes 48 of 48 through all
20 chains; flat timing passes 48 of 48.

Hand-off and reference
----------------------

``make handoff`` wrote GDS, LEF, both netlists, Liberty and SPEF at slow,
typical and fast, and the SDC of each mode for both levels from the release
databases, with a manifest of each view's command and source checksum. The
read-back of the top's LEF and slow Liberty::

    Readback: LEF macro vdet, 5772.96 x 1489.32 um, 225 pins
    Readback: Liberty cell vdet_slow/vdet, 223 pins
    Readback: into the block, launch_reg -> u_block, slack 7.625 ns (MET)
    Readback: out of the block, u_block -> capture_reg, slack 4.559 ns (MET)
    Readback: hold into the block, launch_reg -> u_block, slack -1.754 ns (VIOLATED)

The hold figure is the view's own hold time at its inputs (the block's clock
insertion), against two dummy registers without a clock tree, as in run
handoff-r1; a chip's tree balanced to the view's latency takes it.

``make reference`` gave 91,858 sky130 cells (57,630 at the top and 8,557 in
each partition copy), 25 memories and 244 clock gates, and setup slack of
+0.279 ns on ``core_clk`` at the slow corner. Its report still showed the 86
``pix_clk`` hold misses of the reference constraints, which set the setup
uncertainty for hold as well; that was corrected after the release (run
reference-r1).
