vdet-s8: the top's base of release 1.4
======================================

Release 1.4 lays the top out anew with ``STATUS`` bit 3 in its netlist
(15,887 synthesized cells, 5 more than release 1.3's base) on the partition
of run eng-s7, whose views were written, one corner a run, before this
layout's clock tree. The outline, pins, macro places and margins are those
of release 1.3. This record covers the layout whose final DEF has md5
20a23968 (GDS e8263089), which ``make vdet_final vdet_gds`` wrote twice to the
byte.

Spare groups in the outer rows
------------------------------

Release 1.3's groups reached the south port rows only from up to 508 um and
the capture rows of banks 0 and 3 from up to 309 um, because no grid group
fits in a fenced or full row. The floorplan now keeps slots for groups there:
two rows in the closed part of each outer bank's channel, three along the
bank, two rows above the south port rows and two below the projection
memory's pin rows (integration notes, section Spare cells). The spare stage
takes each slot's blockage away and puts a group in it::

    Spare group: 15 gates and 3 flops, 50.40 um wide in two rows
    Slot groups: 8
    Grid: 27 by 7 points at 209.3 by 198.7 um, 15 groups placed
    Extra groups: 0 (0 spots without room), farthest bound cell 144.2 um from a group at 2946.0 612.5
    Spare cells: 414 in 23 groups (0 in a fence), 2.61% of 15887 cells

A group now holds one of each small gate (18 cells), so 23 groups make 414
spare cells, 1.71% of the 24,256 placed cells. The spare map of the final
layout:

====================================== ======= ============ =============== ===============
area                                   groups  cells        farthest (um)   release 1.3
====================================== ======= ============ =============== ===============
middle region                          15      21,118       143.7           146.4
capture rows of bank 0                 3       449          131.4           309.1
capture rows of bank 1                 0       444          124.8           122.0
capture rows of bank 2                 0       430          126.5           122.8
capture rows of bank 3                 3       438          131.9           306.4
rows north of the region               1       446          130.7           295.8
south port rows                        1       517          130.9           507.9
====================================== ======= ============ =============== ===============

The first layout with the slots read setup at +0.028 ns after the tree's
repair, 0.36 ns below release 1.3, on ``u_bank0``'s reads. The memory's clock
buffer had been legalized into the middle region, 250 um from its pin, and
clocked the memory 0.88 ns after its capture registers. The cause was not
the slots: the new netlist's capture registers of ``u_bank0`` needed a fourth
fenced row at the guide density of 0.6, which took the channel's spare row,
where the buffer stood in release 1.3. The outer banks' fences are now held to
the channel's three capture rows (``guide_max_density`` 0.7 bounds the
density that follows), and the buffer stands in the spare row again::

    Before repair: setup -0.621 ns, hold -0.407 ns
    After repair: setup 0.701 ns, hold 0.015 ns

The repair after the tree leaves hold at +0.015 ns on memory data inputs of
``u_bank2``, under its margin of 0.1 ns, and the routed repair then takes it to
+0.075 ns. The balance stage puts three delay cells at the AXI root, the
last one 0.26 ns past the core tree in its own reading. At sign-off's slow
corner the AXI tree arrives 0.04 ns after the core tree (2.903 against
2.863 ns).

Stage figures of the flow::

    Routed: setup 0.474 ns, hold 0.018 ns, slew 6, capacitance 15, fanout 0
    Repaired: setup 0.588 ns, hold 0.075 ns, slew 0, capacitance 0, fanout 0
    Shift hold delay cells: 26
    Port hold delay cells: 139
    Final: setup 0.500 ns, hold 0.075 ns

Readings at placement
---------------------

Flat timing and the views check read the placed top after its tree and
repair, with wires estimated from the placement (``make vdet_placed_checks``),
against the partition's sign-off run:

=================================== ============== ==============
reading (placed)                    slow           fast
=================================== ============== ==============
func setup (ns)                     +0.452         +2.588
func hold (ns)                      +0.077         +0.015
shift hold (ns)                     -0.076         -0.024
views against flat, largest (ns)    0.054          0.020
=================================== ============== ==============

The views check passes, on ``u_engine3/ls_rd_data[33]`` as in release 1.3.
The shift-mode hold misses are the removal checks from ``pix_rst_n`` into the
pixel reset synchronizer, which the flow pads only after routing
(``15_eco_shift``), so this reading fails by design. The estimate leaves out
nets that hold a constant (tie cells and their buffers), which flat timing now
passes over; it fails on any other driver without wires.

Whole sign-off
--------------

``signoff run signoff/vdet.toml --record`` (31 minutes, 1,859 s of it in
the rules decks), after the partition's own whole run::

    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, faults, record

=================================== =============== ===============
figure (sign-off)                   vdet-s7         vdet-s8
=================================== =============== ===============
setup, func, slow (ns)              +0.264          +0.575
hold, func, fast (ns)               +0.073          +0.070
setup, shift, slow (ns)             +17.128         +17.107
hold, shift (ns)                    +0.062 (fast)   +0.061 (typ)
placed cells                        24,152          24,256
cell area (um2)                     474,609         474,573
power, workload (mW)                159.1           158.6
IR drop VDD / VSS                   0.71% / 0.87%   0.71% / 0.86%
clock skew, core_clk (ns)           0.283           0.255
mutants, all / control              90% / 75%       90% / 75%
coverage, lines / branches          99.4% / 98.6%   99.4% / 98.7%
DRC (main rules, density), LVS      0, match        0, match
=================================== =============== ===============

The worst setup path at slow is the core reset synchronizer's output into
an AXI register (``u_axi_regs/axi_bvalid``), and no bank read is below it.
The worst hold paths are a projection memory input at fast in the functional
mode and a Gray-code pointer into its synchronizer in shift mode, both above
the routed repair's margin of 0.05 ns.

Own checks
----------

On the final netlists of both levels (partition of run eng-s7):

- flat timing, 48 of 48: func setup +0.452 ns at slow, func hold +0.070 ns
  and shift hold +0.067 ns at fast;
- views against flat timing: PASS, largest difference 0.054 ns (tolerance
  0.06 ns) on ``u_engine3/ls_rd_data[33]`` at slow;
- read-back of the top's views: PASS at slow and fast, hold into the block
  +1.285 and +0.512 ns;
- port check 1: the mapping table made again from the sky130 reference of
  this RTL came out unchanged, 269 of 269 rows found, no sky130 cell;
- port check 2: ``PORT CHECK PASS: 177 records identical on sky130 and IHP
  and equal to the model's boxes``;
- reset X check 34 of 34, scan shift 48 of 48 through all 20 chains with the
  spare flops in them;
- the feed points agree with the sign-off configuration.

The stricter antenna reading, the density with fill and the extra DRC rules
ran in the release (run rel-5).
