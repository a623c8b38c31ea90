Integration notes
=================

Narrows-VDET (``vdet``) is a hard block for the forward-collision camera chip
in IHP SG13G2. It takes the 320x200 luma image on a pixel port, is set up
over AXI4-Lite, and returns one 64-bit record per candidate box on a
ready/valid result port. The block is a strip of 5,772.96 by 1,489.32 um with
four instances of the partition ``vdet_engine`` in its corners. Its pins lie
on the north edge (pixel port) and the south edge (everything else), and its
supply comes in on TopMetal2. The port functions and register map are in
the Interface specification.

Views
-----

All views are built from the project's root by make, and land in
``build/vdet`` for the block and ``build/vdet_engine`` for the partition. The
block's GDS already contains the partition's layout.

=================== =============================== ============================== ========================
view                block file                      partition file                 make target
=================== =============================== ============================== ========================
layout              ``final.gds``                   ``final.gds``                  ``vdet_gds``,
                                                                                   ``engine_gds``
abstract            none yet                        ``vdet_engine.lef``            ``engine_abstract``
timing, per corner  none yet                        ``vdet_engine_slow.lib``,      ``engine_views``
                                                    ``_typ.lib``, ``_fast.lib``
netlist             ``final.v``                     ``final.v``                    ``vdet_final``,
                                                                                   ``engine_final``
parasitics          ``final.spef``                  ``final.spef``                 ``vdet_final``,
                                                                                   ``engine_final``
constraints         ``constraints/vdet.func.sdc``,  ``constraints/vdet_engine``    in the repository
                    ``vdet.shift.sdc``              ``.func.sdc``, ``.shift.sdc``
=================== =============================== ============================== ========================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The memories' fast views are those of -55 C, which is the
corner the kit provides for them.

Ports
-----

Signal pins are on Metal4 at a pitch of 1.92 um, with 9.6 um between groups.
Each edge holds its groups in this order, west to east:

====== ============================================================== =====
edge   groups                                                         pins
====== ============================================================== =====
north  ``pix_clk``, ``pix_rst_n``                                     2
north  ``pix_valid``, ``pix_line_start``, ``pix_frame_start``,        11
       ``pix_data[7:0]``
south  ``scan_in[19:0]``, ``scan_out[19:0]``                          40
south  ``axi_clk``, ``axi_rst_n``                                     2
south  AXI write address, write data and strobes                      48
south  AXI write response                                             4
south  AXI read address and read data                                 46
south  ``core_clk``, ``core_rst_n``                                   2
south  ``res_valid``, ``res_ready``, ``res_data[63:0]``               66
south  ``scan_en``, ``test_mode``                                     2
====== ============================================================== =====

The pixel groups stand a quarter of the way across the spine from its west
edge, between 2,532 and 2,566 um from the west die edge in the current
floorplan. The south groups are centred on the spine, between 2,652 and
3,121 um. These positions move with the spine width, so take them from the
block's final DEF.

Clocks
------

============ =========== ==================================================
clock        period      requirement at the ports
============ =========== ==================================================
core_clk     8.417 ns    118.8 MHz
axi_clk      16.834 ns   ``core_clk`` divided by two, each rising edge
                         within 0.2 ns of a rising edge of ``core_clk``
pix_clk      33.67 ns    29.7 MHz, no phase relation to ``core_clk``
============ =========== ==================================================

The system clock controller must guarantee the phase window of ``axi_clk``
at the block's ports, over voltage and temperature. The block times every
path between ``core_clk`` and ``axi_clk`` as a synchronous path with that
error, and no single-cycle pulse crosses between them, so the window is all
that the chip must hold. Inside the block the two trees are balanced to each
other. ``pix_clk`` may have any phase and may drift against ``core_clk``.

Resets
------

Each clock has its own active-low reset. A reset may fall and rise at any
time, but its clock must run while it is low:

============ ======================================= =========================
reset        minimum low time                        domain enters and leaves
============ ======================================= =========================
pix_rst_n    8 cycles of ``pix_clk``                 at once, 2 cycles after
                                                     the rise
core_rst_n   32 cycles of ``core_clk``               4 cycles after the fall,
                                                     2 after the rise
axi_rst_n    8 cycles of ``axi_clk``                 4 cycles after the fall,
                                                     2 after the rise
