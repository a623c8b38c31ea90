eco1-r2: STATUS bit 3 in metal only, on the base of release 1.3
===============================================================

The metal-only change ``vdet_eco1`` (the interface specification, section
*Boxes lost*) laid onto the top's base of run vdet-s7 (final DEF md5
5b1356c6, GDS md5 d0f772d8, 400 spare cells in 16 groups). The stage is the
one of run eco1-r1 with three changes that this base called for (below).
``make vdet_eco1`` first wrote the final DEF with md5 2d3a49e8 and the GDS
with md5 30906876; a fresh clone with an empty build folder wrote the same
two files from the committed scripts at the stage's fixed 4 threads. After
the joints below, the final DEF has md5 69b19f48 and the GDS 1b10113c.

Routing on the new base
-----------------------

The first layout of the change on this base failed. Every try of the
routing run left Metal2 spacing markers at the outputs of
``spare_g04_xor2`` and ``spare_g04_nand2a``::

    Marker left: net:_10168_ net:eco1_n12
    Marker left: net:eco1_n12 net:net3829
    Marker left: net:clknet_leaf_330_core_clk net:eco1_n32

The base leaves a spare's output open, so its router had run a clock leaf
wire and two signal wires over those output pins. Freeing the held nets
near the markers only moved the markers: the third try had freed 138 nets,
moved 126, among them three output-port nets of 500 to 930 um, and the final
antenna check then found 57 violations on those three nets, which the
farthest spare diodes could not mend. The stage now:

- avoids the two spares (``flow/vdet/eco1_avoid.txt``, read by
  ``flow/eco_patch.py assign --avoid``), with the reason written beside each;
- frees only short held nets (a span of at most 100 um) that drive no clock
  pin and reach no port, so clock wires and long wires stay as in the base;
- gives the paths from an input port into a spare register delay cells up
  to the base's own margin for port paths (``eco_port_hold_margin``,
  0.35 ns), as the base's pin stage does. Before, ``axi_rready`` into
  ``clear_toggle`` read +0.046 ns at the fast corner on the placement
  estimate.

With these, the first try left one marker (``eco1_n0`` beside ``net3882``),
the second routed clean after 3 short nets were freed::

    Spliced 80 nets routed anew, 28 with new branches and 2 moved to make way into build/vdet_eco1/3_route.def; 1 nets left free kept their wires
    Antenna diodes: 1
    Routed nets: 111, antenna violations on 0

Logic and spares
----------------

The register pairing and the proof are those of run eco1-r1: 8 new
registers and ``axi_rdata[3]``, which keeps its old input with one ORed term.
The new logic is 31 gates before mapping::

    Spares avoided: 2 (spare_g04_xor2 spare_g04_nand2a)
    Spares used: 48 (8 registers, 34 gates, 6 buffers); edits: 152

=============================  ============  ======================
register                       clock         spare
=============================  ============  ======================
``u_axi_regs/status_read``     ``axi_clk``   ``spare_g09_ff_axi0``
``u_axi_regs/take_toggle``     ``axi_clk``   ``spare_g04_ff_axi0``
``u_axi_regs/clear_toggle``    ``axi_clk``   ``spare_g03_ff_axi0``
``u_lost_flag/take_seen``      ``core_clk``  ``spare_g04_ff_core1``
``u_lost_flag/clear_seen``     ``core_clk``  ``spare_g03_ff_core1``
``u_lost_flag/last_drop``      ``core_clk``  ``spare_g07_ff_core1``
``u_lost_flag/after``          ``core_clk``  ``spare_g07_ff_core0``
``u_lost_flag/lost``           ``core_clk``  ``spare_g06_ff_core1``
=============================  ============  ======================

The 34 gates come from groups 3, 4, 6, 7, 9 and 12, three buffers repeat
base nets whose new loads lie far off and three isolate base nets from the
new loads (``reports/spares.txt``). The old input inverter of
``axi_rdata[3]`` and three hold buffers ahead of it drive nothing after the
change and are disconnected with their inputs tied low. Beside them the
change took four delay cells and one diode: 53 of the 400 spare cells are
taken in the changed top's spare map (``views/vdet_eco1/vdet.spares.csv``).

