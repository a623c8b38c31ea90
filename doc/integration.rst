Integration notes
=================

Narrows-VDET (``vdet``) is a hard block for the forward-collision camera chip
in IHP SG13G2. It takes the 320x200 luma image on a pixel port, is set up
over AXI4-Lite, and returns one 64-bit record per candidate box on a
ready/valid result port. The block is a strip with four copies of the
partition ``vdet_engine`` (``u_engine0`` to ``u_engine3``) in its corners and
the top's own logic and memories in the spine between them. Its signal pins
lie on the north edge (pixel port) and the south edge (everything else), and
its supply pins are TopMetal2 straps across the whole core. The port
functions and the register map are in the Interface specification.

Each figure below names the run or report it comes from. The runs are
recorded under ``runs/``, with their commands and report excerpts.

Outline
-------

Both levels have their die origin at (0, 0). The figures come from the
floorplan summary of each level (``reports/floorplan.txt`` in ``build/vdet``
and ``build/vdet_engine``) and agree with the DIEAREA of each final DEF
(5,686,080 by 1,421,280 and 2,302,080 by 687,960 database units of 1 nm):

============= ===================== ============== ======================================== =====================
level         die (um)              die (um2)      core, lower left to upper right (um)     core (um)
============= ===================== ============== ======================================== =====================
vdet          5,686.08 x 1,421.28   8,081,512      (15.36, 15.12) to (5,670.72, 1,406.16)   5,655.36 x 1,391.04
vdet_engine   2,302.08 x 687.96     1,583,739      (15.36, 15.12) to (2,286.72, 672.84)     2,271.36 x 657.72
============= ===================== ============== ======================================== =====================

The spine of the top runs from x = 2,317.44 to 3,368.64 um (1,051.20 um
wide). The engines are placed as follows in the top's final DEF, and the two
engines of a side are 15.12 um apart:

=========== =========== ========================= ============
instance    corner      lower left (um)           orientation
=========== =========== ========================= ============
u_engine0   north-west  (15.36, 718.20)           R0
u_engine1   south-west  (15.36, 15.12)            MX
u_engine2   north-east  (3,368.64, 718.20)        MY
u_engine3   south-east  (3,368.64, 15.12)         R180
=========== =========== ========================= ============

The block's abstract obstructs the whole die on every layer from Metal1 to
TopMetal2, so no chip wire may pass over it. You reach it only at its pins.

Pins
----

The tables below are written by ``flow/pin_table.tcl``, which reads each
level's final database in the layout tool. Run ``make pin_tables`` after a
new layout to refresh them. The first line of each table names the database
and its checksum, so you can match it against the hand-off (see Views).

Pins of vdet
~~~~~~~~~~~~

.. include:: pins_vdet.rst

Pins of vdet_engine
~~~~~~~~~~~~~~~~~~~

The partition's pins face the spine inside the top and are not seen by the
chip. The table is given for a reuse of the partition on its own.

.. include:: pins_vdet_engine.rst

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 straps of 10 um every 40 um
across the core (see the supply rows of the pin table above). Inside the top,
each engine's TopMetal1 straps are joined to them by vias. The block is
judged with eight feed points a net on the southmost strap of each net, as
ideal sources. The layout writes them to ``build/vdet/reports/power_sources.txt``
in the form that the sign-off configuration reads, and the chip grid must
feed these points at least as well:

====== ============ ============================================================
net    strap y (um) feed points x (um)
====== ============ ============================================================
VDD    41.12        368.82, 1,075.74, 1,782.66, 2,489.58, 3,196.50, 3,903.42,
                    4,610.34, 5,317.26 (every 706.92)
VSS    21.12        the same
====== ============ ============================================================

The static drop limit is 2% of the supply on each rail for the block as a
whole. It is shared as 1% for the top's grid from the feed points and 1%
inside each engine from its own supply pins (Narrows-VDET specification,
section Power). The sign-offs of release 1.7's bases measured, on the
sustained workload:

================= ======== ================= ================= ========= ========
level             share    VDD worst drop    VSS worst drop    power     run
================= ======== ================= ================= ========= ========
vdet, top grid    1%       5.92 mV, 0.49%    7.26 mV, 0.61%    110.1 mW  vdet-s11
vdet_engine       1%       0.69 mV, 0.057%   0.47 mV, 0.039%   24.5 mW   eng-s10
                                                               each
sum of the two    2%       0.55%             0.65%
================= ======== ================= ================= ========= ========

