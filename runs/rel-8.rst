rel-8: release 1.7, rebuilt from a clean checkout
=================================================

Release 1.7 is commit 26c6003. It holds the mended line store and the
bench's new parts (run rtl-r2), the partition's base of release 1.5 (run
eng-s8, signed off again as eng-s10), the top's new base (run vdet-s11) and
the figures that runs eng-s10 and vdet-s11 recorded. A fresh clone of
26c6003, with an empty build folder, was rebuilt and judged by::

    make engine_final engine_gds engine_views engine_abstract build/handoff/vdet_engine/vdet_engine.spares.csv
    make vdet_final vdet_gds
    make vdet_views handoff_readback build/handoff/vdet/vdet.spares.csv
    make signoff SIGNOFF_FLAGS=--release

The layout steps took 22 minutes, and ``make signoff`` ran from 06:22 to
07:33 (71 minutes) while CI and two KLayout decks of the closure runs ran
beside it. It ended with ``signoff: 0 step(s) failed``, and ``make power``
and ``make handoff`` passed after it in the same clone.

Final layouts
-------------

Every final layout is the closure run's own, to the byte:

===============  ================  ================  ==================
level            final DEF md5     GDS md5           closure run
===============  ================  ================  ==================
vdet_engine      8a90626c          e437ed09          eng-s8
vdet             d0f7e517          b03781ca          vdet-s11
===============  ================  ================  ==================

Verdicts
--------

::

    signoff run signoff/vdet_engine.toml --release   SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/vdet.toml --release          SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults

Each ran with the release bars and nothing on its pending list, and gave
the closure runs' figures (setup +0.430 ns and +0.173 ns, hold +0.107 ns
and +0.092 ns, 24.539 mW and 110.128 mW). The project's own steps of ``make
signoff`` passed: the feed points against the sign-off configuration, the
sky130 reference synthesis, both port checks (523 rows, 177 records), the
reset X check (34 of 34), the scan shift through 20 chains (48 of 48), flat
timing (48 of 48), the views against flat timing (0.031 ns at most) and the
power tables against the goals (110.128 mW, own cells 11.973 mW). The
top's filled GDS passed the kit's extra DRC rules (``make vdet_extra_drc``).

CI
--

``.ci/run`` ran on a fresh clone of 57ad6ab (the documents and the model
self-test after 26c6003) with an empty build folder and HOME, and passed in
1,828 s (30.5 minutes) while this rebuild and the stricter antenna reading
ran beside it. A first try on 4beb54b failed in the model self-test, which
names every case folder and did not know held_frame and short_gap; commit
57ad6ab adds them.