Hold between the clocks and from the ports
------------------------------------------

Read on the base's extraction with the placement estimate for the changed
nets (``reports/eco1_hold.txt``), the last round before routing:

=====================================================  ==========  ==========  ==========================
path (launch to capture)                               fast (ns)   slow (ns)   delay cells
=====================================================  ==========  ==========  ==========================
``u_core_sync/stage[1]`` to ``clear_toggle``           +0.178      +1.032      none
(core to AXI)
``u_core_sync/stage[1]`` to ``take_toggle``            +0.237      +1.226      none
``clear_toggle`` to ``clear_seen`` (AXI to core)       +0.145      +0.452      none
``take_toggle`` to ``take_seen``                       +0.363      +1.005      1 (was +0.096)
``take_toggle`` to ``after``                           +0.382      +1.076      none
``clear_toggle`` to ``lost``                           +0.606      +1.587      none
``geom_errors[3]`` to ``axi_rdata[3]``                 +0.265      +1.186      none
``axi_rready`` to ``clear_toggle`` (port)              +0.383      -           2 (was +0.046)
``axi_araddr[7]`` to ``status_read`` (port)            +0.569      -           1 (was +0.317)
=====================================================  ==========  ==========  ==========================

Slacks include the 0.05 ns uncertainty. The cells are ``spare_g04_dly0``,
``spare_g04_dly1``, ``spare_g09_dly1`` and ``spare_g12_dly0``. The worst
new path for setup reads +1.778 ns at the slow corner.

Masks
-----

The XOR of the base GDS and the changed one (``reports/xor.txt``):

==========  ==================  ==========  =========
layer       name                area um2    polygons
==========  ==================  ==========  =========
8/0         Metal1.drawing      6.671       57
8/22        Metal1.filler       37.677      14
10/0        Metal2.drawing      648.808     604
10/22       Metal2.filler       823.561     315
19/0        Via1.drawing        4.394       143
29/0        Via2.drawing        30.622      858
30/0        Metal3.drawing      939.665     506
30/22       Metal3.filler       378.228     148
49/0        Via3.drawing        8.375       232
50/0        Metal4.drawing      180.188     162
50/22       Metal4.filler       1646.950    637
66/0        Via4.drawing        3.502       97
67/0        Metal5.drawing      253.144     49
67/22       Metal5.filler       110.019     43
==========  ==================  ==========  =========

Nine masks change: Metal1 and Via1 where the new nets and the tie nets that
lost a pin enter the cells' pins; Metal2 and Via2 for the pin access and the
short local wires; Metal3 for the longer horizontal runs between the groups;
Via3, Metal4, Via4 and Metal5 for the longer wires between groups 3 and 4
and groups 9 and 12, for the buffered base nets and for the two nets moved
to make way. Fill was made again in 7 or
8 tiles of each of Metal1 to Metal5 and kept from the base elsewhere.
TopMetal1, TopMetal2, their vias and every device layer are as in the base.
On run eco1-r1's base, routing on Metal1 to Metal3 or Metal4 had changed
Metal4 and Metal5 all the same through the nets it moved, so the stage
routes on Metal1 to Metal5.

Checks before the whole sign-off
--------------------------------

``make vdet_eco1_slack`` (``--only slack,electrical,frozen``) passed:
``frozen`` kept ports, placement, base layers, pins, pin order, outline,
clock tree, TopMetal1 and TopMetal2 (9 of 9), with 0 cells added, removed,
resized or moved and 110 nets rerouted. The project's own checks on the
changed netlist passed: both port checks against the sky130 reference of
the patched copy (269 of 269 mapping rows, 177 identical records), the reset
X check (34 of 34), the scan shift simulation (48 of 48 through all 20
chains, 2,140 and 2,141 flops in the last two), and the read-back of the changed
top's views (slow and fast).

Whole sign-off
--------------