The percentages are those of the sign-off power check, taken of the 1.20 V
supply that it analyses. The specification states the limit at the slow
corner, where 2% of 1.08 V is 21.6 mV, and the worst drops of the two levels
add up to 6.61 mV on VDD and 7.73 mV on VSS. Of the top's 108.8 mW, 100.6 mW
is drawn by macros: the four engines at 24.5 mW each and the top's five
memories at 2.4 mW. The top's own cells draw 10.7 mW, of which its flops
take 3.6 mW and its clock tree 3.6 mW (run power-r2, which breaks both
levels down by class, unit and kind of cell and compares them with release
1.4's 158.6 mW and 34.7 mW). The locked goals are 138.0 mW for the block
and 30.0 mW for each engine, with 18.0 mW for the top's own cells. Keep the
chip grid's own drop up to the feed points within the chip's limit less
these 2%.

Clocks
------

============ =========== ======================================= ============ ============
clock        period (ns) source                                  setup        hold
                                                                 uncertainty  uncertainty
============ =========== ======================================= ============ ============
core_clk     8.417       port, 118.8 MHz                         0.253 ns     0.050 ns
axi_clk      16.834      ``core_clk`` divided by two outside     0.506 ns     0.050 ns
                         the block, 59.4 MHz
pix_clk      33.67       port, 29.7 MHz, asynchronous, at most   1.011 ns     0.050 ns
                         1% fast (at least 33.34 ns)
shift clock  40.0        one 25 MHz tester clock into all three  1.2 ns       0.050 ns
                         clock ports
============ =========== ======================================= ============ ============

``axi_clk`` must be made by the system clock controller from ``core_clk``,
and every rising edge of ``axi_clk`` must lie within 0.2 ns of a rising edge
of ``core_clk`` at the block's ports, over voltage and temperature. The
constraints model this window as a source latency of -0.2 ns early and
+0.2 ns late on ``axi_clk``, so every path between the two clocks is timed
with the whole error. No single-cycle pulse crosses between them, so the
window is all that the chip must hold. ``pix_clk`` may have any phase and may
drift against ``core_clk``. ``pix_clk`` may stop once one rising edge has
followed the last pixel.

Inside the block, the AXI tree is balanced against the core tree by delay
cells at its root when the trees are built. In the layout of run vdet-s10
the AXI tree arrives 0.011 ns after the core tree at the slow corner, on
the mean of the registers (0.40 ns in run vdet-s9). Every path between the
two clocks is timed with these arrivals. The mean clock arrival at the registers, from the
ports, was in the last sign-off:

=========================== ========= ========= ========= =======
clock                       slow (ns) typ (ns)  fast (ns) run
=========================== ========= ========= ========= =======
core_clk                    2.607     1.654     1.128     vdet-s10
axi_clk                     2.618     1.643     1.104     vdet-s10
pix_clk                     2.759     1.723     1.152     vdet-s10
core_clk of ``vdet_engine`` 1.776     1.123     0.748     eng-s8
=========================== ========= ========= ========= =======

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The memories' fast views are those of -55 C, which is the
corner the kit provides for them.

Clock gates
-----------

Release 1.5 gates most registers that load on a condition. Every gate is
an instance of the RTL's wrapper ``vd_clock_gate`` (``sg13g2_slgcp_1``),
whose test enable is ``scan_en``, so that shift clocks every flop. A gated
register has no load enable of its own and loads on every edge of its
gate, and every gate added in release 1.5 is also open while its domain is
in reset, so that its registers take their reset values at a clock edge in
simulation from any start state. The memories' clock pins are never behind
a gate, and the tree stage stops if one is.

================= ========= ========= ===============================================
level             gates     new in    largest groups
                            1.5
================= ========= ========= ===============================================
``vdet_engine``   95        45        the sweep's lane banks as an addressed ring (14
                                      entry gates shared by the 16 lanes, 240 flops
                                      each), the resampler's pipeline stages (12), the
                                      sweep's minimum tree, weighting and held taps,
                                      the record queues
``vdet``          118       74        the line store's request FIFOs (16), word bytes
                                      and write registers, the edge projection's
                                      queue and requests, the dispatcher's head and
                                      event counters, the result merge's output
                                      entries, the shadow search, frame control, the
                                      AXI registers and the pixel crossing's entries
================= ========= ========= ===============================================

Every enable is a small cone of flops and handshakes, timed against its
gate's clock pin at the slow corner as a clock-gating check. At the top,
the result merge's output gates take ``res_ready`` straight from the port,
within the result interface's port budget. The flops behind a gate are 92.9%
of the partition's and 85.0% of the top's (81.3% and 46.0% in release 1.4,
run power-r2).

Resets
------

Each clock has its own active-low reset. A reset may fall and rise at any
time, but its clock must run while it is low, and it must stay low for at
least its minimum length:

============ ========================= ===================================== ======================================
reset        minimum low time          domain enters and leaves reset        clears
============ ========================= ===================================== ======================================
pix_rst_n    8 cycles of ``pix_clk``   at once, and 2 cycles after the rise  the pixel FIFO on both sides and the
                                                                             frame in progress
