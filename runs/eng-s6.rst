eng-s6: the partition's base with spare cells
==============================================

Release 1.3 adds spare cells to the base layers of both levels. The
partition was laid out again from its unchanged netlist, with a new stage
(``4_spares``, ``flow/spares.tcl``) between the first global placement and
the scan stitch. It places 29 groups of 17 cells on a grid of 206.5 by
219.2 um and fixes them, so the later placement moves other cells round
them::

    Spare group: 15 gates and 2 flops, 38.88 um wide in two rows
    Grid: 11 by 3 points at 206.5 by 219.2 um, 23 groups placed
    Extra groups: 6 (0 spots without room), farthest bound cell 150.7 um from a group at 1876.5 233.3
    Spare cells: 493 in 29 groups (0 in a fence), 2.05% of 24054 cells

Ten grid points fall on the memories, so six extra groups are placed where
a cell lay more than 150 um from a group. The stage's own count is against
the synthesized cells. On the final layout the spare map gives 493 spare
cells among 32,055 placed cells (1.54%), and the farthest cell 152.5 um from
a group's centre.

The first layout showed that the routed repair gave every cell that it held
in place the status PLACED afterwards, so the spares lost their fixed
status in stage ``14_eco``. The held cells now get their own status back.
The routed repair also decides on hold repair after its design and setup
repairs now (the top needed it, see run vdet-s7). The partition's final
layout is the second one.

Whole sign-off
--------------

``signoff run signoff/vdet_engine.toml --record`` (28.6 minutes)::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` held the committed views and the spare map to the built ones (8
of 8). ``record`` wrote the new figures to ``runs/signoff.csv``. A change of
the top's clock tree stage later reran this level's stages from the tree on,
with the same final DEF, GDS and views (every input of the run's report has
the same checksum).

=================================== ============ ============
figure (sign-off)                   eng-s5       eng-s6
=================================== ============ ============
setup, func, slow (ns)              +0.393       +0.466
hold, func, fast (ns)               +0.131       +0.117
hold, shift, fast (ns)              +0.055       +0.014
placed cells                        31,488       32,055
cell area (um2)                     754,478      762,006
power, workload (mW)                34.3         34.7
IR drop (worst rail)                0.054%       0.075%
mutants, all / control              86.7% / 95%  86.7% / 95%
DRC, LVS                            0, match     0, match
=================================== ============ ============

The worst hold path is the reset port into the first stage of the reset
synchronizer in shift mode at the fast corner (``core_rst_n`` to
``u_rst_sync/stage[0]/D``, +0.014 ns). Its input delay counts from the
register whose clock arrives nearest the mean, and the synchronizer's own
clock arrives 0.11 ns later in this tree. The partition's flow repairs hold
in the functional mode only, so this margin is left as it came.

The own checks on this layout and the top of run vdet-s7 passed: scan shift
48 of 48 through all 20 chains, reset X check 34 of 34.
