rel-4: release 1.3, rebuilt from a clean checkout
==================================================

Release 1.3 is commit b4978a4. It holds the bases of both levels with their
spare cells (runs eng-s6 and vdet-s7) and the metal-only change
``vdet_eco1`` on the top's base (run eco1-r2, the interface specification,
section *Boxes lost*). A fresh clone of that commit, with an empty build
folder, was rebuilt and judged by::

    make signoff SIGNOFF_FLAGS=--release
    make antenna_strict
    make handoff
    make reference

``make signoff`` builds both bases from the sources, runs each level's sign-off
with the flags given, then the own checks on the bases, then the metal-only
change on the top's base, its views, its sign-off and the same own checks on
the changed top (the step list is ``SIGNOFF_STEPS`` in the ``Makefile``). The
sign-off refuses ``--release`` together with ``--record``, so the figures
that the release runs compare with are those recorded in runs eng-s6, vdet-s7
and eco1-r2 (``runs/signoff.csv``), and this run records none. An earlier
try of this release, from a clone of commit 794341a with ``--record`` added,
built every layout to the same files and passed every own check before the
sign-off refused the flags; the machine was then replaced and its build
folder lost, so the run below started again from an empty folder.

``make signoff`` started at 16:39 and ended at 18:14 (95 minutes) with ``signoff: 0 step(s) failed``. The stricter antenna
readings ran beside it on each GDS once it was written, one process each.

Final layouts
-------------

Every final layout is the closure run's own, to the byte:

===============  ================  ================  ==================
level            final DEF md5     GDS md5           closure run
===============  ================  ================  ==================
vdet_engine      c5e84e5d          750e3ffb          eng-s6
vdet (base)      5b1356c6          d0f772d8          vdet-s7
vdet_eco1        69b19f48          1b10113c          eco1-r2
===============  ================  ================  ==================

