rel-7: release 1.6, rebuilt from a clean checkout
=================================================

Release 1.6 is commit 10e1695. It holds the mended RTL and the testbench's
new parts (run rtl-r1), the partition's base of release 1.5 (run eng-s8,
signed off again as eng-s9) and the top's new base (run vdet-s10). A fresh
clone of e7aae2b, with an empty build folder, was rebuilt and judged by::

    make engine_final engine_gds engine_views engine_abstract build/handoff/vdet_engine/vdet_engine.spares.csv
    make vdet_final vdet_gds
    make vdet_views handoff_readback build/handoff/vdet/vdet.spares.csv
    make signoff SIGNOFF_FLAGS=--release
    make power
    make handoff

The first three commands are the layout and view steps of ``make signoff``.
They ran from 22:35 to 23:14, beside the closure runs' whole sign-offs, and
``make signoff`` found them built. It ran from 23:26 to 00:30 (64 minutes)
and ended with ``signoff: 1 step(s) failed``: its power step stopped on
``u_line_store/data_valid[0]$_DFF_PP0_``, a register that the power tables
named as release 1.5's synthesis wrote it. Release 1.6's synthesis writes
the top's registers with an active-low reset as ``$_DFF_PN0_``. Commit
10e1695 names the five rows of the top as they stand and changes nothing
else. The clone was brought to it and ``make power`` passed there. The
sign-off reads none of that table, so the release sign-offs at e7aae2b stand
for 10e1695. The sign-off refuses ``--release`` together with ``--record``,
so the figures that the release runs compare with are those that runs eng-s9
and vdet-s10 recorded (``runs/signoff.csv``).

Final layouts
-------------

Every final layout is the closure run's own, to the byte:

===============  ================  ================  ==================
level            final DEF md5     GDS md5           closure run
===============  ================  ================  ==================
vdet_engine      8a90626c          e437ed09          eng-s8
vdet             af1e96e4          b4b5c949          vdet-s10
===============  ================  ================  ==================

Verdicts
--------

::

    signoff run signoff/vdet_engine.toml --release   SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/vdet.toml --release          SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults

Each ran with the release bars and nothing on its pending list.
``rebuilt`` passed 8 of 8 at each level, ``record`` 16 of 16 at each level,
and ``goals`` held both power goals. The release runs give the closure
runs' figures:

=====================================  ================  ================
figure (release runs)                  vdet_engine       vdet
=====================================  ================  ================
setup, func, slow (ns)                 +0.430            +0.247
hold, func, fast (ns)                  +0.107            +0.052
setup, shift, slow (ns)                +22.841           +16.936
hold, shift, fast (ns)                 +0.107            +0.052
power, workload (mW)                   24.539            109.320
mutants, all / control                 90% / 95%         90% / 80%
=====================================  ================  ================

The other steps of ``make signoff`` passed: the top's feed points against
its configuration, the read-back of the top's views, the sky130 reference
synthesis, port check 1 (523 of 523 rows, 25 memories and 498 clock gates)
and port check 2 (177 records), the reset X check (34 of 34), the scan
shift through the 20 chains (48 of 48), flat timing (48 of 48, nothing set
apart; func setup +0.240 ns, hold +0.052 ns in both modes), the views
against flat timing (0.037 ns at most, tolerance 0.06 ns) and the extra
DRC rules on the top's filled GDS. ``make power`` then gave 109.320 mW
against 138.0 mW, the top's own cells 11.166 mW against 18.0 mW, and
605.6 nJ a record (603 in release 1.5).

``make random_start`` and the stricter antenna reading (``make
antenna_strict``) were not run in this clone. ``make random_start`` ran on
a checkout whose RTL and testbench equal this commit's and passed 48 of 48
runs from 4 starts (11.0 minutes, run rtl-r1), and the antenna reading ran
on the closure runs' GDS, which equal the release's to the byte, with
0 markers on both (22.0 minutes for the partition and 25.0 for the top).

Reference
---------

``make reference`` (in the clone, at 10e1695) synthesized the sky130
reference from the RTL (96,813 cells) and passed both port checks on the
final netlists: 523 of 523 rows of the mapping table (25 memories and 498
clock gates) and 177 records equal on both kits and to the model. Its
timing at the slow corner, with ideal clocks and wires from the load model,
gives core_clk +0.493 ns at worst on every endpoint but 149 clock-gate
enables, which read -50.270 ns (136 at -30.198 ns in release 1.5). The
reset that opens every gate in reset reaches them through the reference's
one unbuffered net, which the reference synthesis leaves to a layout it
never gets, and that net is now the kept choice of the core reset, one
driver for every register and gate of the top. No hold path misses.

Hand-off
--------

``make handoff`` wrote the views of both levels with manifests naming
commit 10e1695, the spare maps, and the base databases with their
checksums (final GDS b4b5c949 for the top). The read-back of the top's
views passed in ``make signoff``.


CI
--

``.ci/run`` ran on another fresh clone of 10e1695 with an empty build
folder and an empty HOME, and passed in 1,844 s (30.7 minutes, 10.7 over
the 20-minute aim). Its sign-off step now runs lock, design, bench, mutants
and coverage of both levels side by side (``make -j2 ci_signoff``). There
the top's mutants took 1,313 s and the partition's 896 s. The stricter
antenna reading and the clone's hand-off ran on the machine at the same
time.

On a fresh clone of the head 1c82b54, whose commits after 10e1695 change
only documents and run records, with the machine otherwise idle,
``.ci/run`` passed in 1,221 s (20.4 minutes, 0.4 over the aim).
