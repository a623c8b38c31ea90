vdet-s7: the top's base with spare cells
========================================

Release 1.3 adds spare cells to the base layers of both levels. The top was
laid out again from its unchanged netlist (15,882 synthesized cells with the
flow's kept registers), on the partition of run eng-s6, with the spare stage
``4_spares`` (``flow/spares.tcl``) between the first global placement and
the scan stitch. This record covers the layout whose final DEF has md5
5b1356c6 (GDS d0f772d8), which ``make vdet_final vdet_gds`` rebuilt to the
byte in a new build folder, views and spare map included.

Spare groups
------------

::

    Spare group: 22 gates and 3 flops, 53.28 um wide in two rows
    Grid: 27 by 7 points at 209.3 by 198.7 um, 15 groups placed
    Spare cells: 400 in 16 groups (0 in a fence), 2.52% of 15882 cells

A top group holds two inverters, a buffer, two each of NAND2, NOR2, AOI21
and OAI21, a MUX2, an XOR2, the two delay cells, an antenna diode, five
``sg13g2_tielo`` and one ``sg13g2_tiehi``, and three scan flops, two on
``core_clk`` and one on ``axi_clk``. The small gates are doubled at the top
because its change of release 1.3 alone needs 31 gates before mapping. The
grid points fall on the banks, the engines and the full port rows, so the
groups stand in the middle region (15) and one in the rows north of it. On
the final layout the spare map gives 400 spare cells among 24,152 placed
cells (1.66%), and this reach:

====================================== ======== ===============
area                                   cells    farthest (um)
====================================== ======== ===============
middle region                          20,996   146.4
capture rows of banks 1 and 2          883      122.8
capture rows of banks 0 and 3          933      309.1
rows north of the region               429      295.8
south port rows                        511      507.9
====================================== ======== ===============

The first layouts of this release let groups into the capture rows' fences.
A group there pushed the bank's capture registers along the rows, and a
read net then ran round a bank, so the groups keep out of the fences
(``spare_fences 0``). No group fits in the south port rows, which the port
buffers fill.

What the issue asked to take back
---------------------------------

- Hold margin. Run vdet-s6 left hold at +0.020 ns because the routed repair
  decided on hold before its design and setup repairs. The routed repair
  now repairs hold after them, and the top's hold at sign-off is back above
  the flow's 0.05 ns margin (table below).
- The AXI tree's third delay cell. The balance step now judges the trees'
  arrivals after legalization. It still puts three delay cells at the AXI
  root, which now leave a gap of 0.033 ns in its own reading, where two left
  0.60 ns::

      Mean clock arrival before balance: axi_clk 0.732 ns, pix_clk 0.599 ns, core_clk 2.578 ns
      Delay cell axi_clk_delay_2 (sg13g2_dlygate4sd3_1): gap 0.601 ns, then 0.033 ns
      Mean clock arrival after balance: axi_clk 2.545 ns, pix_clk 2.592 ns, core_clk 2.578 ns

  At sign-off's slow corner the AXI tree arrives 0.19 ns before the core
  tree (2.635 against 2.825 ns), where it arrived 0.56 ns after it in run
  vdet-s6. The third cell therefore stays.

Other changes of the top's flow in this layout
----------------------------------------------

- The tree builder had taken two capture registers of bank 3 into a leaf
  240 um away, whose wire broke the clock slew limit (333 ps at typ). The
  far registers of a leaf now get their own buffer after the tree (top
  only).
- Paths from input ports get hold delay cells up to 0.35 ns in both modes
  (``eco_port_hold_margin``), because their reference register moves when
  the hierarchy is timed flat; 121 cells in the pin stage. Flat timing then
  passes on the port paths too.
- A second pin stage (``17_eco_limits``) mends the limits that nets routed
  again in the first one break.
- Flat timing passes over spare outputs that drive no net.

Stage figures of the flow::

    Routed: setup 0.002 ns, hold -0.002 ns, slew 142, capacitance 49, fanout 9
    Repaired: setup 0.136 ns, hold 0.078 ns, slew 12, capacitance 4, fanout 0
    Shift hold delay cells: 20
    Port hold delay cells: 121
    Final: setup 0.186 ns, hold 0.076 ns

Whole sign-off
--------------

``signoff run signoff/vdet.toml --record`` (49 minutes, 2,947 s of it in
the rules decks), after the partition's own whole run on the same GDS::

    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, faults, record

``rebuilt`` held the committed views and spare map of both levels to the
built ones (8 of 8), and ``record`` wrote the figures to ``runs/signoff.csv``.

=================================== =============== ===============
figure (sign-off)                   vdet-s6         vdet-s7
=================================== =============== ===============
setup, func, slow (ns)              +0.298          +0.264
hold, func, fast (ns)               +0.020          +0.073
hold, shift, fast (ns)              +0.020          +0.062
placed cells                        22,981          24,152
cell area (um2)                     460,945         474,609
power, workload (mW)                156.7           159.1
IR drop VDD / VSS                   0.70% / 0.86%   0.71% / 0.87%
clock skew, core_clk (ns)           not recorded    0.283
mutants, all / control              90% / 75%       90% / 75%
coverage, lines / branches          99.4% / 98.6%   99.4% / 98.6%
DRC (main rules, density), LVS      0, match        0, match
=================================== =============== ===============

The worst setup path is a bank read, ``u_line_store/u_bank2/u_mem/A_DOUT[63]``
into its capture register (+0.264 ns). Setup is 0.034 ns below run vdet-s6,
and hold is above the flow's margin of 0.05 ns in both modes.

Own checks
----------

On the final netlists of both levels (partition of run eng-s6): flat timing
passes 48 of 48 (func setup +0.263 ns at slow, hold +0.073 ns at fast);
the views against flat timing pass on 1,180 pins of each functional table with a largest difference
of 0.055 ns (tolerance 0.06 ns, ``u_engine3/ls_rd_data[33]`` at slow); the
read-back of the top's views passes at slow and fast; both port checks pass
(269 of 269 mapping rows, 177 identical records); the reset X check passes
34 of 34 and the scan shift simulation 48 of 48 through all 20 chains with
the spare flops in them; the feed points agree with the sign-off
configuration; the stricter antenna reading finds 0 markers in 26.2 minutes
(the partition's GDS, 12.8 minutes, also 0).