The partition was written 3 minutes after the start, the top's base 26
minutes after it, and the metal-only change on it 3 minutes after the top's
base sign-off and own checks had ended (the stage's 4 fixed threads).

Verdicts
--------

::

    signoff run signoff/vdet_engine.toml --release   SIGNOFF PASS vdet_engine: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/vdet.toml --release          SIGNOFF PASS vdet: 32 passed; not applicable: frozen, faults
    signoff run signoff/vdet_eco1.toml --release     SIGNOFF PASS vdet_eco1: 33 passed; not applicable: faults

Each ran with the release bars and nothing on its pending list
(``report.json``: ``"release": true``, ``"not_run": []``). The partition's
run took 15 minutes (drc 563 s), the top's base about 30 (drc 1,752 s),
and ``vdet_eco1`` about 30 (drc 1,794 s). ``rebuilt`` passed 8 of 8 at the partition and at the top
(the committed views, abstracts and spare maps equal the rebuilt ones), and
``record`` 16 of 16 at each level.

Figures
-------

=====================================  ================  ================  ================
figure (release runs)                  vdet_engine       vdet (base)       vdet_eco1
=====================================  ================  ================  ================
setup, func, slow (ns)                 +0.466            +0.264            +0.264
hold, func, fast (ns)                  +0.117            +0.073            +0.073
setup, shift, slow (ns)                +22.156           +17.128           +17.128
hold, shift, fast (ns)                 +0.014            +0.062            +0.060
power, workload (mW)                   34.7 each         159.1             159.2
IR drop, worst rail                    0.075%            0.87%             0.87%
cells, synthesized / placed            24,054 / 32,055   15,882 / 24,152   15,887 / 24,152
spare cells (share of placed)          493 (1.54%)       400 (1.66%)       347 left, 53 taken
DRC markers, router violations         0, 0              0, 0              0, 0
mutants, all / control                 86.7% / 95%       90% / 75%         90% / 75%
lines / branches                       99.7% / 99.0%     99.4% / 98.6%     99.4% / 98.7%
bench simulation (s)                   59                57                51
=====================================  ================  ================  ================

Own checks
----------

On the bases, from ``make signoff``:

- feed points against the sign-off configuration: ``check_sources: PASS``
  (for ``vdet`` and for ``vdet_eco1``);
- the abstract's pin antenna values: 214 inputs, 85 outputs carry the values
  of their routed nets;
- the read-back of the top's functional views: PASS at slow and fast, with
  the view's insertion of 2.119 to 2.865 ns (slow) and 0.938 to 1.299 ns
  (fast) at ``core_clk`` and a hold slack into the block of 1.029 and
  0.422 ns;
- port check 1: the mapping table's 269 rows found, the reference's 25
  memories and 244 clock gates mapped, no sky130 cell in either IHP netlist
  (24,161 and 32,058 cells);
- port check 2: ``PORT CHECK PASS: 177 records identical on sky130 and IHP
  and equal to the model's boxes``;
- reset X check: 34 passed, 0 failed;
- scan shift through all 20 chains, the spare flops in them: 48 passed,
  0 failed;
- flat timing across the hierarchy, 48 of 48: func setup +0.263 ns at slow,
  func hold +0.073 ns and shift hold +0.062 ns at fast;
- views against flat timing: PASS, largest difference 0.055 ns (tolerance
  0.06 ns) on ``u_engine3/ls_rd_data[33]`` at slow, over 1,180 pins in each
  mode and corner.

On the changed top, from the same run:

- ``frozen``, in the sign-off: ports, placement, base layers, pins, pin
  order, outline, clock tree, TopMetal1 and TopMetal2 unchanged against the
  base's final DEF (9 of 9); 0 cells added, removed, resized or moved, 110
  nets rerouted;
- the per-layer XOR of the base and the changed GDS (``reports/xor.txt``):
  only Metal1 to Metal5 and Via1 to Via4 differ, with their fill, as in run
  eco1-r2;
- the new paths after routing (``make vdet_eco1_paths``), functional mode
  (the shift mode was added after the release, below):
  setup +0.342 ns within one clock or from a port and +3.089 ns between the
  clocks at slow, hold +0.194 ns between the clocks and +0.288 ns within one
  clock at fast, equal to run eco1-r2;
- port check 1 against the sky130 reference synthesized from the patched
  copy (91,857 cells): 269 rows found, 25 memories and 244 clock gates
  mapped, no sky130 cell;
- port check 2: ``PORT CHECK PASS: 177 records identical on sky130 and IHP
  and equal to the model's boxes``;
- reset X check: 34 passed, 0 failed (``STATUS`` reads 0x00000004 there);
- scan shift through all 20 chains: 48 passed, 0 failed;
- flat timing, 48 of 48: func setup +0.263 ns at slow, func hold +0.073 ns
  and shift hold +0.040 ns at fast (below);
- views against flat timing: PASS, largest difference 0.055 ns, as on the
  base.

Flat timing reads the changed top's worst shift-mode hold as a removal
check, +0.040 ns at fast, where the base read +0.062 ns::

    Startpoint: axi_rst_n (input port clocked by core_clk)
    Endpoint: spare_g03_ff_axi0 (removal check against rising-edge clock axi_clk)
      1.050 ^ axi_rst_n (in)
      1.153 ^ input3800/X (sg13g2_buf_1)
      1.284 ^ _12743_/X (sg13g2_mux2_1)
      1.293 ^ spare_g03_ff_axi0/RESET_B (sg13g2_sdfrbpq_1)
      0.040   slack (MET)

The change gave the spare register ``spare_g03_ff_axi0`` the AXI domain's
reset, whose mux passes the port straight through in test mode. The path
exists only in test mode, so the stage's reading of the new paths, which
judged the functional mode only, did not show it. It is met.

After the release, ``make vdet_eco1_paths`` was given the shift mode as well
(commit 4011f59, ``flow/vdet/eco1.mk``) and run in the release's build
folder on the same layout and the release run's extraction. The functional
readings came out as before; the new shift-mode readings are::

    New paths at slow, mode shift: setup between clocks 21.397 ns; setup within one clock or from a port 23.034 ns; hold between clocks 0.840 ns; hold within one clock or from a port 0.804 ns
    New paths at fast, mode shift: setup between clocks 26.205 ns; setup within one clock or from a port 26.710 ns; hold between clocks 0.156 ns; hold within one clock or from a port 0.288 ns

The worst shift-mode hold, +0.156 ns, is the same removal path from
``axi_rst_n`` into ``spare_g03_ff_axi0``. It reads 0.116 ns more there than
in flat timing because the port's delay counts from the mean clock arrival,
which at the top alone covers the top's registers and in flat timing the
partitions' registers too (``flow/flat_timing.tcl``); the sign-off times the
top alone, and its shift-mode hold of +0.060 ns lies below both readings.

Stricter antenna reading (``make antenna_strict``, the kit's antenna deck
with the three edits of ``flow/antenna_strict.mk``), one process per GDS:

===============  ==========  ==========
GDS              markers     minutes
===============  ==========  ==========
vdet_engine      0           7.7
vdet (base)      0           18.9
vdet_eco1        0           18.4
===============  ==========  ==========

Hand-off and reference
----------------------

``make handoff`` (18:27, 21 s on top of the views that ``make signoff``
had written) wrote the views of both levels and of ``vdet_eco1``, each with
a manifest naming commit b4978a4, the spare maps of both levels, and the
base databases of both levels with their checksums
(``build/handoff/base/MD5SUMS.txt``)::

    c5e84e5dd2d555f8acb1bfe528d54a46  vdet_engine/final.def
    750e3ffbc68cd0b36d3f09a3ebcf12b3  vdet_engine/final.gds
    5b1356c6ebdbd629ad83236abfed9ea5  vdet/final.def
    d0f772d84e260ba9960e98179378eb89  vdet/final.gds

The views of both levels equal the committed ones (``rebuilt``, 8 of 8 at
each level and at ``vdet_eco1``).

``make reference`` (30 s) gave 91,858 sky130 cells, setup slack of +0.279 ns
on ``core_clk`` at the slow corner and no hold miss in any clock group, as
in runs rel-2 and rel-3; both port checks passed again on the bases' final
netlists. The asynchronous group's recovery figures say nothing about the
reference (run reference-r1).

Not run here
------------

- The kit's extra DRC rules on the top's GDS: run rel-3 ran them once on
  release 1.2's top; the partition's own sign-off runs them on every run.
- The proofs of the surviving mutants (run mut-r2); the survivors are those
  of the base's RTL, and the one mutant in the new logic was caught.
- The kit's density rules on the partition alone (the top's sign-off runs
  them on the whole GDS with the four partitions inside it; run fill-r1).
