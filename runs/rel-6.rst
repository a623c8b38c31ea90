rel-6: release 1.5, rebuilt from a clean checkout
=================================================

Release 1.5 is commit c044800. It holds the gated RTL (run mut-r4), the
bases of both levels laid out anew (runs eng-s8 and vdet-s9) and the power
tables against release 1.4's (run power-r2). A fresh clone of that commit,
with an empty build folder, was rebuilt and judged by::

    make engine_final engine_gds engine_views engine_abstract build/handoff/vdet_engine/vdet_engine.spares.csv
    make vdet_final vdet_gds
    make signoff SIGNOFF_FLAGS=--release
    make reference
    make handoff

The first two commands are the layout steps of ``make signoff``. They ran
first, while the closure run of the top finished its whole sign-off, so
that the release's sign-offs could start as soon as it ended, and ``make
signoff`` found both layouts built. ``make reference`` and ``make handoff``
ran beside the top's release sign-off. The sign-off refuses ``--release``
together with ``--record``, so the figures that the release runs compare
with are those that runs eng-s8 and vdet-s9 recorded (``runs/signoff.csv``).

The layouts took from 04:37 to 04:49, and ``make signoff`` ran from 05:09 to
06:18 (69 minutes) with ``signoff: 0 step(s) failed``.

Final layouts
-------------

Every final layout is the closure run's own, to the byte:

===============  ================  ================  ==================
level            final DEF md5     GDS md5           closure run
===============  ================  ================  ==================
vdet_engine      8a90626c          e437ed09          eng-s8
vdet             c19b7347          4a4fc6cc          vdet-s9
===============  ================  ================  ==================

Verdicts
--------

::

    signoff run signoff/vdet_engine.toml --release   SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/vdet.toml --release          SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults

Each ran with the release bars and nothing on its pending list.

``rebuilt`` passed 8 of 8 at each level (the committed views, abstracts and
spare maps equal the rebuilt ones), ``record`` 16 of 16 at each level, and
``goals`` held both power goals (24.539 mW against 30.0 mW, 108.815 mW
against 138.0 mW). The release runs give the closure runs' figures:

=====================================  ================  ================
figure (release runs)                  vdet_engine       vdet
=====================================  ================  ================
setup, func, slow (ns)                 +0.430            +0.364
hold, func, fast (ns)                  +0.107            +0.039
setup, shift, slow (ns)                +22.841           +17.151
hold, shift, fast (ns)                 +0.107            +0.039
power, workload (mW)                   24.539            108.815
mutants, all / control                 90% / 95%         90% / 75%
=====================================  ================  ================

The own checks of ``make signoff`` passed: the top's feed points against
its configuration, the read-back of the top's views, port check 1 (523 of
523 rows) and port check 2 (177 records), the reset X check (34 of 34), the
scan shift through the 20 chains (48 of 48), flat timing (48 of 48, nothing
set apart), the views against flat timing, the power tables (both goals
met, the top's own cells at 10.660 mW against 18.0 mW) and the extra DRC
rules on the top's filled GDS.

The stricter antenna reading (``make antenna_strict``) and ``make
random_start`` were not run in this clone. The antenna reading ran on the
closure runs' GDS, which equal the release's to the byte, with 0 markers on
both. ``make random_start`` ran on a checkout whose RTL and testbench equal
this commit's and passed 48 of 48 runs from 4 starts (9.4 minutes).

Reference
---------

``make reference`` synthesized the sky130 reference from the RTL (96,189
cells) and passed both port checks on the final netlists: 523 of 523 rows of
the mapping table (25 memories and 498 clock gates) and 177 records equal on
both kits and to the model. Its timing at the slow corner, with ideal
clocks and wires from the load model, gives core_clk +0.511 ns on every
register's data input. The 136 clock-gate enables of core_clk read
-30.198 ns, because the reset that opens every new gate in reset reaches
them through the reference's one unbuffered reset buffer (29.3 ns), which
the reference synthesis leaves to a layout it never gets. The recovery
checks of the same net read -43.952 ns (-557 ns in release 1.4). No hold
path misses.

Hand-off
--------

``make handoff`` wrote the views of both levels with manifests naming
commit c044800, the read-back of the top's views (PASS), the spare maps, and
the base databases with their checksums (``build/handoff/base/MD5SUMS.txt``,
final GDS 4a4fc6cc for the top).
