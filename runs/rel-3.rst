rel-3: release 1.2, rebuilt from a clean checkout
==================================================

Release 1.2 is commit 1750abd. A fresh clone of that commit, with an empty
build folder, was rebuilt and judged by::

    make signoff
    signoff run signoff/vdet_engine.toml --release --out build/signoff/release.vdet_engine
    signoff run signoff/vdet.toml --release --out build/signoff/release.vdet
    make handoff
    make reference

and the top's final GDS was read once with the kit's extra rules, from a
copy of the top's configuration with ``extra_rules = true``::

    signoff run vdet_extra.toml --only drc --out build/signoff/extra.vdet

``make signoff`` took 67 minutes and ended with ``signoff: 0 step(s)
failed``. Both final layouts are the closure runs' own: the final DEF of the
partition (md5 90feef1e) and of the top (md5 dee2ce1f) equal those of runs
eng-s4 and vdet-s6. The release runs took 20 and 32 minutes, the run with
the extra rules 21 minutes beside them.

Verdicts
--------

::

    SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults
    signoff run signoff/vdet_engine.toml --release    SIGNOFF PASS vdet_engine: 31 passed
    signoff run signoff/vdet.toml --release           SIGNOFF PASS vdet: 32 passed

Both whole runs now include ``rebuilt`` (the committed views of both modes
and three corners and the abstract equal the ones just built, 7 of 7 at each
level) and ``record`` (the figures of runs eng-s5 and vdet-s6). The top's
decks ran the kit's density rules on its filled GDS and passed, with the four
engines taken as checked by the partition's run on the same GDS. The
partition's decks ran the main and extra rules on its filled GDS, without the
density rules (run fill-r1).

Figures
-------

====================================  ================  ================
figure                                vdet_engine       vdet
====================================  ================  ================
die (um2)                             1,583,739         8,075,372
utilization at the floorplan          53.8%             49.2% (spine)
setup, func, slow (ns)                +0.393            +0.298
hold, func, fast (ns)                 +0.131            +0.020
hold, shift, fast (ns)                +0.055            +0.020
setup, shift, slow (ns)               +22.774           +16.805
IR drop VDD / VSS                     0.054% / 0.044%   0.70% / 0.86%
power, workload (mW)                  34.3 each         156.7
cells, synthesized / placed           24,054 / 31,488   15,835 / 22,981
DRC markers, LVS                      0, match          0, match
DRC run with fill (s)                 1,301             1,412
mutants, all / control                86.7% / 95%       90% / 75%
====================================  ================  ================

Own checks of ``make signoff``: the feed points agree with the sign-off
configuration (``check_sources: PASS``); the mapping table covers the
reference's 25 memories and 244 clock gates and no sky130 cell remains; the
sky130 reference and the IHP netlists give 177 identical records, all the
model's; the reset X check passes 34 of 34; the scan shift simulation
passes 48 of 48 through all 20 chains; flat timing passes 48 of 48 (func
setup +0.381 ns at slow, hold +0.020 ns at fast in both modes); the views
against flat timing pass on 1,192 pins with a largest difference of
0.052 ns against the tolerance of 0.06 ns::

    func   slow   func   into     setup    840         0.052     5.638    5.585  u_engine3/ls_rd_data[33]  PASS
    compare_views: PASS, 0 failure(s)

The read-back of the top's functional views, with the view's clock insertion
(0.984 ns early and 1.242 ns late at fast) on the launching register::

    Readback: into the block, launch_reg -> u_block, slack 4.344 ns (MET)         (slow)
    Readback: out of the block, u_block -> capture_reg, slack 4.583 ns (MET)      (slow)
    Readback: hold into the block, launch_reg -> u_block, slack 1.259 ns (MET)    (slow)
    Readback: into the block, launch_reg -> u_block, slack 6.811 ns (MET)         (fast)
    Readback: out of the block, u_block -> capture_reg, slack 6.833 ns (MET)      (fast)
    Readback: hold into the block, launch_reg -> u_block, slack 0.452 ns (MET)    (fast)
    Readback: PASS

Hand-off, reference and extra rules
-----------------------------------

``make handoff`` wrote GDS (with fill), LEF with pin antenna values, both
netlists, Liberty of both modes at slow, typical and fast, SPEF of the three
corners and the SDC of each mode for both levels, with a manifest that names
commit 1750abd and the top's ``final.odb`` of md5 8b31da6f, as the first line
of the pin table of ``vdet`` does. The views equal the committed ones
(``rebuilt`` at both levels).

``make reference`` gave 91,858 sky130 cells, 25 memories and 244 clock gates,
setup slack of +0.279 ns on ``core_clk`` at the slow corner and no hold miss
in any clock group, as in run rel-2. Both port checks passed again on the
final netlists.

The kit's extra rules on the top's filled GDS passed in 1,254 s, with the
engines taken as checked by the partition's run on the same GDS::

    PASS  drc          3 of 3 items passed, 1254 s

Not run here: the stricter antenna reading (run antenna-r2 read the same
layouts), the proofs of the surviving mutants (run mut-r2), and the kit's
density rules on the partition alone.
