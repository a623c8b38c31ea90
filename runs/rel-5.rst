rel-5: release 1.4, rebuilt from a clean checkout
=================================================

Release 1.4 is commit 5a6aee9. It holds ``STATUS`` bit 3 in the base RTL
(run mut-r3), the bases of both levels laid out anew (runs eng-s7 and
vdet-s8) and the power tables of both levels (run power-r1). A fresh clone
of that commit, with an empty build folder, was rebuilt and judged by::

    make signoff SIGNOFF_FLAGS=--release
    make antenna_strict      (its two readings, run by hand beside make signoff)
    make handoff
    make reference

``make signoff`` builds both levels from the sources, runs each level's
sign-off with the flags given, then the own checks: the sky130 reference and
both port checks, the reset X check, the scan shift simulation, flat timing,
the views against flat timing, the power tables and the top's filled GDS read
with the kit's extra DRC rules (``SIGNOFF_STEPS`` in the ``Makefile``). The
sign-off refuses ``--release`` together with ``--record``, so the figures
that the release runs compare with are those that runs eng-s7 and vdet-s8
recorded (``runs/signoff.csv``).

``make signoff`` started at 22:36 and ended at 23:59 (84 minutes) with
``signoff: 0 step(s) failed``. The stricter antenna readings ran beside it,
on each GDS once it was written.

Final layouts
-------------

Every final layout is the closure run's own, to the byte:

===============  ================  ================  ==================
level            final DEF md5     GDS md5           closure run
===============  ================  ================  ==================
vdet_engine      21041706          f35e2191          eng-s7
vdet             20a23968          e8263089          vdet-s8
===============  ================  ================  ==================

Verdicts
--------

::

    signoff run signoff/vdet_engine.toml --release   SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/vdet.toml --release          SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults

Each ran with the release bars and nothing on its pending list. The
partition's run took about 15 minutes, the top's about 29 (drc 1,678 s).
``rebuilt`` passed 8 of 8 at each level (the committed views, abstracts and
spare maps equal the rebuilt ones), and ``record`` 16 of 16 at each level.

Figures
-------

=====================================  ================  ================
figure (release runs)                  vdet_engine       vdet
=====================================  ================  ================
setup, func, slow (ns)                 +0.466            +0.575
hold, func, fast (ns)                  +0.117            +0.070
setup, shift, slow (ns)                +22.125           +17.107
hold, shift (ns)                       +0.117 (fast)     +0.061 (typ)
power, workload (mW)                   34.7 each         158.6
IR drop, worst rail                    0.075%            0.86%
cells, synthesized / placed            24,054 / 32,060   15,887 / 24,256
spare cells (share of placed)          493 (1.54%)       414 (1.71%)
DRC markers, router violations         0, 0              0, 0
mutants, all / control                 86.7% / 95%       90% / 75%
lines / branches                       99.7% / 99.0%     99.4% / 98.7%
=====================================  ================  ================

Own checks
----------

From ``make signoff``:

- feed points against the sign-off configuration: ``check_sources: PASS``;
- the abstract's pin antenna values: 214 inputs, 85 outputs carry the values
  of their routed nets;
- the read-back of the top's functional views: PASS at slow and fast, with
  the view's insertion of 2.352 to 3.021 ns (slow) and 1.002 to 1.224 ns
  (fast) at ``core_clk`` and a hold slack into the block of 1.285 and
  0.512 ns;
- port check 1: the mapping table's 269 rows found, the reference's 25
  memories and 244 clock gates mapped, no sky130 cell in either IHP netlist
  (24,265 and 32,063 cells);
- port check 2: ``PORT CHECK PASS: 177 records identical on sky130 and IHP
  and equal to the model's boxes``;
- reset X check: 34 passed, 0 failed;
- scan shift through all 20 chains, the spare flops in them: 48 passed,
  0 failed;
- flat timing across the hierarchy, 48 of 48: func setup +0.452 ns at slow,
  func hold +0.070 ns and shift hold +0.067 ns at fast;
- views against flat timing: PASS, largest difference 0.054 ns (tolerance
  0.06 ns) on ``u_engine3/ls_rd_data[33]`` at slow;
- power tables: ``Power: vdet_engine: PASS`` and ``Power: vdet: PASS``, with
  the same tables as run power-r1;
- the kit's extra DRC rules on the top's filled GDS, from a copy of its
  configuration with ``extra_rules = true`` (``make vdet_extra_drc``): ``PASS
  drc 3 of 3 items passed, 1604 s``, 862 rules and the density rules, no
  marker.

Stricter antenna reading, one process per GDS:

===============  ==========  ==========
GDS              markers     minutes
===============  ==========  ==========
vdet_engine      0           8.4
vdet             0           17.1
===============  ==========  ==========

Hand-off and reference
----------------------

``make handoff`` (23:41, on top of the views that ``make signoff`` had
written) wrote the views of both levels, each with a manifest naming commit
5a6aee9, the spare maps of both levels, and the base databases of both levels
with their checksums (``build/handoff/base/MD5SUMS.txt``)::

    210417065e683b6c243c309bdf263b78  vdet_engine/final.def
    f35e21913ca6a48e14fb57e0f7d2dc71  vdet_engine/final.gds
    20a239683c6272cb7ea43911854a1659  vdet/final.def
    e8263089e24ae4e261cf6039c196bff6  vdet/final.gds

``make reference`` gave 91,857 sky130 cells from the RTL with bit 3, setup
slack of +0.451 ns on ``core_clk`` at the slow corner and no hold miss in
any clock group. Both port checks passed again on the final netlists. The
asynchronous group's recovery figures say nothing about the reference (run
reference-r1).

CI
--

``make ci`` ran in another fresh clone of the commit that followed the
release's own records (14bd56f, documents and pictures only since 5a6aee9),
from 23:32 to 23:56, and passed: lock, design, bench and mutants of the top,
lock, design and bench of the partition, the placements to global placement
with their floorplan checks, both equivalence proofs, the early sign-offs,
both port checks on the synthesized netlists and the reset X check.

Not run here: the readings on the placed top (``make vdet_placed_checks``,
run vdet-s8 read them on the same layout), and the proofs of the surviving
mutants (run mut-r2).