core_rst_n   32 cycles of ``core_clk`` 4 cycles after the fall, and 2 after  all core-domain state (counters, box
             (8 of ``pix_clk``)        the rise                              queue, line-store FIFOs, engines,
                                                                             result FIFOs) and the pixel FIFO
axi_rst_n    8 cycles of ``axi_clk``   4 cycles after the fall, and 2 after  the AXI-side registers, so
                                       the rise (``axi_rvalid`` and          ``CTRL.enable`` clears
                                       ``axi_bvalid`` fall at once)
============ ========================= ===================================== ======================================

The core and AXI domains block their crossings two cycles before they clear,
so neither domain takes the other's reset for an event. Apart from the pixel
FIFO, which the pixel and the core reset each empty on both sides, a reset of
one domain leaves the other domains' registers as they are. The partition
samples ``core_rst_n`` with its own synchronizer, so the top and the engines
leave reset at most one cycle apart.

Three effects matter to the chip:

- A core reset drops an offered record without a transfer (``res_valid``
  falls). The result receiver must share ``core_rst_n``, or discard a record
  that was offered when the reset began.
- During a core reset, reads of ``STATUS`` and the counters and writes of
  ``CASCADE_HI`` are held with the ready signal low until the core domain has
  left reset, and a cascade write in progress ends with SLVERR.
- A box still held by an engine after an AXI reset alone may take the reset
  value of ``SYM_MAX``, of ``CASCADE_LEN`` or of both. Wait for
  ``STATUS.busy`` to clear before you reset the AXI domain alone.

After the later of the rising edges of ``pix_rst_n`` and ``core_rst_n``, a
frame start is taken from the eighth rising edge of ``pix_clk`` on, and never
on the first or second. The Interface specification, section Clocks and
resets, states the behaviour of each reset in full.

Port budgets
------------

The constraints give the logic outside the block a share of the period at
each port, as a maximum input or output delay. The minimum delays are 0.
Copy them into the chip's timing environment as they are and budget the
chip's logic to them. What is left inside is the period less the outside
share and the setup uncertainty:

=========== ======================================= ========= ========== =========== ===========
interface   ports                                   clock     outside,   outside,    inside (ns)
                                                              in (ns)    out (ns)
=========== ======================================= ========= ========== =========== ===========
pixel       ``pix_valid``, ``pix_line_start``,      pix_clk   13.5                   19.16
            ``pix_frame_start``, ``pix_data``
AXI4-Lite   every ``axi_*`` port but the clock and  axi_clk   8.4        8.4         7.93
            reset
result      ``res_ready`` in, ``res_valid`` and     core_clk  3.8        3.8         4.36
            ``res_data`` out
scan        ``scan_in``, ``scan_out``               core_clk  4.2        4.2         3.96
shift mode  every port but the clocks, ``scan_en``  shift     10.0       10.0        28.8
            and ``test_mode``
=========== ======================================= ========= ========== =========== ===========

Every input is taken as driven by the ``X`` pin of ``sg13g2_buf_4`` and
every output as loaded with 10 fF. The AXI ports also carry the 0.2 ns window
of ``axi_clk``. Inside the top, each engine gives the top 4.2 ns of the core
period on each side of its ports, with the same driver and load.

The delays count from the mean arrival of the clock at the block's
registers, so the block's clock insertion delay is not part of the outside
share. The repository's constraints get this reference from a procedure of
the sign-off package (``at_mean_arrival``). The hand-off constraints (see
Views) need no such procedure, because every port delay in them is referred
to the clock pin of one register, the one nearest the mean arrival over the
three corners. If you write your own, refer the delays to the same pin, or
add the mean arrival above to each.

Keep these exceptions when you time the block flat:

- a bound of 8.417 ns without clock latency, and no hold check, between
  ``pix_clk`` and ``core_clk`` in both directions,
- a bound of 8.417 ns from each reset port, with no hold check,
- case analysis of ``scan_en`` and ``test_mode`` at 0 in functional mode and
  at 1 in shift mode.

The block's timing views contain its own clock insertion in every hold time
at its inputs. Give the chip's registers that drive the block about that much
clock latency (see Views), or time the chip with the block's netlist and
parasitics.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be 0 and must not
switch. In shift mode both are 1, the tester drives one 25 MHz clock into
``core_clk``, ``axi_clk`` and ``pix_clk`` and holds the three reset ports
high:

=========================== =========== ===================================================
signal                      in shift    behaviour
=========================== =========== ===================================================
``scan_en``                 1           every flop takes its scan data, and every clock
                                        gate is opened through its test enable
``test_mode``               1           every internal reset follows its port directly,
                                        with the synchronizers, hold stages, bridges and
                                        crossing blocks bypassed
