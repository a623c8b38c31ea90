handoff-r1: hand-off views of both levels
=========================================

The hand-off folder of each level was built from the signed-off layouts with
``make handoff``, at commit 874c28d, from a clean checkout in
``build/h_clean``. The views are listed with their commands and sources in
``build/handoff/vdet_engine/MANIFEST.txt`` and
``build/handoff/vdet/MANIFEST.txt``.

Sources
-------

While this run went on, ``build/vdet_engine`` was rebuilt in place from an
uncommitted floorplan change. That partition is 2302.08 x 687.96 um, and the
top's final database holds engines of 2196.00 x 721.98 um, so no hand-off of
the top can pair with it. The signed-off partition was therefore built again
from the committed flow into ``build/h_engine``, from its own synthesized
netlist. The rebuild equals the signed-off one exactly:

=======================================  ======================================  ========
File                                     Checksum                                Equal to
=======================================  ======================================  ========
``h_engine/final.def`` (md5)             ``c3ce91919e06765ce0241f726d240daf``    the layout of 23:47 and 02:40
``h_engine/final.odb`` (md5)             ``adfd2f887e937b33d8ee6bc8150043d3``    the database of 02:40
``h_engine/final.gds`` (sha256)          ``dfef0ba172aa9ade...``                 the partition's sign-off input
``h_engine/vdet_engine.lef`` (sha256)    ``b82e1cf8f7ecef7c...``                 the abstract the top's sign-off read
=======================================  ======================================  ========

The run was::

    make handoff -j2 HANDOFF_THREADS=1 TOOL_THREADS=2 \
      ENGINE_DIR=/work/main/build/h_engine VDET_DIR=/work/main/build/vdet \
      HANDOFF_DIR=/work/main/build/handoff HANDOFF_WORK=/work/main/build/h_work \
      READBACK_DIR=/work/main/build/h_readback \
      -o build/vdet/final.odb -o build/vdet/final.def -o build/vdet/final.v \
      -o build/h_engine/final.odb -o build/h_engine/final.def \
      -o build/h_engine/final.v -o build/h_engine/final.spef

The ``-o`` options keep make from rebuilding the final databases. The flow
files changed after both layouts were made (commit 1533b93 changed the
extraction), so their stamps and dates call for new layouts, which this run
must not start.

Both final databases were extracted again for the hand-off. Their own SPEF
was written with the estimates' 2 ohm vias, where sign-off uses the LEF's
20 ohm, and the partition's nets carry 4.9 times the resistance in the new
extraction (5,578,834 ohm against 1,147,914 in all).

Views
-----

=========================  ==================================  ==================================
View                       ``vdet_engine``                     ``vdet``
=========================  ==================================  ==================================
Abstract                   2196.00 x 721.98 um, 299 signal     5772.96 x 1489.32 um, 223 signal
                           pins, VDD and VSS on TopMetal1      pins, VDD and VSS on TopMetal2
Clock to output, slow      2.311 ns (``idle``)                 3.867 ns (``res_valid``)
Clock to output, typ       1.451 ns                            2.414 ns
Clock to output, fast      0.967 ns                            1.596 ns
SDC func                   1 clock, 590 port delays,           3 clocks, 430 port delays,
                           2 exceptions                        6 exceptions
SDC shift                  1 clock, 592 port delays            3 clocks, 436 port delays
=========================  ==================================  ==================================

The clock-to-output figures are the first entry of each view's table. The
fast views carry fast delays, because each corner is written in a session
with only that corner loaded and with that corner's SPEF. The slow and fast
SPEF are the nominal extraction with the capacitance unit scaled by the
level's ``spef_scales`` (1.12 and 0.88), as the flow times them. The
flow's own views of the partition (``make engine_views``, rebuilt in
``build/h_engine`` and equal by sha256 to the ones the top's sign-off read)
time every corner on the final SPEF, with nominal capacitance and the low
via resistance:

======  ===================  =================  ===========================
Corner  Flow view ``idle``   Hand-off view      Hand-off wires
======  ===================  =================  ===========================
slow    2.193 ns             2.311 ns           C x 1.12, LEF vias
typ     1.395 ns             1.451 ns           nominal C, LEF vias
fast    0.939 ns             0.967 ns           C x 0.88, LEF vias
======  ===================  =================  ===========================

Each SDC was written by ``write_sdc`` after the mode's constraints were read
on the final database with all three corners' SPEF, and none of them sources
a file. The port delays count from one register's clock pin
(``-reference_pin``), the one nearest the mean arrival over all three corners.
Written one corner at a time, each corner picks another register, so the
single file is a compromise that sign-off, which times one corner a session,
does not make. The partition's SDCs were read back alone, one mode a
session, on the handed-off netlist, slow Liberty and slow SPEF, and agree
with the partition's sign-off at the slow corner within 7 ps:

=====  ====================  ===================
Mode   Setup (ns), sign-off  Hold (ns), sign-off
=====  ====================  ===================
func   0.484, 0.489          0.350, 0.343
shift  22.926, 22.972        0.350, 0.343
=====  ====================  ===================

The top's session checks that its database holds the partition of the
handed-off abstract. Against the rebuilt ``build/vdet_engine`` it stopped
with::

    handoff: build/vdet/final.odb was built with a vdet_engine of 2196.00 x 721.98 um,
    but build/handoff/vdet_engine/vdet_engine.lef is 2302.08 x 687.96 um

Read-back
---------

``flow/readback.tcl`` read the top's LEF and slow view into the layout tool,
placed ``vdet`` as a fixed macro in a floorplan with 60 um of room around it,
placed two registers beside it and timed a path through each side. Its log
is ``build/h_readback/readback.log``::

    Readback: LEF macro vdet, 5772.96 x 1489.32 um, 225 pins
    Readback: Liberty cell vdet_slow/vdet, 223 pins
    Readback: block placed at (60.00, 60.00) R0, status LOCKED
    Readback: into the block, launch_reg -> u_block, slack 7.211 ns (MET)
    Readback: out of the block, u_block -> capture_reg, slack 4.269 ns (MET)
    Readback: hold into the block, launch_reg -> u_block, slack -1.455 ns (VIOLATED)

The hold miss is the view's hold time of 1.790 ns at ``res_ready``, which
holds the block's own clock insertion. The registers of this floorplan have
no clock tree, so nothing offsets it. A chip's tree must give the registers
that drive the block about that much latency.

What failed and what was not checked
------------------------------------

- The first runs, in the working checkout, took the partition from the
  rebuilt ``build/vdet_engine``. Their top views were deleted. One of them
  also rebuilt ``build/vdet/final.gds`` through the top's GDS rule, with the
  rebuilt partition's GDS. The next run rebuilt it again from
  ``build/h_engine``, and its sha256 (``1bb680e49885843e...``) is again the
  one that the top's sign-off read.
- The top's GDS rule does not depend on the partition's abstract, and with
  no abstract in ``ENGINE_DIR`` it stopped on "Cells without layout:
  vdet_engine". The abstract was then made with ``make engine_abstract``.
- No sign-off check was run on the hand-off views. The SDCs were read back
  at the slow corner only, the Liberty views were not compared with flat
  timing of the top, and the abstracts carry no antenna values.
- The shift views of the partition and the top are not written. The Liberty
  views follow the functional constraints only.
