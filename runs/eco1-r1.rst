eco1-r1: STATUS bit 3 on the routed top in metal only
=====================================================

The first metal-only change, ``vdet_eco1`` (the interface specification,
section *Boxes lost*), laid onto the routed top with spares of 24 December
2026 (final DEF md5 086afebd, GDS md5 9b7e3f31, 440 spare cells in 20
groups). The patched copy of ``eco/vdet_eco1/01-rtl.patch`` was synthesized
with the base top's settings (``make vdet_eco1_synth``, 15,891 cells, 4,676
registers), and ``make vdet_eco1`` then ran the stage on 8 threads in 3 min
53 s, the synthesis included. The final DEF has md5 97ab1949 and the GDS
feb0c383.

Logic
-----

The register pairing found 8 new registers and one changed one::

    New registers: 8: u_lost_flag/lost u_lost_flag/clear_seen u_axi_regs/clear_toggle u_lost_flag/after u_axi_regs/status_read u_lost_flag/take_seen u_axi_regs/take_toggle u_lost_flag/last_drop
    Changed registers: 1: u_axi_regs/axi_rdata[3]
    Register u_axi_regs/axi_rdata[3]: or with 3 gates before mapping, against 5 for the whole cone

``axi_rdata[3]`` keeps its old input, and one gate ORs the new term into
it. The gate takes the old input's complement from the hold buffers ahead
of the old input's inverter, which saves an inverter on a path with 0.65 ns
of setup slack. That inverter (``_12915_``) and the hold buffer between the
chosen net and it (``hold6520``) then drive nothing, so they are
disconnected and their inputs tied low. Rebuilding the read multiplexer of
bit 3 from the patched netlist would have taken 5 gates before mapping,
most of its nets being equal to base nets.

The new logic mapped onto 33 spare gates. The proof checks all registers,
macro inputs and output ports by simulation and the 9 registers' next state
and reset by the SAT miter::

    Simulated: 4676 registers, macro inputs and output ports; 0 differ
    Proof of the new and changed registers: 18 pairs, 355 variables, 925 clauses: unsat
    Spares used: 47 (8 registers, 33 gates, 6 buffers); edits: 143

===========================  ================  ==================================
register                     clock             spare
===========================  ================  ==================================
``u_axi_regs/status_read``   ``axi_clk``       ``spare_g14_ff_axi0``
``u_axi_regs/take_toggle``   ``axi_clk``       ``spare_g10_ff_axi0``
``u_axi_regs/clear_toggle``  ``axi_clk``       ``spare_g07_ff_axi0``
``u_lost_flag/take_seen``    ``core_clk``      ``spare_g06_ff_core0``
``u_lost_flag/clear_seen``   ``core_clk``      ``spare_g07_ff_core0``
``u_lost_flag/last_drop``    ``core_clk``      ``spare_g04_ff_core0``
``u_lost_flag/after``        ``core_clk``      ``spare_g04_ff_core1``
``u_lost_flag/lost``         ``core_clk``      ``spare_g09_ff_core1``
===========================  ================  ==================================

The 33 mapped gates (7 AOI21, 7 NAND2, 7 NOR2, 7 inverters, 4 OAI21 and an
XOR2) took 9 AOI21, 6 NOR2, 6 OAI21, 5 NAND2, 3 XOR2, 2 MUX2 and 2 inverter
spares from groups 3, 4, 6, 7, 9, 10, 12, 14 and 15, because a spare may
stand in for a simpler cell (``reports/spares.txt``). Three buffers carry
the new loads of base nets that lie far from them, and three more repeat
new nets. Beside them the change used three delay cells and two diodes.

Hold between the clocks
-----------------------

The paths between ``core_clk`` and ``axi_clk`` that the change adds were
read on the base's extraction with the placement estimate for the changed
nets (``reports/eco1_hold.txt``). Where a flop of one clock feeds one of
the other through spare gates, the wire between groups gave more than the
0.15 ns that a hop between neighbouring flops gives, and only the two
toggles that sample the core domain's reset state fell short of the 0.38 ns
that the rule for these clocks asks at the fast corner:

=====================================================  ==========  ============  ==============
path (launch to capture)                               fast        slow          delay cells
=====================================================  ==========  ============  ==============
``u_core_sync/stage[1]`` to ``clear_toggle`` (core to  -0.157 ns   -0.225 ns     2, then
AXI)                                                                             +0.161 ns
``u_core_sync/stage[1]`` to ``take_toggle``            +0.043 ns   +0.280 ns     1, then
                                                                                 +0.298 ns
``lost`` to ``axi_rdata[3]``                           +0.033 ns   +0.269 ns     none
``clear_toggle`` to ``clear_seen`` (AXI to core)       +0.301 ns   +1.342 ns     none
``take_toggle`` to ``take_seen``                       +0.475 ns   +1.802 ns     none
``take_toggle`` to ``after``                           +0.749 ns   +2.462 ns     none
``clear_toggle`` to ``lost``                           +0.654 ns   +2.176 ns     none
=====================================================  ==========  ============  ==============

Slacks are hold slacks with the 0.05 ns uncertainty. The cells are
``spare_g07_dly0``, ``spare_g07_dly1`` and ``spare_g10_dly0``. The path into
``axi_rdata[3]`` got none, because that register was timed between the
clocks in the base too and a delay cell there also lengthens its setup path,
which has 0.65 ns. After routing, sign-off reads the design's worst hold at
the fast corner as +0.048 ns, on ``axi_araddr[5]`` to ``axi_rdata[3]``.