clock ports                 one clock   the shift clock of 40 ns
reset ports                 high
``scan_in[19:0]``           data        10 ns of the shift period outside the block
``scan_out[19:0]``          data        10 ns of the shift period outside the block
=========================== =========== ===================================================

The block has 20 chains. Chains 0 to 3 hold the top's own flops, and chain
``4 + 4e + c`` runs through chain ``c`` of engine ``e``. The longest chain
has 2,126 flops, so one load takes 2,126 shift cycles, or 85 us at 25 MHz.
Only shift is constrained for test, so capture at speed is not timed. The
chains, their lengths, the order of the clock trees along them and their
lockup latches are these:

.. include:: scan_chains.rst

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change of
function can be made in metal only. The spares stand in groups of two rows,
on a grid of about 210 um over the standard-cell rows, with extra groups where
a cell would lie more than 150 um from the nearest group. A group is placed
after the first global placement and is fixed, so the later placement steps
move other cells round it. No grid group goes where the rows round it are
already more than 75% full, or into the top's fenced capture rows, where a
group pushed the capture registers along the rows (run vdet-s7).

The top's outer rows cannot take a grid group: the capture rows of the outer
banks are fenced, and the south port rows and the rows under the projection
memory's pins are full of port and pin buffers. The top's floorplan therefore
keeps slots for groups there (``spare_slot_um`` in its summary): two rows in
the closed part of each outer bank's channel, three along the bank, two rows
above the south port rows and two below the projection memory's pin rows,
each centred on the strip beside its pair. A slot is a placement blockage over
rows as wide as a group, which the spare stage takes away before it puts a
group there.

================ ============================= ==========================================
cell             in each group                 connection in the base
================ ============================= ==========================================
inverter         ``sg13g2_inv_2``              input tied low, output open
buffer           ``sg13g2_buf_2``              input tied low, output open
NAND2, NOR2      ``sg13g2_nand2_1``,           inputs tied low, outputs open
                 ``sg13g2_nor2_1``
AOI21, OAI21     ``sg13g2_a21oi_1``,           inputs tied low, outputs open
                 ``sg13g2_o21ai_1``
MUX2, XOR2       ``sg13g2_mux2_1``,            inputs tied low, outputs open
                 ``sg13g2_xor2_1``
delay cells      ``sg13g2_dlygate4sd3_1``,     input tied low, output open, for hold
                 ``sg13g2_dlygate4sd1_1``
antenna diode    ``sg13g2_antennanp``          unconnected
tie cells        three ``sg13g2_tielo``, one   drive the group's tied inputs, at most
                 ``sg13g2_tiehi``              8 pins each
scan flops       ``sg13g2_sdfrbpq_1``:         clock connected, ``RESET_B`` tied high,
                 two on ``core_clk`` in        ``D`` tied low, in the scan chain of
                 the partition, two on         their own clock tree
                 ``core_clk`` and one on
                 ``axi_clk`` at the top
================ ============================= ==========================================

A group holds 17 cells in the partition and 18 at the top. Release 1.3's
top groups held two of each small gate, because its 16 groups stood far
apart; the 23 groups of release 1.4 stand closer, and hold one. The gates and
their tie nets are set dont_touch, so no repair takes or removes them. The
flops are left free, because the clock tree builder must buffer their
clocks. Each spare flop's clock pin is connected before the scan stitch, so
the stitch puts it into its own clock tree's segment of a chain, and a flop
that a change takes stays clocked, balanced and scanned.

The spare map of each level (``views/<level>/<level>.spares.csv``, written by
``flow/spare_map.tcl`` from the final database, and held by the sign-off's
``rebuilt`` check) lists each spare cell with its place, its clock, its chain
and whether a change has taken it (``status``: ``spare`` or ``taken``). The
reach is the distance from a standard cell's centre to the centre of the nearest
group, measured on the base layouts of release 1.4 (runs eng-s7 and vdet-s8):

====================================== ======= ============ ===============
area                                   groups  cells        farthest (um)
====================================== ======= ============ ===============
``vdet_engine``, every row             29      31,567       152.5
``vdet``, middle region                15      21,118       143.7
``vdet``, capture rows of bank 0       3       449          131.4
``vdet``, capture rows of bank 1       0       444          124.8
``vdet``, capture rows of bank 2       0       430          126.5
``vdet``, capture rows of bank 3       3       438          131.9
``vdet``, rows north of the region     1       446          130.7
``vdet``, south port rows              1       517          130.9
====================================== ======= ============ ===============

The capture rows of banks 1 and 2 lie beside the middle region and are
reached from its groups. Every area of both levels lies within about 150 um
of a group. The partition holds 493 spare cells (1.54% of its 32,060 placed
cells, fill and decap left out) and the top 414 (1.71% of 24,256).

