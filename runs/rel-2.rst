rel-2: release 1.1, rebuilt from a clean checkout
==================================================

Release 1.1 is commit 463c40d. A fresh clone of that commit, with an empty
build folder, was rebuilt and judged by::

    make signoff
    signoff run signoff/vdet_engine.toml --release --out build/signoff/release.vdet_engine
    signoff run signoff/vdet.toml --release --out build/signoff/release.vdet
    make handoff
    make reference

``make signoff`` took 45 minutes and ended with ``signoff: 0 step(s)
failed``. Both final layouts are the closure runs' own: the final DEF of the
partition (md5 90feef1e) and of the top (md5 301c0bc0) equal those of runs
eng-s4 and vdet-s5. The release runs took 12 and 19 minutes.

Verdicts
--------

::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, rebuilt, faults
    signoff run signoff/vdet_engine.toml --release    SIGNOFF PASS vdet_engine: 30 passed
    signoff run signoff/vdet.toml --release           SIGNOFF PASS vdet: 31 passed

Both levels are signed off, and ``signoff/pending`` is empty. The top's
record check compared its figures with those that run vdet-s5 recorded and
passed.

Figures
-------

====================================  ================  ================
figure                                vdet_engine       vdet
====================================  ================  ================
die (um2)                             1,583,739         8,075,372
utilization at the floorplan          53.8%             49.2% (spine)
setup, func, slow (ns)                +0.393            +0.427
hold, func, fast (ns)                 +0.131            +0.058
hold, shift, fast (ns)                +0.055            +0.058
setup, shift, slow (ns)               +22.774           +17.296
IR drop VDD / VSS                     0.054% / 0.044%   0.70% / 0.86%
power, workload (mW)                  34.3 each         157.1
cells, synthesized / placed           24,054 / 31,488   15,830 / 23,128
DRC markers, LVS                      0, match          0, match
mutants, all / control                86.7% / 90%       90% / 70%
lines / branches covered              99.7% / 99.0%     99.4% / 98.6%
====================================  ================  ================

The top's drop was measured from the feed points that its power grid writes
(368.55 to 5,313.21 um, every 706.38 um), which ``make signoff`` compared
with the sign-off configuration before the run (``check_sources: PASS``). Run
vdet-s5 had read 0.71% and 0.87% from release 1.0's points.

Own checks of ``make signoff``: the mapping table covers the reference's 25
memories and 244 clock gates and no sky130 cell remains; the sky130 reference
and the IHP netlists give 177 identical records, all the model's; the reset X
check passes 34 of 34; the scan shift simulation passes 48 of 48 through all
20 chains; flat timing passes 48 of 48::

    func     setup  worst    0.381 ns   TNS     0.000 ns   failing endpoints 0   (slow)
    func     hold   worst    0.059 ns   TNS     0.000 ns   failing endpoints 0   (fast)
    shift    setup  worst   17.295 ns   TNS     0.000 ns   failing endpoints 0   (slow)
    shift    hold   worst    0.031 ns   TNS     0.000 ns   failing endpoints 0   (fast)

Hand-off and reference
----------------------

``make handoff`` wrote GDS, LEF, both netlists, Liberty and SPEF at slow,
typical and fast, and the SDC of each mode for both levels from the release
databases, with a manifest of each view's command and source checksum (top
``final.odb`` md5 a3fedee2, partition 13b2ba61). The read-back of the top's
LEF and slow Liberty::

    Readback: LEF macro vdet, 5681.76 x 1421.28 um, 225 pins
    Readback: Liberty cell vdet_slow/vdet, 223 pins
    Readback: into the block, launch_reg -> u_block, slack 6.758 ns (MET)
    Readback: out of the block, u_block -> capture_reg, slack 4.349 ns (MET)
    Readback: hold into the block, launch_reg -> u_block, slack -1.148 ns (VIOLATED)
    Readback: PASS

As in run handoff-r1, the hold figure is the view's own hold time at its
inputs (the block's clock insertion) against two dummy registers without a
clock tree; a chip's tree balanced to the view's latency takes it.

``make reference`` gave 91,858 sky130 cells, 25 memories and 244 clock gates,
setup slack of +0.279 ns on ``core_clk`` at the slow corner and no hold miss
in any clock group. The asynchronous group's recovery misses come from the
reference's ideal reset nets and say nothing about it (run reference-r1).
Both port checks passed again on the final netlists.

Not run here: the kit's extra DRC rules at the top, density rules and metal
fill; no sign-off check runs on the hand-off views.