============ ======================================= =========================

A core reset drops an offered record without a transfer. The result receiver
must therefore share ``core_rst_n``, or discard a record that was offered
when the reset began. After the later of the pixel and core releases, a frame
start is taken from the eighth rising edge of ``pix_clk`` on, and never on
the first or second.

Power
-----

The supply pins ``VDD`` and ``VSS`` are horizontal TopMetal2 straps of 10 um
every 40 um across the whole core. The block is judged with eight feed
points a net, on the southmost strap of each net, as ideal sources. The chip
grid must feed these straps from the south at least as well:

====== ============ ==================================================
net    strap y (um) feed points x (um)
====== ============ ==================================================
VDD    41.12        374.25 to 5,398.71, every 717.78
VSS    21.12        the same
====== ============ ==================================================

The block takes 2% of the supply for its own drop at the slow corner
(21.6 mV of 1.08 V), 1% in its top grid from the feed points and 1% inside
each engine. The chip grid must keep the drop up to the feed points within
the chip's own limit less these 2%. Each engine draws about 37 mW at the
typical corner on the sustained workload, and the block's own cells and
memories about 46 mW at the slow corner, so plan for about 0.2 W.

Scan
----

=========================== ==================================================
signal                      in shift
=========================== ==================================================
``scan_en``                 1 (0 in functional mode, never switched in it)
``test_mode``               1 (0 in functional mode)
clock ports                 one tester clock of 25 MHz into ``core_clk``,
                            ``axi_clk`` and ``pix_clk``
reset ports                 held high
``scan_in[19:0]``           10 ns of the shift period outside the block
``scan_out[19:0]``          10 ns of the shift period outside the block
=========================== ==================================================

``test_mode`` makes every internal reset follow its port directly, so the
tester controls the resets. The block has 20 chains. Chains 0 to 3 each hold
1,167 of the block's own flops. Chain ``4 + 4e + c`` runs through chain ``c``
of engine ``e``, and holds 2,125 flops for ``c`` = 0 and 2,126 for the
others. One load of the longest chain takes 2,126 shifts, or 85 us at
25 MHz. Capture at speed is not constrained.

Constraints
-----------

Copy the block's functional and shift constraints into the chip's timing
environment as they are, and budget the logic outside the block to the share
of the period that they leave it. Every input is taken as driven by
``sg13g2_buf_4``, and every output as loaded with 10 fF.

================================== ========== ================ ================
ports                              clock      outside, in (ns) outside, out (ns)
================================== ========== ================ ================
pixel port, ``pix_*``              pix_clk    13.5
AXI4-Lite port, ``axi_*``          axi_clk    8.4              8.4
result port, ``res_*``             core_clk   3.8              3.8
``scan_in``, ``scan_out``          core_clk   4.2              4.2
all ports in shift mode            shift      10.0             10.0
================================== ========== ================ ================

The budgets count from the mean arrival of the clock at the block's
registers, so the block's clock insertion delay is not part of the outside
share. The constraints get this from a procedure of the sign-off package
(``at_mean_arrival``, sourced from ``/opt/signoff/sdc.tcl``), which refers
each delay to the clock pin of the register whose arrival is nearest the
mean. Where your environment lacks it, refer the delays to the same pin, or
add the block's mean clock arrival from its final timing to each.

Keep these exceptions when you time the block flat:

- the bound of 8.417 ns without clock latency, and no hold check, between
  ``pix_clk`` and ``core_clk`` in both directions,
- the bound of 8.417 ns from each reset port, with no hold check,
- case analysis of ``scan_en`` and ``test_mode`` at 0 in functional mode
  and at 1 in shift mode.

Known limitations
-----------------

- The block's layout is not yet routed clean, so its GDS, netlist and
  parasitics are not yet final, and make has no target yet for its abstract
  and timing views.
- The top's scan chains change clock without lockup latches, and shift mode
  at the top has not been timed, so a hop from a ``pix_clk`` flop to a
  ``core_clk`` flop may fail hold in shift.
- The drop in the top grid has been measured without the engines' current.
- Gate-level simulation from a random or all-ones start state fails a
  line-store assertion, so the netlists are not yet verified at gate level.
- Records in flight are lost on a core reset, as stated under Resets.