Metal-only changes
------------------

A change of function after the base's tape-out is made in metal only, on
the routed base, with the spare cells. Release 1.4's base is the start of
the next change (``vdet_eco2`` by default), which follows the steps below.

Release 1.3 carried the first such change, ``vdet_eco1``, which adds
``STATUS.boxes lost`` (the interface specification, section *Boxes lost*).
Release 1.4 has rolled it into the RTL, so its base holds the bit and
release 1.4 hands off no changed top. Release 1.3 can be rebuilt from its
own commit in a clean clone, with the base and ``vdet_eco1`` as it shipped
them::

    git checkout b4978a4
    make signoff

Inputs of a change:

- the routed base of the level: its final database, DEF, netlist, SPEF and
  GDS (``make handoff`` copies both levels' into ``build/handoff/base``,
  with their checksums in ``MD5SUMS.txt``), and its spare map;
- the change of RTL and tests as patches in ``eco/<change>/``, which make
  applies to a copy of the sources, and the design description of the
  patched copy, which make writes with its paths in the copy; ``rtl/`` and
  ``tb/`` stay as the base's, so that make still rebuilds the base;
- a sign-off configuration that the change writes itself
  (``signoff/<change>.toml``), a copy of the base's that names the change's
  design description and patched synthesis (``files.synth``), adds a
  ``[frozen]`` table against the base's final DEF, and includes the
  specification's limits file of the change's own name.

The repository's guide *Metal-only changes*, section *Sign-off
configuration*, gives these steps in full. The make variable ``ECO_NAME``
names the change, and every target of the stage stops with a message while
``eco/<change>/`` holds no patch.

The stage (``make eco``, *Top-level layout*, section *Metal-only change*)
synthesizes the patched copy with the base's settings, finds the new and
changed registers and their logic, maps the logic onto the spare gates'
cells, puts each cell on the nearest fitting spare, and proves the result
against the patched netlist by simulation and a SAT miter. It then edits the
base database, reads the new paths' minimum slack at slow and fast and gives
them the groups' delay cells (between the clocks, and from the input ports
up to the base's port margin), routes only the changed nets with every
other wire held, keeps the wires of nets that only gain a load, makes fill
again only in the tiles whose shapes changed, and writes DEF and GDS. Spares
whose pins the base's wires shut in are listed, with the reason, in the
change's avoid list (``eco/<change>/avoid.txt``).

Checks of the change: its whole sign-off (``frozen`` keeps ports,
placement, base layers, pins, pin order, outline, clock tree, TopMetal1 and
TopMetal2, and reports the cells added, removed and moved and the nets
rerouted); the per-layer XOR of the base's and the changed GDS
(``reports/xor.txt``), which fails when any layer outside the signal metals
differs; equivalence of the patched synthesis; and the reading of the new
paths after routing with the sign-off's extraction, in both modes at slow
and fast (``make eco_paths``). Shift mode makes the test-mode reset paths
live, and on ``vdet_eco1`` it held the thinnest new hold, +0.156 ns on a
removal check from ``axi_rst_n``. Trust that reading rather than the
stage's own estimate before routing. On ``vdet_eco1`` the estimate read
hold up to 0.45 ns worse than routing gave, but a long port path's setup
1.4 ns better (run eco1-r2). Release 1.3 also ran the project's own checks
on the changed netlist as on the base's (scan shift, reset X check, flat
timing, views against flat timing, read-back, both port checks with a
sky130 reference synthesized from the patched copy, the stricter antenna
reading). The next change adds them to ``make signoff`` for its own top.

Masks that a change may touch: Metal1 to Metal5 and Via1 to Via4 (and their
fill). TopMetal1, TopMetal2, their vias and every device and base layer stay
as in the base. ``vdet_eco1`` changed all nine (run eco1-r2), because its
wires ran between groups several hundred um apart. A change that stays in
one group may touch fewer. The next change starts from release 1.4's base,
in which every spare is free. The partition has no change of its own.

Memory models in simulation
---------------------------

Two kinds of memory model are in use. The kit's own Verilog models of the
IHP memories (``RM_IHPSG13_*`` in the kit's ``sg13g2_sram/verilog``, with
their behavioural cores) are read wherever the simulator runs the netlist or
the RTL with the kit's timing checks and delays. The plain models in
``tb/models`` have the same ports and the same behaviour at the clock edge
(bit-masked write, read-during-write returning the written word, the BIST
port selected by ``A_BIST_EN``) and nothing else.

