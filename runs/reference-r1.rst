reference-r1: sky130 reference and both port checks
===================================================

The sky130 reference was synthesized at its slow corner, timed without a
layout and checked against the final IHP netlists with ``make reference``,
at commit 3c1f4fe, from a clean checkout in ``build/h_clean``::

    make reference REFERENCE_DIR=/work/main/build/reference \
      REFERENCE_IHP_TOP=/work/main/build/vdet/final.v \
      REFERENCE_IHP_ENGINE=/work/main/build/h_engine/final.v

The partition's netlist is the one in ``build/h_engine``, the signed-off
partition built again from the committed flow (run handoff-r1), because
``build/vdet_engine`` held a partition of another floorplan at the time. The
synthesis in the clean checkout gave the same netlist as the one in the
working checkout (md5 ``fa795d71910da459a4e4f02651291904``). The report is
``build/reference/report.txt``, and the whole run took 41 s.

Cells by level
--------------

The reference is flat, and each engine copy stands under ``u_engineN``::

      level                      cells registers memories clock gates
      vdet                       57630      4669        9          44
      vdet_engine u_engine0       8557      8503        4          50
      ...
      total                      91858     38681       25         244

    IHP final netlists by level (fill removed; the partition's netlist serves every copy)
      vdet                       24621      4668        5          44
      vdet_engine u_engine0      31075      8503        3          50
      ...
      total                     148921     38680       17         244

Each 512x64 memory is two sky130 macros, so the reference has 25 macros for
the IHP netlists' 17. The one register more at the top is
``u_edge_proj.u_proj_mem.read_half``, which selects the half word of the
sky130 1 kbyte macro that stands in for the 512x16 memory. The IHP cell counts
include the layout's buffers, clock tree, scan cells and antenna diodes,
which the reference does not have.

Timing at the slow corner
-------------------------

The netlist was timed in the layout tool with ``port/ref_sky130.sdc``, ideal
clocks and the library's ``Small`` wire-load model::

      setup axi_clk      worst     3.359 ns, total negative       0.000 ns,     0 of   218 endpoints failing
      setup core_clk     worst     0.279 ns, total negative       0.000 ns,     0 of 40767 endpoints failing
      setup pix_clk      worst    18.888 ns, total negative       0.000 ns,     0 of   101 endpoints failing
      hold  core_clk     worst     0.395 ns, total negative       0.000 ns,     0 of 40767 endpoints failing
      hold  pix_clk      worst    -0.326 ns, total negative      -1.474 ns,    86 of   101 endpoints failing

Synthesis leaves the buffering of high-fanout nets to layout (FLOW-045, 65
nets), and the reset nets are among them. Their recovery checks fail by up to
557 ns, so the asynchronous group says nothing about the reference. The 86
hold misses of ``pix_clk`` came from the reference constraints, which set one
uncertainty of 1.011 ns for setup and hold alike. The worst of them is the
second stage of the pixel reset synchronizer (0.596 ns of data against
0.922 ns required). The constraints now give each clock 3% of its period
for setup and 50 ps for hold, as the requirements state, and the same
netlist (md5 fa795d71) then holds every clock::

      hold  axi_clk      worst     0.598 ns, total negative       0.000 ns,     0 of   218 endpoints failing
      hold  core_clk     worst     0.598 ns, total negative       0.000 ns,     0 of 40767 endpoints failing
      hold  pix_clk      worst     0.635 ns, total negative       0.000 ns,     0 of   101 endpoints failing

The release rebuild of commit 3bb8763 ran before that change and repeated
the miss in its reference report.

Synthesis' own estimate, which adds wires, buffers and a clock tree, leaves
less margin on ``core_clk`` than the static timing without them:

=====================  ==================  ==================
Figure                 Reference of 22:37  This run
=====================  ==================  ==================
Cells                  91,385              91,858
Registers              38,445              38,681
FLOW-040 margin        0.12 ns             0.09 ns
core_clk setup (STA)   not run             0.279 ns
=====================  ==================  ==================

The reference of 22:37 was synthesized before the RTL of commit ba933ac and
of the commits ahead of it, so its figures stand only as a rough comparison.

Port checks
-----------

Both checks passed on the final netlists::

    check_map: reference build/ref_sky130/vdet.v: 25 memory macros, 244 clock gates
    check_map: 269 mapped rows, 269 found in the IHP netlists
    check_map: PASS: 25 memory macros and 244 clock gates mapped, 2 IHP netlists free of sky130 cells
    port: sky130 and IHP give identical sorted record lists
    PORT CHECK PASS: 177 records identical on sky130 and IHP and equal to the model's boxes (21 s)

The record check ran the sustained workload (``tests/cases/workload``) in
``build/reference/port``. Both kits gave 177 records, with 237 boxes
proposed and 60 dropped.

What was not checked
--------------------

The reference has no layout, so neither wires nor a clock tree enter its
timing, and its memories are timed by their typical view. The Makefile's
``port_checks`` target still checks the synthesized IHP netlists, so the
final ones are checked only through ``make reference`` and ``make signoff``.