Routing and masks
-----------------

The routing run held 22,354 nets as special wire. The first try left
one marker, the second routed clean after 9 nets near it were freed::

    Spliced 75 nets routed anew, 29 with new branches and 3 moved to make way into build/vdet_eco1/3_route.def; 6 nets left free kept their wires
    Antenna diodes: 2
    Routed nets: 113, antenna violations on 0

The 75 nets are the new nets, the nets that lost a pin (the used spares' tie
nets and the old input nets) and the delay cells' nets. The 29 branches
keep their old wire shape for shape. Fill was made again in 9 tiles of each
metal layer and kept from the base in the others. The XOR against the base
GDS:

==========  ==================  ==========  =========
layer       name                area um2    polygons
==========  ==================  ==========  =========
8/0         Metal1.drawing      9.895       64
8/22        Metal1.filler       65.975      20
10/0        Metal2.drawing      679.511     585
10/22       Metal2.filler       1032.583    353
19/0        Via1.drawing        4.617       137
29/0        Via2.drawing        29.165      813
30/0        Metal3.drawing      1274.753    519
30/22       Metal3.filler       875.026     307
49/0        Via3.drawing        8.983       250
50/0        Metal4.drawing      216.245     187
50/22       Metal4.filler       1822.358    676
66/0        Via4.drawing        4.718       131
67/0        Metal5.drawing      391.867     66
67/22       Metal5.filler       228.158     98
==========  ==================  ==========  =========

Nine masks change: Metal1 and Via1 where the new and the tie nets enter
their pins, and Metal2 to Metal5 with Via2 to Via4 for the new wires, their
fill and the three moved nets. TopMetal1, TopMetal2, their vias and every
device layer are as in the base.

The change was also routed on fewer layers, with the same spares. On Metal1
to Metal3 it took four tries, freed 64 nets, whose moves changed Metal4 and
Metal5 all the same, and left one antenna violation on a moved net. On
Metal1 to Metal4 it took four tries and moved 32 nets. On this base the
narrow layers therefore save no mask, and the stage routes on Metal1 to
Metal5 (``eco_route_layers``).

Sign-off
--------

``make vdet_eco1_slack`` and ``make vdet_eco1_base_slack`` (``--only
slack,electrical,frozen`` and ``--only slack,electrical``):

==================================  =============  =============
figure                              base           vdet_eco1
==================================  =============  =============
setup, func, slow (ns)              +0.100         +0.095
hold, func, fast (ns)               +0.075         +0.048
setup, shift, slow (ns)             +17.034        +17.057
hold, shift, fast (ns)              +0.075         +0.075
electrical                          pass           pass
cells added, removed, moved         -              0, 0, 0
cells resized                       -              0
nets rerouted                       -              107
==================================  =============  =============

The worst setup path is the base's own (``res_ready`` to
``u_result_merge/out_entry[39]``). ``frozen`` passed all 9 items: ports,
placement, base layers, pins, pin order, outline, clock tree, TopMetal1 and
TopMetal2. ``--only equiv,rtl`` passed both against the patched synthesis
and the patched RTL (11 s and 36 s), and ``--only
routing,antenna,placement,structure,crossings,grid`` passed all six.

The XOR check was seen to fail on a copy of the base GDS in which one
``sg13g2_nand2_1`` of the top cell was moved 0.48 um to the right::

    1/0        Activ.drawing                 1.786         4  FAIL
    5/0        GatPoly.drawing               1.298         4  FAIL
    6/0        Cont.drawing                  0.518        30  FAIL
    8/0        Metal1.drawing                2.362         7  allowed
    8/2        Metal1.pin                    1.019         4  allowed
    14/0       pSD.drawing                   0.626         1  FAIL
    FAIL: 4 layers outside the allowed list differ

It exited 1. The splice's layer check and the SAT miter were seen to fail in
``tests/eco1`` (a branch on Metal4 with Metal1 to Metal2 allowed, and a
NOR2 in place of a NAND2).

Rules decks
-----------

The first ``--only drc,lvs`` run found no sign-off of the partition in this
build folder, so it read the partition's GDS inside the top and failed::

    error inside/vdet_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (5609.64, 890.46) in vdet, ...

The markers that the log names lie inside ``u_engine2``, whose layout the
change does not touch, and the run that followed emptied the folder with
the rest. The density rules passed (Metal2 36.07%, against a
minimum of 35%). The second run took the partition's own sign-off report
of the same GDS (sha256 2fccb39a) from the base build, as the base's
sign-off does, and passed in 22 minutes::

    PASS  lvs          12 of 12 items passed, 586 s
    PASS  drc          3 of 3 items passed, 1327 s

The deck ran 590 rules and the density rules with 0 markers, and the GDS
holds every shape of the database and no other cell. The kit's extra rules
were not run, as at the base.

Open
----

- The spare placement weighs a delay estimate that reads the new paths 1 to
  2 ns worse than routing gives (``Estimate:`` lines in ``assign.log``), so
  its choice of spares is cautious rather than exact.
- The partition's Metal1 pin shapes read off the 5 nm grid when its GDS is
  checked inside the top, though its own sign-off passed DRC. This was not
  looked into.