=================================================  ===================  =========================================================
simulation                                         memory models        reason
=================================================  ===================  =========================================================
port check on the records (both kits' netlists)    the kits' own        the check compares the kits' netlists with each other and
                                                                        with the reference model, so each memory must behave as
                                                                        its kit's model does
scan shift through every chain, reset X check      the kit's own        four-state runs in which the memories' own X behaviour
                                                                        counts
unit and wrapper benches (``make test``)           the kit's own        each wrapper is tested against the macro it wraps
sign-off testbench on the RTL, gate-level runs of  ``tb/models``        the kit's models delay their inputs through specify
the synthesized and final netlists, mutants                             blocks, and the sign-off's two-state runs without delays
                                                                        leave those delayed inputs undriven
=================================================  ===================  =========================================================

The sign-off configurations name the plain models under ``[[macro]]``
(``model``), so every check that the sign-off command simulates uses them.
A difference between the two kinds of model at a port would show in the port
check, which runs the sustained workload through both kits' netlists with
the kits' own models.

Fill
----

The GDS of each level holds its own fill on the filler datatype (22) of each
layer, as plain rectangles in the level's top cell. ``flow/fill_gds.py``
adds it after the GDS merge, so the fill is in the GDS alone and in no
database, DEF, netlist or parasitics file. The merged GDS without fill is
kept beside the final one as ``unfilled.gds``.

============= ================== ============== ============ ============= ====================
layer         shapes (um)        to drawn       between      vdet_engine   vdet
                                 shapes (um)    shapes (um)
============= ================== ============== ============ ============= ====================
Activ         3.4 x 3.4          1.1            0.8          yes           yes
GatPoly       0.8 x 3.4          1.1            0.8          yes           yes
Metal1 to     1.0 to 3.6 a side  0.45           0.6          yes           yes
Metal3
Metal4,       1.0 to 3.0 a side  0.45           0.9          yes           yes
Metal5
TopMetal1     5.0 to 8.0 a side  3.2            3.2          yes           yes
TopMetal2     5.0 to 8.0 a side  3.2            3.2          no            yes, outside the
                                                                           engines
============= ================== ============== ============ ============= ====================

The spacings to drawn shapes count from every shape of the layer, the
cells' and memories' own included. Activ and GatPoly fill keeps 1.1 um from
every cell instance (standard cells, fill cells, memories and engines), so
it lies only in the strip between the core and the die edge, in the
memories' halos and, at the top, between the engines. Metal fill stays off the memories on Metal1 to Metal4,
which their layouts and obstructions use, and may cross them on Metal5 and
the top metals. Both levels leave 2 um along the die edge without fill. The
top adds no fill within 5 um of an engine's outline, because each engine's
own GDS carries its fill. The partition has no TopMetal2 fill, because the
top's supply straps cross it on that layer.

The densities with fill, by the kit's density deck (run fill-r1), are these:

============= ============== ============== ==============
layer         limits (%)     vdet_engine    vdet
============= ============== ============== ==============
Activ         35 to 55       38.75          38.34
GatPoly       15 or more     17.94          17.10
Metal1        35 to 60       42.87          42.92
Metal2        35 to 60       36.13          36.06
Metal3        35 to 60       39.76          39.20
Metal4        35 to 60       45.21          43.89
Metal5        35 to 60       48.58          47.97
TopMetal1     25 to 70       47.50          47.92
TopMetal2     25 to 70       0.00           49.98
============= ============== ============== ==============

The top passes every density rule, the 800 x 800 um windows included. The
partition passes all but the global TopMetal2 minimum (see Known
limitations).

Do not add fill of the chip's own inside the block's outline. The block
already holds fill on every layer from Activ to TopMetal2, and its abstract
obstructs every layer. Outside the outline, keep the chip's fill at the
kit's filler spacing from it (0.42 um on Metal1 to Metal5, 3 um on the top
metals), since the block's pins and supply straps reach its edge.