``signoff run signoff/vdet_eco1.toml --record`` on the layout of md5
2d3a49e8 failed on one check::

    FAIL  parasitics   0 of 3 items passed, 125 s
            fail slow_1p08V_125C: 3 of 22983 loaded nets have no or partial parasitics (unrouted or open?): _01577_, net2721, net5055
    SIGNOFF FAIL vdet_eco1 (not signed off): 31 passed; failed: parasitics; not applicable: faults, record

Every other check passed, drc and lvs included. The three nets only gained
a load: each new branch ended inside a patch or on the middle of an old
segment, which touches the wire (so LVS passed) but is no node of it, so the
extraction split the net in two. ``flow/splice_def.py`` now joins each such
end to a node of the old wire, along the old segment or inside the patch
(18 joints on 15 nets). The figures that this failing run wrote to
``runs/signoff.csv`` were not kept.

On the layout with the joints, ``--only
parasitics,slack,electrical,frozen,routing`` passed all five: setup +0.264 ns
at slow, hold +0.073 ns (func) and +0.060 ns (shift) at fast, 0 cells added,
removed or moved, 110 nets rerouted. The XOR still lists only the nine
signal masks and their fill.

Whole sign-off on the layout with the joints
--------------------------------------------

``signoff run signoff/vdet_eco1.toml --record`` on the layout of md5
69b19f48 passed in 47 minutes (drc 2,804 s)::

    SIGNOFF PASS vdet_eco1: 32 passed; not applicable: faults, record

Its figures are those of the table below and were written to
``runs/signoff.csv``. The bench passed its 12 runs in 72 s of simulation,
with lines at 99.37% and branches at 98.67%. Mutants: 90% of the whole draw
(27 of 30 caught, 3 proved equivalent, 2 set aside) and 75% of the control
draw (15 of 20, 2 proved equivalent, 2 set aside), the survivors being those
of the base's RTL. One mutant fell in the new logic (``lost_flag.sv``, the
value after ``axi_block`` stuck at 0 in ``take_seen``) and run
``backpressure`` caught it. The stricter antenna reading of the changed GDS
(GDS md5 1b10113c) read 0 markers in 24.6 minutes.

New paths after routing
-----------------------

``make vdet_eco1_paths`` reads every path through one of the 112 pins that
the change connected, with the whole sign-off's extraction, one corner a
session, in the functional mode (``reports/eco1_paths.slow.txt`` and
``eco1_paths.fast.txt``):

=====================================  ==========  ==========
worst new path (ns)                    slow        fast
=====================================  ==========  ==========
setup between the clocks               +3.089      +6.164
setup within one clock or from a port  +0.342      +4.963
hold between the clocks                +0.656      +0.194
hold within one clock or from a port   +0.804      +0.288
=====================================  ==========  ==========

The worst setup path runs from ``axi_araddr[6]`` into ``take_toggle``
(``spare_g04_ff_axi0``) through the delay cell ``spare_g12_dly0`` that the
stage gave the port paths for hold, and through ``rebuffer8810``, which now
drives a routed branch of 0.97 ns. The stage's estimate before routing read
the worst new setup path at +1.778 ns, so it was up to 1.4 ns optimistic for
setup on the long port paths, while it read hold up to 0.45 ns pessimistic.
The worst hold between the clocks, +0.194 ns from ``clear_toggle`` to
``clear_seen``, is above the estimate's +0.145 ns.

=====================================  ===============  ===============
figure (sign-off)                      base (vdet-s7)   vdet_eco1
=====================================  ===============  ===============
setup, func, slow (ns)                 +0.264           +0.264
hold, func, fast (ns)                  +0.073           +0.073
setup, shift, slow (ns)                +17.128          +17.128
hold, shift, fast (ns)                 +0.062           +0.060
cells added, removed, moved            -                0, 0, 0
nets rerouted                          -                110
=====================================  ===============  ===============

Open
----

- Flat timing and the views against flat timing of the changed top were
  not run in this run on the layout with the joints; the release from a
  clean checkout ran them on the same layout and both passed (run rel-4).
- The stage's estimate of the new paths is cautious for hold and
  optimistic for setup (above); the reading after routing is the one to
  trust.