The timing, IR drop and power figures in this guide were extracted from the
final databases without fill, since the fill is added to the GDS after
extraction. The coupling of the fill to the wires is therefore not counted.
The fill floats and keeps 0.45 um or more from every wire, and its effect
on the slack was not measured.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` and lists them in ``MANIFEST.txt`` there, with the
command, the source database and its checksum, and the log of each view:

========================== ====================================== ===========================================
view                       file                                   made from the final database by
========================== ====================================== ===========================================
layout                     ``<level>.gds``                        the level's GDS merge with the kit's cell
                                                                  and memory layouts, and its fill, copied
abstract                   ``<level>.lef``                        an abstract with every used layer blocked,
                                                                  and the gate and diffusion area behind
                                                                  each signal pin, checked against the
                                                                  routed DEF
netlist                    ``<level>.v``                          the netlist, fill cells left out
netlist with supplies      ``<level>.pg.v``                       the same, with supply pins
timing, per mode and       ``<level>_func_slow.lib`` to           a timing model of one mode and corner a
corner                     ``<level>_shift_fast.lib``             session, from the mode's constraints
                                                                  without the driving cell and that
                                                                  corner's parasitics
parasitics, per corner     ``<level>.slow.spef``, ``.typ.spef``,  a fresh extraction with the LEF's via
                           ``.fast.spef``                         resistance, capacitance scaled by 1.12
                                                                  (slow) and 0.88 (fast)
constraints, per mode      ``<level>.func.sdc``, ``.shift.sdc``   the repository's constraints read on the
                                                                  final database, written out again
========================== ====================================== ===========================================

Release 1.4 hands off one design of each level. ``build/handoff`` holds:

=============================== ======================================================
folder                          design
=============================== ======================================================
``vdet_engine/``                the partition
``vdet/``                       the top, with ``STATUS.boxes lost`` in its RTL: the
                                views to build the chip with
``base/``                       the routed base databases of both levels, for the
                                next metal-only change
=============================== ======================================================

The top's GDS already contains the engines' layout. The constraints that the
hand-off constraints are written from are ``constraints/vdet.func.sdc`` and
``constraints/vdet.shift.sdc``. Before you take the base's views, check that the
top's ``MANIFEST.txt`` names the same database checksum as the first line of
the pin table of ``vdet``.

The Liberty views and the abstract of both levels are also committed under
``views/vdet`` and ``views/vdet_engine``. Each file
names its generator on its first line. After a new layout, run ``make
views`` to copy the built views there, and commit them with the layout. The sign-off of each level
checks that the committed views equal the ones just built (check
``rebuilt``).

Each timing view is written in a session that reads only its own corner,
because with several corners loaded the fast view would take the slow
clock-to-output and hide hold misses. The top's views are written with the
partition's views of the same mode and corner. The views of run handoff-r2
give the clock insertion of ``core_clk`` as a clock tree path, at an ideal
clock edge, and both modes give the same:

============= ============== ============== ==============
level         slow (ns)      typ (ns)       fast (ns)
============= ============== ============== ==============
vdet          2.278 - 2.990  1.439 - 1.894  0.953 - 1.288
vdet_engine   1.632 - 1.832  1.032 - 1.162  0.682 - 0.780
============= ============== ============== ==============

The read-back of release 1.4 reads the top's insertion as 2.352 to
3.021 ns at slow and 1.002 to 1.224 ns at fast (run vdet-s8). The typical
corner and the partition were not read again. The hold times at the inputs
contain this insertion. Build the chip's clock tree so that the registers
that drive the block reach it about that much later than the clock port.

Partition views at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout and sign-off time the four engines with the partition's
views from ``build/handoff/vdet_engine``, the same files that the hand-off
delivers. The sign-off takes one Liberty file a corner for a macro, with no
choice by mode, so it times both of the top's modes with the partition's
functional views. In shift mode this leaves out exactly one check at each
copy: hold into ``core_rst_n``, which the partition's functional constraints
exempt from hold. Its setup is timed against the functional bound on the
reset instead of the shift clock. The scan inputs and outputs are timed alike
in both views, because the functional constraints time ``scan_in`` and
``scan_out`` against ``core_clk`` too.

``make compare_views`` times the top with the partition's views as its
sign-off does, and again flat with both levels' netlists and parasitics from
their sign-off runs (``build/signoff/vdet`` and ``build/signoff/vdet_engine``),
in both modes at the slow and fast corners. ``make signoff`` runs it after the
top's sign-off. It compares
the worst slack through every pin of the four copies, setup and hold, into
and out of each copy (1,192 pins). Shift mode is timed with the functional
views and with the shift views. The flat run reads the constraints as the
run with the views placed them, because flat the mean clock arrival behind
the port delays would include the engines' registers and move every port
path of the top. The largest differences (view less flat, with either view in
shift mode) of run handoff-r2 are these:

====== ====== ============ ============ ============ ============
mode   corner setup into   hold into    setup out    hold out
====== ====== ============ ============ ============ ============
func   slow   +0.048       -0.046       -0.033       +0.028
func   fast   +0.018       -0.017       -0.013       +0.011
shift  slow   -0.051       -0.046       -0.033       +0.028
shift  fast   +0.018       -0.017       -0.013       +0.011
====== ====== ============ ============ ============ ============

A pin fails when its difference exceeds 0.06 ns. The views' wires come from
the hand-off extraction, which gives the partition 4.8% more capacitance
than the sign-off's own extraction, and the views' arcs are interpolated from
tables. Both move with the layout by a few picoseconds. On the top's layout
of run vdet-s10 the largest difference is 0.037 ns (setup into
``u_engine1/core_rst_n`` at slow in shift mode), and 0.036 ns on the placed
top (0.052 ns and 0.054 ns in runs vdet-s6 and vdet-s8), so a new layout may
need the tolerance set again from its own figures. The top's
worst hold is 0.020 ns (run vdet-s6), less than the tolerance, so the hold of
paths across the partitions' edge rests on flat timing, which ``make
signoff`` runs too, and not on the views. The reset input ``core_rst_n`` of each
copy is judged on its flat slack alone in the functional views, because the
top bounds the reset with ``set_max_delay -ignore_clock_latency``, which
ignores the latency at the macro's clock pin but not the partition's own
insertion inside the arc. There the view reads 1.53 ns (slow) and 0.68 ns
(fast) more slack than flat timing, and the flat slack is 4.781 ns and
7.045 ns (run vdet-s10). The pins that the functional views leave untimed in
shift mode are judged on their flat slack too (``core_rst_n`` hold, 0.493 ns
at fast).

Read-back
~~~~~~~~~

``make handoff_readback`` reads the top's abstract and functional view of
the slow and of the fast corner into the layout tool, places ``vdet`` as a
fixed macro in a floorplan of its own with two registers beside it, and
times a path into the block and one out of it. The launching register is
given the view's clock insertion as its latency, as a chip tree balanced to
the block would give it. The read-back fails when any path it prints is
violated. Run handoff-r2 gave:

=================== =================== ===================
path                slow (ns)           fast (ns)
=================== =================== ===================
into the block      3.771               6.672
out of the block    4.349               6.803
hold into the block 1.128               0.414
=================== =================== ===================

Known limitations
-----------------

- The outline, pin tables and feed points above are those of release 1.7
  (run vdet-s11). Releases 1.2 to 1.6 had a die 4.32 um narrower (5,681.76
  um), with the east engines 4.32 um and the south pins 2.40 um further west
  and the feed points every 706.38 um. The drop and power figures are those
  of release 1.7 (runs eng-s10 and vdet-s11). The clock arrivals and the
  views' largest difference from flat timing in the sections Clocks and
  Views are those of release 1.6 (run vdet-s10) and were not measured again;
  on release 1.7's layout the views differ from flat timing by 0.031 ns at
  most (run vdet-s11). The spare figures are those named. The
  read-back tables above are those of run handoff-r2 and of later releases
  where named.
- Release 1.4 (commit 5a6aee9, run rel-5) had release 1.6's outline, pins, macro
  places and spare groups, without the gates of release 1.5. Its views do
  not fit this release, because the partition's insertion delay and the
  arcs of the gated registers changed.
- The global Metal2 density of the block is 35.55% against the kit's
  minimum of 35%, and the partition alone reads 34.7%, so a reuse of the
  partition or a change that removes Metal2 fill must read it again
  (run vdet-s11).
- Release 1.3 (commit b4978a4, run rel-4) had STATUS bit 3 only in the
  metal-only change ``vdet_eco1`` and other spare groups at the top. Its
  views do not fit this release.
- Release 1.2 (commit 1750abd, run rel-3) had no spare cells. Its views do
  not fit this release.
- Release 1.1 (commit 463c40d, run rel-2) had release 1.2's outline and pins, but
  another top layout, views of the functional mode only and no fill. Its
  views do not fit this release.
- Release 1.0 (commit 3bb8763, run rel-1) had a wider outline (5,772.96 by
  1,489.32 um) and other feed points. Views of that release do not fit this
  one.
- The top's sign-off times shift mode with the partition's functional
  views, which leave the hold check into each copy's ``core_rst_n`` out
  (see Views). Flat timing covers it.
- In the functional views, the reset bound into each copy reads up to
  1.68 ns more slack than flat timing, because the view's arc keeps the
  partition's clock insertion (run handoff-r2).
- The read-back times the top's functional views at the slow and fast
  corners only, on one path each way. The sign-off checks only that the
  committed views equal the built ones.
- Both levels' GDS carry fill. The top's sign-off runs the kit's density
  rules, which read the four partitions inside it. The top's own sign-off
  runs the kit's main rules only, and ``make signoff`` then reads the top's
  filled GDS with the extra rules as well (``make vdet_extra_drc``). The
  partition's sign-off runs both.
- On its own, the partition misses the global TopMetal2 density (0% against
  a minimum of 25%, run fill-r1), because the top's supply straps cross it on
  that layer and leave no room for fill. Its sign-off therefore runs without
  the density rules. Inside the top its area is 50% TopMetal2. A reuse of
  the partition elsewhere must draw TopMetal2 over it.
- The chip grid's connection to the feed points has not been drawn or
  checked.
- The sign-off's simulations (testbench, gate-level runs and mutants) use
  the plain memory models of ``tb/models``, and only the port check, the
  scan shift, the reset X check and the unit benches use the kit's models
  (see Memory models in simulation).
