Narrows-VDET specification
==========================

Narrows-VDET finds vehicles in the 320x200 8-bit luma analysis image of a
forward-collision camera. Candidate boxes come from dark road runs (the
shadow under a vehicle) that have strong vertical edges at both ends. Four
verification engines then resample each box to a 64x32 patch, measure its
left-right edge symmetry and run a Haar cascade on it, and emit one 64-bit
record per box. The product is built in IHP SG13G2 at 118.8 MHz. A sky130
build of the same RTL is synthesized at its slow corner as the reference.

This document is the specification. It fixes the detection function bit by
bit, so that the reference model (``model/vdet_model.py``) and the RTL give
identical records, and it states the structure, clocking, floorplan and
budgets. Ports, registers, record format and the rules that apply where two
requests meet are in the Interface specification.

Detection function
------------------

All arithmetic is on integers. ``>>`` is a shift toward minus infinity
(floor), ``|v|`` is the absolute value, and every division of the original
method is replaced by a shift or a table, so the function has exactly one
result.

Pixel stream and frame geometry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is 200 rows of 320 pixels. A pixel with ``pix_frame_start`` starts a
frame (row 0, column 0) and is also taken as a line start. A pixel with
``pix_line_start`` alone starts the next row at column 0. Any other pixel is
the next column of the current row. Pixels before the first frame start after
a reset are ignored.

Only columns 0 to 319 of rows 0 to 199 are processed. A pixel at column 320
or above, or in a row past 199, is dropped. A frame has a geometry error when
a row ends with fewer or more than 320 pixels, when it has more or fewer than
200 rows, or when a pixel is dropped. ``GEOMETRY_ERRORS`` counts frames with
an error, once per frame, at the first error seen.

The frame counter ``F`` counts frame starts since reset (the first frame is 1).
Records carry ``F mod 16``.

Column edge projection
~~~~~~~~~~~~~~~~~~~~~~

For pixel ``p(x)`` of row ``y``, the horizontal gradient is

- ``g(x) = |p(x+1) - p(x-1)|`` for 1 <= x <= 318,
- ``g(0) = 0`` and ``g(319) = 0``.

Column ``x`` is updated when pixel ``x+1`` of the same row arrives (column
319 when pixel 319 arrives). In a short row the last pixel's column is not
updated. The update is

- ``P(x) = g(x)`` in row 0 of a frame,
- ``P(x) = Pold(x) - (Pold(x) >> 3) + g(x)`` in every other row,

where ``Pold(x)`` is the value the column holds. P is 16 bits wide and never
exceeds 2,047. Because row 0 ignores the stored value, no record depends on
the memory's contents at power-up or on an earlier frame, unless row 0 is
short and leaves columns that row 1 then reads (a frame with a geometry
error).

Shadow search
~~~~~~~~~~~~~

The shadow search sees the columns of each row in the order in which they
are updated, with ``P(x)`` after the update and ``dark(x) = p(x) <
DARK_THRESH``.

- A run is a maximal set of consecutive updated columns ``xs .. xe`` with
  ``dark`` set. It is closed by the first column that is not dark, by
  column 319, or by the end of the row.
- The run continues a shadow when any of its columns was dark in the
  previous row of the same frame (in row 0 nothing continues). A column that
  the previous row did not update counts as not dark. Only the first row of
  a shadow can propose a box.
- ``w = xe - xs + 1`` and ``h = w >> 1``. The run is a candidate when
  12 <= w <= 64, it does not continue a shadow, and ``y - h + 1 >= 0``.
- ``left = max P(x)`` over the updated columns in ``xs-2 .. xs+2`` and
  ``right = max P(x)`` over ``xe-2 .. xe+2`` of the same row.
- A candidate with ``left >= EDGE_THRESH`` and ``right >= EDGE_THRESH``
  becomes a box ``(F, y, x0 = xs, w)``.

Boxes of one row are proposed in increasing ``xe``. A box is proposed only
while detection is active (see Detection enable in the Interface
specification).

Patch resampling
~~~~~~~~~~~~~~~~

The box covers columns ``x0 .. x0+w-1`` and rows ``ytop .. y`` with ``ytop =
y - h + 1``. Patch pixel ``q(u, v)`` for 0 <= u <= 63 and 0 <= v <= 31 is the
image pixel at

- column ``x0 + (((2u + 1) * w) >> 7)``,
- row ``ytop + (((2v + 1) * h) >> 6)``.

Sampling at pixel centres makes the patch mirror-symmetric for every width.

Edge symmetry sweep
~~~~~~~~~~~~~~~~~~~

The edge row of patch row v is ``E(u) = |q(u+1, v) - q(u-1, v)|`` for
1 <= u <= 62, and ``E(u) = 0`` for every other u (0, 63, and any u outside
the patch). A pair that falls outside the patch therefore compares an edge
with zero.

For axis ``a`` (0 to 31, at patch column ``c = 16 + a``) and offset group
``g`` (0 to 7):

``G(a, g) = sum over v = 0..31 and d = 4g+1 .. 4g+4 of |E(c - d) - E(c + d)|``

The eight half-widths are the cumulative sums ``D(a, k) = G(a, 0) + ... +
G(a, k)`` for k = 0 to 7 (offsets up to 4, 8, ..., 32). For each k:

- ``m(k)`` is the least ``D(a, k)`` over the axes and ``a(k)`` the lowest
  axis that reaches it,
- ``N(k) = m(k) * R(k)`` with ``R = 840, 420, 280, 210, 168, 140, 120,
  105`` (840 / (k + 1)), which weights every half-width per pair.

The result is the lowest ``k*`` with the least ``N(k)``. The record carries
``axis = a(k*)``, ``half_width = k*`` and ``sym_score = N(k*) >> 8`` (at most
107,100, so 20 bits). The box is symmetric when ``sym_score <= SYM_MAX``.

Integral image and variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch is binned 2x2 to 32x16:
``b(i, j) = (q(2i, 2j) + q(2i+1, 2j) + q(2i, 2j+1) + q(2i+1, 2j+1)) >> 3``,
at most 127. The integral image is ``II(i, j) = sum of b(i', j')`` for i' <=
i and j' <= j, stored modulo 2^16. It is exact, because a full window sums to
at most 512 x 127 = 65,024. ``II(-1, j) = II(i, -1) = 0``.

With ``S1 = sum q`` and ``S2 = sum q^2`` over the 2,048 patch pixels:

- ``mean = S1 >> 11`` and ``ex2 = S2 >> 11``,
- ``var = ex2 - mean^2`` (never negative),
- ``norm = max(isqrt(var * 256), 1)``, where isqrt is the floor of the
  square root. norm is the standard deviation in 1/16 steps. It fits 12 bits: the
  floors let it reach 2,055 (1,028 pixels at 255 and the rest at 0).

Haar cascade
~~~~~~~~~~~~

The cascade store holds up to 512 weak classifiers, and ``CASCADE_LEN`` (0
to 512) of them are evaluated in address order. Entry fields:

========  =======  =====================================================
bits      name     meaning
========  =======  =====================================================
63        last     the entry ends a stage
62:58     ax       rectangle A left column
57:54     ay       rectangle A top row
53:49     aw       rectangle A width - 1
48:45     ah       rectangle A height - 1
44:40     bx       rectangle B left column
39:36     by       rectangle B top row
35:31     bw       rectangle B width - 1
30:27     bh       rectangle B height - 1
26:25     shift    weight of B as a left shift (1, 2, 4, 8)
24:14     t        threshold, signed
13:7      vote_lo  vote when the feature is below the threshold, signed
6:0       vote_hi  vote otherwise, signed
========  =======  =====================================================

A rectangle covers columns ``x0 .. x1`` and rows ``y0 .. y1`` with ``x1 =
min(x0 + width - 1, 31)`` and ``y1 = min(y0 + height - 1, 15)``. Its sum is
``S = II(x1, y1) - II(x0-1, y1) - II(x1, y0-1) + II(x0-1, y0-1)`` modulo
2^16, read as unsigned.

For each entry:

- ``f = SA - (SB << shift)`` (signed, 21 bits),
- ``thr = (t * norm) >> 2`` (signed, 21 bits),
- the stage sum (signed, 16 bits, starting at 0) adds ``vote_lo`` when ``f <
  thr`` and ``vote_hi`` otherwise.

At an entry with ``last`` set, and at entry ``CASCADE_LEN - 1`` whatever its
``last`` bit, the stage ends. A stage sum below zero rejects the box and ends
the cascade. Otherwise the stage counts as passed (``stages`` saturates at 63)
and the sum returns to zero. The cascade passes when no stage rejects, so a
``CASCADE_LEN`` of 0 passes with no stage.

The record's ``vehicle`` bit is set when the cascade passes and the box is
symmetric.

Structure
---------

The top level ``vdet`` holds the pixel front end, the box search, the
dispatcher, the line store, the result merge, the AXI4-Lite registers, the
boxes-lost flag and the cascade loader. Four copies of the hardened partition
``vdet_engine`` (``u_engine0`` to ``u_engine3``) verify the boxes.

Top-level units
~~~~~~~~~~~~~~~

``clk_rst``
  Reset synchronizers of the three domains and their test-mode bypass.

``pix_cdc``
  Input registers on ``pix_clk`` and an 8-entry asynchronous FIFO of
  {frame start, line start, pixel} with Gray pointers through ``vd_sync``.
  The core side takes at most one pixel a cycle.

``frame_ctl``
  Column, row and frame counters, the geometry check and its counter, the
  free-running line counter ``L`` and the detection enable.

``edge_proj``
  Gradient and projection update, one read-modify-write of ``proj_mem`` per
  pixel, and the stream of updated columns to the shadow search. The shadow
  search never reads ``proj_mem``, so the memory has one user.

``shadow_search``
  Runs, shadow continuation (a 320-bit register of the previous row's dark
  pixels), peak windows and proposals.

``dispatcher``
  The 16-entry box queue, the line-store age window and the hand-off of each
  box to an engine with a task credit.

``line_store``
  The packer (8 pixels per 64-bit word), four banks, a request FIFO of four
  entries per engine at the spine edge, a per-bank arbiter, the read
  crossbar and a read guard per engine.

``result_merge``
  A two-entry FIFO per engine, round-robin between them, and the output FIFO
  that drives ``res_*``. A queue of box flags per engine removes the record
  of a box whose rows were overwritten before they were read.

``axi_regs``
  AXI4-Lite slave, register file, counter readback and cascade staging.

``lost_flag``
  ``STATUS.boxes lost`` (bit 3) in the core domain, set by every box that is
  counted in ``BOXES_DROPPED`` or ``BOXES_STALE``. The AXI
  side flips one toggle at the edge that takes the address of a ``STATUS``
  read and another at the R handshake of a ``STATUS`` read that returned the
  bit set. A second register collects the drops from the address edge on,
  and the clear sets the bit to that register, so a drop between the value
  taken and the clear stays set. Both toggles return to 0 while either
  domain is blocked, so an AXI reset is never taken for a read or a clear.
  The rule is in the Interface specification, section Boxes lost.

``cascade_load``
  Writes each staged cascade entry into all four engines and collects their
  acknowledgements.

Engine units
~~~~~~~~~~~~

``resampler``
  Reads the box rows through the line-store port, writes the patch into
  ``patch_mem`` (64 pixels a row, 4 per word, 16 words a row, 512 words), bins
  2x2, builds the integral image into ``integral_mem`` and sums the pixels
  and their squares.

``sym_sweep``
  Reads ``patch_mem`` row by row on port B and runs the symmetry sweep in
  ``LANES`` lanes, then reduces the accumulators to the result.

``cascade``
  Computes norm, then evaluates the classifiers from ``cascade_mem`` with two
  corner reads a cycle from ``integral_mem`` (port B always, port A when the
  builder is not writing).

``record``
  Joins both verdicts into the record, holds the record FIFO and drives the
  record port.

``engine_ctl``
  Task and credit handling, and the overlap of load, sweep and cascade of
  successive boxes.

Engine schedule
~~~~~~~~~~~~~~~

The sweep handles axes ``l`` and ``l + LANES`` in lane ``l``. A patch row
takes ``ceil(32 / LANES) * 32`` cycles, because each pass over the axes
steps the offset d from 1 to 32 with two shift registers of the edge row (one
shifting left and one right), so each lane reads fixed positions and needs no
multiplexer. At 16 lanes a row takes 64 cycles and a box 2,048, plus the
reduction. From 16 to 31 lanes the time is the same, so ``LANES`` is 16.

The load of box n+1 overlaps the sweep of box n. The resampler writes patch
row v of box n+1 only after the sweep has read row v of box n. The integral
image is kept as 16-bit entries, two to a word (even column in bits 15:0),
at word ``slot * 256 + j * 16 + (i >> 1)``, so the images of two boxes fit.
The builder of image n+2 waits until cascade n has ended. A weak classifier
reads at most eight corners, so it takes at most four cycles with both ports
and a cascade of 512 takes at most 2,048 cycles plus the builder's 256
writes, well inside the sweep of the next box. The threshold multiply is
pipelined over two stages.

An engine accepts a task only when it can take the box through load, sweep
and cascade without waiting for its record port, so result back-pressure
never delays a load (each accepted box owns a record slot).

Line-store organisation
~~~~~~~~~~~~~~~~~~~~~~~

Line ``L`` of the free-running line counter is kept in bank ``L mod 4`` at
word ``((L mod 48) >> 2) * 40 + (column >> 3)``, byte ``column mod 8``. The
counter counts modulo 65,520 (1,365 x 48), so consecutive lines take
consecutive slots across its wrap, and the dispatcher's age and line
comparisons are taken modulo 65,520 too. A word is written when its eighth
pixel arrives. A partial word at the end of a short row is not written, so a
box that needs it reads what the bank held before (a frame with a geometry
error). Every other word is written, also into a slot that an engine still
has to read for the box it loads, which only lines shorter than 320 pixels
can bring about. That box then gives no record and is counted as stale
(Interface specification, section Box queue and line-store window). An
engine addresses a line by its slot ``L mod 48`` and a word 0 to 39. The bank
is ``slot mod 4`` and the address ``(slot >> 2) * 40 + word``.

The line store follows each engine's load with a read guard. A task sets
the guard to the slots from the box's top row to its shadow row, and to the
words of its columns, and loads a count of the box's reads, 32 patch rows
of ``((x0 mod 8) + w - 1) / 8 + 1`` words. Each grant of that engine's reads
moves the guard's start to the granted slot and lowers the count, and the
grant of the last read clears the guard, so the guard never waits for the
task credit or for room for the record. A packer word written into the
guarded slots and words spoils the box. With the last grant the line store
reports the box and whether it was spoiled. The result merge queues that
flag for the engine's next record and removes a spoiled record without
merging it, and the dispatcher counts the box in ``BOXES_STALE``. The
resampler reads the rows of a box in line order, and assertions in the line
store check that every grant lies in its engine's active guard and that each
guard has ended before its engine's next task.

Reads return in request order, six cycles after the request when nothing
contends. Cycle 0 is the engine's request register. Cycle 1 is the request
FIFO at the spine edge. In cycle 2 the arbiter drives the bank's address pins.
In cycle 3 the macro's output is registered in flops beside its pins, because
the IHP macros' clock-to-output of 6.3 to 6.9 ns at the slow corner leaves
under 1 ns. Cycle 4 is the crossbar's output register, cycle 5 the spare
stage on the return wire, and cycle 6 the engine's input register. A write,
or another engine on the same bank, only delays the grant. A credit returns
through a register when the request leaves the FIFO.

Throughput
~~~~~~~~~~

An engine finishes a box every 2,048 cycles of sweep plus about 60 cycles of
row loads and reduction, and its cascade (at most 2,304 cycles with the
builder's writes) runs in parallel. Four engines therefore average under 600
cycles a box. The sustained workload of the testbench measures it.

Floorplan
---------

The top level is a strip between the image pipeline to the north and the
system interconnect to the south. The four engines fill its corners, and the
spine between them holds the top's logic and memories. Unless another report
is named, the figures here come from the floorplan summary of each level
(``reports/floorplan.txt`` in ``build/vdet`` and ``build/vdet_engine``).

Engines
~~~~~~~

=========== =========== ============ ================
instance    corner      orientation  pin edge faces
=========== =========== ============ ================
u_engine0   north-west  R0           east
u_engine1   south-west  MX           east
u_engine2   north-east  MY           west
u_engine3   south-east  R180         west
=========== =========== ============ ================

Each engine is flush with the core's west or east edge and with its north or
south edge. The two engines of a side abut across a channel of 15.12 um (four
rows), which may grow to 30 um at most, and cells are kept off the engines
and that channel. All signal pins of the partition lie in the southern 266 um
of its east edge, so these orientations put every copy's pins beside the
channel, facing the middle region of the spine, and no engine's bus passes
over another engine or a bank.

Spine
~~~~~

The four line-store banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 by
191.34 um) stand in two pairs against the spine's south and north core edges,
flush with the west engines' halo. In each pair the outer bank stands at the
core edge and the inner bank above or below it across a channel of 36.72 um.
Every bank faces its pins toward the middle of the core, so the outer bank's
pins face the channel and the inner bank's face the middle region:

=============== ============ ==================================================
area (south up) height (um)  contents
=============== ============ ==================================================
u_bank0 (MX)    191.34       pins facing north
channel         36.72        halo, three rows of ``u_bank0`` capture registers,
                             one spare row, closed rows
u_bank1 (MX)    191.34       pins facing north
middle region   552.24       with the halos: every engine pin, the inner banks'
                             capture rows, crossbar, request FIFOs, dispatcher,
                             record merge, AXI registers, counters, front end
u_bank2 (R0)    191.34       pins facing south
channel         36.72        as in the south, for ``u_bank3``
u_bank3 (R0)    191.34       pins facing south, at the north core edge
=============== ============ ==================================================

The projection memory (``u_edge_proj/u_proj_mem``, 236.8 by 191.34 um)
stands at the north edge against the east engines' halo, pins facing south,
with the pixel pins in the 15.36 um gap between it and ``u_bank3``. The
strips beside the pairs (257 um wide) carry the outer banks' data, the ports
and the memory's nets between the edges and the middle region. They are
closed to cells, apart from four rows at the south edge for the port buffers
and four rows under the projection memory's pins, and their rows are taken
out so that no rail or rail via narrows their tracks. Global routing gives
them their full tracks. Once the grid is built, every row height that has
lost its row gets a stub of four sites under the east engines' halo, which
holds no cell, so that the legality check finds a row at each height (run
vdet-s5). The channels' rows beyond the capture rows and the
spare row are closed in the same way, since their horizontal tracks carry the
outer bank's 150 to 250 nets out of the channel.

Only the capture registers are fenced. The registers that serve one engine
(its result FIFO entries and line-store return register) are left to the
placer. Fenced beside the engines' pins, they crowded the vertical tracks
along the pin edges (run vdet-b1).

At the top, memories keep a halo of 10.08 um beside them and on their pin
side, and the engines one of 5.04 um toward the spine. In the partition each
memory has a halo of 20 um, which is also a hard placement blockage, and a
gap of less than 40 um between two halos or between a halo and the core edge
is closed to cells. The partition's memories stand against its long edges,
flush with the core, each with its pins toward the middle:

================== =================================== ============ ======
instance           master                              place        turn
================== =================================== ============ ======
u_patch_mem        RM_IHPSG13_2P_512x32_c2_bm_bist     north, east  R0
u_integral_mem     RM_IHPSG13_2P_512x32_c2_bm_bist     north, west  R0
u_cascade_mem      RM_IHPSG13_1P_512x64_c2_bm_bist     south, west  MX
================== =================================== ============ ======

``u_patch_mem`` stands 100 um short of the east edge, which leaves room for
the port registers and the resampler beside the pins.

Pins
~~~~

============= ====== ====== ======================= ==============================
level         edge   layer  pitch                   groups in order
============= ====== ====== ======================= ==============================
vdet_engine   east   Metal3 0.84 um, from 0.84 um   south to north: cascade load,
                            above the core's south  configuration and ``idle``,
                            edge, no gap between    test and scan, ``core_clk``
                            groups                  and ``core_rst_n``, line-store
                                                    data, line-store request,
                                                    record, task
vdet          north  Metal4 0.96 um, 1.92 um        ``pix_clk`` and ``pix_rst_n``,
                            between groups          pixel port, in the gap beside
                                                    the projection memory
vdet          south  Metal4 0.96 um, 1.92 um        west to east: scan, AXI clock
                            between groups          and reset, AXI write, AXI
                                                    response, AXI read, core clock
                                                    and reset, result, test
                                                    controls, under the strip
                                                    beside the south pair
============= ====== ====== ======================= ==============================

The groups that all four engines share come first on the partition's edge,
so that the two copies of a side join them across the channel rather than
along the region's edge. The partition's pins span 250.32 um, which keeps
them clear of the inner banks with 2.3 um to spare.

Sizes
~~~~~

Die and core follow from the measured cell areas. The partition is sized so
that its synthesized cells fill 54% of the core less its memories. The top is
sized so that its cells, counted after the scan swap, fill 50% of the spine
less its memories:

=============================================== =================
figure                                          area (um2)
=============================================== =================
partition standard cells, synthesized           561,111
partition memories                              451,403
partition core, 451,403 + 561,111 / 0.54        1,490,496
top standard cells with scan flops              398,578
top standard cells, synthesized                 330,821
top memories                                    645,719
spine, 645,719 + 398,578 / 0.50                 1,442,875
=============================================== =================

The strip's core is two engines and their channel high, and two engines and
the spine wide. The insets are 15.36 um east and west and 15.12 um north and
south. The partition takes the core of the 4:1 solution, rounded to the site
(0.48 um) and the row (3.78 um). The spine is 50% wide (1,037.28 um) unless
the north row of memories needs more: ``u_bank3``, the pixel pins' gap and the
projection memory between the engines' halos take 1,046.88 um, so the spine
is 9.6 um wider and holds 49.2%:

========================= ===================== ======================
figure                    4:1 strip (um)        as built (um)
========================= ===================== ======================
partition core            2,271.2 x 656.3       2,271.36 x 657.72
partition die             2,301.9 x 686.5       2,302.08 x 687.96
top core height           1,388.1               1,391.04
spine width               1,039.1               1,046.88
top core                  5,642.8 x 1,388.1     5,651.04 x 1,391.04
top die                   5,673.5 x 1,418.4     5,681.76 x 1,421.28
die aspect                4.00                  4.00
========================= ===================== ======================

============= ========= ============================ =========================
level         planned   at the floorplan             die area (um2)
============= ========= ============================ =========================
vdet_engine   54%       53.8%                        1,583,739 (goal 1,590,000)
vdet          50%       49.2% with scan flops,       8,075,372 (goal 8,100,000)
                        40.8% as synthesized
============= ========= ============================ =========================

In the partition, scan flops, port buffers and repair add about 10 points,
and the clock tree and hold repair about 8 more (Layout flow, section
Floorplan).

These are release 1.4's figures. Releases 1.5 and 1.6 kept both outlines,
and release 1.7 the partition's. The partition synthesizes to 55.7% of the
same core. The top's cells come to 335,793 um2 as synthesized and 407,948
um2 with scan flops in release 1.7, so 50% needs a spine of 1,051.20 um,
wider than the north row of memories (1,046.88 um). The top's die is
5,686.08 x 1,421.28 um (8,081,512 um2) and holds 50.0% with scan flops
(41.1% as synthesized) (*Top-level layout*, section *Sizes*; design review
DR-35).

Outline history
~~~~~~~~~~~~~~~

Release 1.0 kept both bank pairs in the middle of the spine, back to back
around a gap that held the crossbar. Every engine net and the outer banks'
data then crossed the stack through strips of about 126 um, and at 50% global
routing overflowed on 6 to 14% of the die (runs vdet-a1 to vdet-a3). That
release routed only with a spine of 1,350.24 um (30.2%, die 8,597,785 um2).
Putting the pairs at the core edges and the engines' pins in the middle
region removed those crossings, and the steps of run vdet-b1 brought global
routing from 1.9% to 0.4% of the die over at the 50% outline.

Power
-----

Each level has its own grid, and the partition's supply pins are its top
straps:

============= ========== =================================================
level         layer      shape
============= ========== =================================================
vdet_engine   Metal1     rails along the rows, 0.44 um
vdet_engine   Metal5     straps of 1.8 um every 37.8 um, and 2 um every
                         18 um over each memory, across its Metal4 pins
                         ``VDD!``, ``VDDARRAY!`` and ``VSS!``
vdet_engine   TopMetal1  straps of 2.2 um at up to 75.6 um, the supply pins
vdet          Metal1     rails along the rows, with via stacks to TopMetal1
vdet          Metal5     straps of 1.8 um every 37.8 um in the spine, and
                         2 um every 18 um over each memory
vdet          TopMetal1  straps of 10 um every 37.8 um, in the spine only
vdet          TopMetal2  straps of 10 um every 40 um over the whole core,
                         the supply pins
============= ========== =================================================

TopMetal1 is left out over the engines because their pins are TopMetal1
straps. A macro grid joins them to the TopMetal2 straps above with vias
alone. A second macro grid crosses the memories' Metal4 pins with Metal5
straps, at both levels.

The drop limit is 2% of the supply at the slow corner (1.08 V). It is split
into 1% for the top grid and 1% inside each engine, and each level is judged
with its own supply pins as ideal sources:

=========================================== ====== ====== ===================================
case                                        VDD    VSS    report
=========================================== ====== ====== ===================================
partition, final, workload (34.3 mW)        0.054% 0.044% ``build/signoff/vdet_engine``, run rel-2
top, final, workload (157.1 mW)             0.70%  0.86%  ``build/signoff/vdet``, run rel-2
=========================================== ====== ====== ===================================

The top is fed from the system interconnect at eight points a net, on the
southmost TopMetal2 strap of each net. The power-grid stage spaces them
evenly along the core and writes them to
``build/vdet/reports/power_sources.txt`` in the form that the sign-off
configuration takes:

====== ============ ==================================================
net    strap y (um) feed points x (um)
====== ============ ==================================================
VDD    41.12        368.55 to 5,313.21, every 706.38
VSS    21.12        the same
====== ============ ==================================================


Clocks and resets
-----------------

============ =========== ============================== ============ ==========
clock        period (ns) source                         setup        hold
                                                        uncertainty  uncertainty
============ =========== ============================== ============ ==========
core_clk     8.417       port, 118.8 MHz                0.253 ns     0.050 ns
axi_clk      16.834      ``core_clk`` divided by two    0.506 ns     0.050 ns
                         outside the block
pix_clk      33.67       port, asynchronous             1.011 ns     0.050 ns
shift clock  40.0        one tester clock into all      1.2 ns       0.050 ns
                         three clock ports
============ =========== ============================== ============ ==========

Because ``axi_clk`` is divided from ``core_clk``, the two clocks are timed
as one system. The system clock controller must keep every rising edge of
``axi_clk`` within 0.2 ns of a rising edge of ``core_clk`` at the ports. The
constraints model this window as a source latency of -0.2 ns early and
+0.2 ns late on ``axi_clk``, so every path between the two clocks is timed
with the whole error. Inside the block, the layout balances the AXI tree
against the core tree with delay cells at its root. In the current run their
mean arrivals at the registers are 2.26 ns for ``core_clk`` and 2.23 ns for
``axi_clk`` (``build/vdet/9_balance.log``).

Resets
~~~~~~

The core and AXI domains sample their reset ports as data, each with a
two-stage synchronizer on its own clock and two more hold stages:

========================================================= =====================
step                                                      cycles after the port
========================================================= =====================
the domain blocks its crossings to the other domain       2 after the fall
the domain's registers are cleared                        4 after the fall
the registers are released and the crossings unblocked    2 after the rise
========================================================= =====================

The block comes two cycles before the clear, so the other domain never takes
a change caused by the reset itself for an event. Both ends of each toggle
return to their reset values while the block holds, so nothing is taken for
an event when it lifts. ``axi_rvalid`` and ``axi_bvalid`` are the exception:
``axi_rst_n`` clears them as it falls, as AXI requires of a slave in reset,
and the domain's own reset releases them. The pixel domain is reset at once
when ``pix_rst_n`` falls and released two ``pix_clk`` cycles after it rises.
A bridge synchronizer carries the core reset into the write side of the
pixel FIFO as a reset. The read side samples the pixel reset as data with a
two-stage synchronizer and, while it is seen, pops nothing and clears its
read pointer on ``core_clk``. The pixel reset clears the write pointer at
once, a change that is not a Gray step, and the pointer's synchronizers have
four stages, so the read side is blocked before any bit of the cleared
pointer reaches it. The FIFO entries are cleared by the core reset alone. No
register on ``core_clk`` is cleared by the pixel side, so either reset
empties both ends and none makes the core side take a pixel. The
partition samples ``core_rst_n`` with its own synchronizer and the same
timing, so top and partition leave reset at most one cycle apart. The
minimum reset lengths and what a reset of one domain does are stated in the
Interface specification, section Clocks and resets.

Crossings
~~~~~~~~~

=========== =========== ===================================== ===========================================
from        to          signals and scheme                    bound
=========== =========== ===================================== ===========================================
pix_clk     core_clk    FIFO write pointer, 4 bits of Gray    max delay of 8.417 ns without clock
                        code, each through a four-stage       latency, no hold check
                        ``vd_sync``
pix_clk     core_clk    FIFO entries, 8 of 10 bits, read      the same
                        only after the pointer shows them
pix_clk     core_clk    pixel reset into the FIFO read side,  the same, which also keeps the sampled
                        sampled as data by a two-stage        reset within one core cycle of the
                        ``vd_sync``, blocking pops and        cleared pointer
                        clearing the read pointer on
                        ``core_clk``
core_clk    pix_clk     core reset into the FIFO write side,  the same
                        through a bridge synchronizer
core_clk    axi_clk     counter values, status, commit        setup and hold of related clocks with the
                        acknowledge toggle, block             0.2 ns window
axi_clk     core_clk    register values, cascade entry,       the same
                        commit request toggle, ``STATUS``
                        read and clear toggles, block
ports       each domain ``core_rst_n``, ``axi_rst_n``,        max delay of 8.417 ns from the port, no
                        ``pix_rst_n``, through synchronizers, hold check
                        and ``axi_rst_n`` to the clears of
                        the AXI response valids
=========== =========== ===================================== ===========================================

The bound on the pixel crossing keeps every bit of a Gray pointer within one
core cycle of the others, so the synchronized pointer is never more than one
step off. The FIFO has no full flag because the reader takes one entry every
core cycle, four times the write rate. Between the core and AXI domains no
single-cycle pulse crosses. Events cross as toggles, and values are read
from holding registers. The partition has one clock, and its only crossing
is its reset synchronizer.

Test and shift modes
~~~~~~~~~~~~~~~~~~~~

``test_mode`` makes every internal reset follow its port directly, with the
synchronizers, hold stages, bridges and crossing blocks bypassed, so the
tester controls the resets. ``scan_en`` selects the scan data of every flop
and opens every clock gate through its test enable. In functional mode both
are 0, and the functional constraints hold them there by case analysis. In
shift mode both are 1, one 25 MHz clock drives all three clock ports, and
the tester holds the reset ports high. Only shift is constrained for test,
so capture at speed is not timed.

Budgets
-------

Setup
~~~~~

Every clock loses 3% of its period to setup uncertainty, and the data path
is derated by 5%:

=========================================== ============
step                                        ns
=========================================== ============
``core_clk`` period                         8.417
less 3% setup uncertainty                   8.164
data path at nominal delay, 8.164 / 1.05    7.775
=========================================== ============

The 7.775 ns must cover clock-to-output, logic, wire and the capture flop's
setup. Each nanosecond of clock latency that launch and capture do not share
costs another 0.1 ns, because the capture clock is derated early by 5%. A
memory
read uses 6.3 to 6.9 ns of this for the macro's clock-to-output at the slow
corner, so every memory output is registered beside its pins. The worst path
of the partition is such a read (``u_patch_mem`` into its read register),
with 0.489 ns of slack at sign-off. Paths between ``core_clk`` and
``axi_clk`` get one core period less the 0.2 ns window and the capture
clock's uncertainty, which leaves 7.711 ns from core to AXI and 7.964 ns from
AXI to core.

Hold
~~~~

Hold carries 50 ps of uncertainty, and the early derate of 5%. Paths between
``core_clk`` and ``axi_clk`` need 0.2 ns more for the phase window. The
memories' inputs dominate:

========= ===================== ============================================
corner    SRAM input hold (ns)  what it means
========= ===================== ============================================
slow      0.85 to 1.03          about 0.3 ns of flop clock-to-output leaves
                                0.6 to 0.8 ns to be made up by delay cells
fast      0.34 to 0.40          the delay cells inserted for the slow corner
                                run much faster, so hold must be repaired at
                                both corners together
========= ===================== ============================================

The layout repairs hold at the slow and fast corners together with a margin
of 0.1 ns. At sign-off the partition has 0.343 ns of hold slack at the slow
corner and 0.108 ns at the fast one (``build/signoff/vdet_engine``). The top
meets hold with 0.100 ns after its clock tree and with 0.068 ns on its
global routes (``build/vdet/11_grt.log``).

Port budgets
~~~~~~~~~~~~

The constraints give the outside world a share of the period at each port.
It is counted from the mean arrival of the clock at the block's registers,
so the tree's insertion delay is not charged to the port. What remains
inside is the period less the outside share and the setup uncertainty:

====================== ========== ============= ============== =================================
ports                  clock      outside (ns)  inside (ns)    first or last register
====================== ========== ============= ============== =================================
``pix_*`` inputs       pix_clk    13.5          19.16          input registers of ``pix_cdc``,
                                                               north band
AXI inputs             axi_clk    8.4           7.93           AXI slave, south band
AXI outputs            axi_clk    8.4           7.93           AXI slave, south band
``res_ready``          core_clk   3.8           4.36           output FIFO, south band
``res_*`` outputs      core_clk   3.8           4.36           output FIFO registers
``scan_*`` ports       core_clk   4.2           3.96           first and last flops of the
                                                               chains
all ports in shift     shift      10.0          28.8           as above
====================== ========== ============= ============== =================================

The AXI ports also carry the 0.2 ns window of ``axi_clk``. Every input is
driven by ``sg13g2_buf_4`` and every output drives 10 fF.

Partition ports
~~~~~~~~~~~~~~~

The partition gives the top 4.2 ns of the core period on each side. At the
partition's inputs the top has 4.2 ns from its launching register to the
pin, and at the outputs 4.2 ns from the pin to its capturing register. Every
partition port is registered near the east edge, so the 3.96 ns left inside
covers a port buffer and a short wire. At the top, the 4.2 ns covers the
clock-to-output of the register and the wire across the spine:

======================================= ======================= ======================
top-side register                       placed                  longest wire to a pin
======================================= ======================= ======================
result FIFO entries, return register    middle region           about 0.6 mm
request FIFO                            middle region           about 0.6 mm
cascade entry                           middle region           about 1.0 mm
task word                               middle region           about 1.0 mm
configuration                           middle region           about 1.0 mm
======================================= ======================= ======================

Timed on the placed top after its clock tree, against the engines' own
timing views, release 1.0 had 3.05 ns of slack on the worst path into an
engine and 3.51 ns on the worst path out of one (``build/vdet/10_repair.odb``
of run vdet-r12). With every register of the top in the middle region the
wires are shorter, and the partition's port budgets are met with the
same constraints.

Line-store read latency
~~~~~~~~~~~~~~~~~~~~~~~

A read returns six cycles after the engine's request when nothing contends.
The registers of each cycle stand where the wire of the next cycle is
shortest:

===== ==================================== ===================================== ==========================
cycle register                             instance                              placed
===== ==================================== ===================================== ==========================
0     request register                     ``ls_req_*`` of the engine            partition, at its pins
1     request FIFO entry                   ``u_line_store/g_fifo[e]``            spine
                                           ``.g_entry[i].entry``
2     FIFO head through the arbiter onto   ``u_line_store/u_bankN/u_mem``        bank
      the bank pins, sampled by the macro
3     capture flops of the read data       ``u_line_store/u_bankN/rdata``        beside the bank's pins
4     crossbar output register             ``u_line_store/g_return[e]``          middle region
                                           ``.cross_data``
5     return register on the wire          ``u_line_store/g_return[e]``          middle region, toward the engine
                                           ``.return_data``
6     engine input register                ``ls_rd_data_q`` of the engine        partition, at its pins
===== ==================================== ===================================== ==========================

Cycle 3 takes the macro's clock-to-output of up to 6.9 ns, so its flops
stand against the pin edge. Cycle 4 carries the outer banks' data through
the strip beside the inner bank, and cycle 5 is the wire across the middle
region to the engine. An assertion in ``line_store`` checks the six cycles during the
bench runs.

Box rate
~~~~~~~~

============================================== ====================
figure                                         cycles
============================================== ====================
sweep, 32 rows of 64 cycles                    2,048
row loads and reduction, estimated             about 60
one box in one engine, estimated               about 2,108
four engines, estimated                        about 527 a box
target                                         600 a box, or 2,400
                                               a box in each engine
measured on the sustained workload             524 a record
============================================== ====================

The measured 524 cycles mean 2,096 cycles a box in each engine, so the
overhead is 48 cycles. The cascade (at most 2,304 cycles with the builder's
writes) runs beside the sweep. The figure comes from the bench run
``workload`` under sign-off, over 177 records in the saturated window.

Cells and lanes
~~~~~~~~~~~~~~~

================= ========== ============================ ==========
level             estimate   synthesized                  sign-off
                                                          limit
================= ========== ============================ ==========
vdet_engine       17,000     24,054 cells, 8,503          34,000
                             registers
vdet              15,000     16,140 cells, 4,668          30,000
                             registers, engines as
                             macros
================= ========== ============================ ==========

The counts are those of ``reports/synth_counts.txt`` of each level. Each
engine must finish a box in 2,400 cycles so that four engines average 600. A
patch row takes ``ceil(32 / LANES) * 32`` cycles, so 32 rows take 2,048
cycles from 16 to 31 lanes and at least 3,072 below 16. ``LANES`` of 16 is
therefore the smallest value that fits. Because the row time is the same up
to 31 lanes and the cells grow with the lanes, 16 is also the value nearest
17,000 cells.

The engine still synthesizes to about 24,000 cells. The estimate undercounted
the sweep, which keeps 256 accumulators (32 axes by 8 offset groups, or 16
groups in each of 16 lanes) of 15 bits, and two shifting copies of the edge
row (46 entries of 8 bits each) beside the edge-row buffer. The sweep holds
5,559 of the engine's 8,503 registers, of which 4,016 are in the lanes, 736
in the two shifting copies and 496 in the buffer.

The planned size is therefore 24,000 cells for the partition and 16,000 for
the top as synthesized, or about 112,000 for the whole design with four
partitions, against the requirements' figure of about 83,000 placed cells.
The README gives the placed counts of the current layouts, in which the scan
flops, the clock trees and the repairs add their own cells.

Scan
----

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by place after the first global placement:

============= ======= ====================== ============================ ===========================
level         chains  ports                  flops per chain              clocks
============= ======= ====================== ============================ ===========================
vdet_engine   4       ``scan_in[3:0]``,      2,125, 2,126, 2,126, 2,126   ``core_clk``
                      ``scan_out[3:0]``
vdet          4       ``scan_in[3:0]``,      1,167 each                   ``core_clk``, ``axi_clk``,
                      ``scan_out[3:0]``                                   ``pix_clk``
vdet          16      ``scan_in[19:4]``,     those of the engine chain
                      ``scan_out[19:4]``
============= ======= ====================== ============================ ===========================

Chain ``4 + 4e + c`` of the top runs through chain ``c`` of ``u_engine<e>``,
and the RTL wires it through the top. The longest chain has 2,126 flops, so
one load takes 85 us at 25 MHz.

Where a chain passes from a flop of one clock tree to a flop of another, a
lockup latch stands between them. In shift mode one tester clock drives all
three clock ports, but it reaches the registers through trees of different
delay, so a step from a ``pix_clk`` flop to a ``core_clk`` flop would miss
hold by more than a nanosecond without one. The stitch finds the tree of
every scan flop by tracing its clock pin back to a clock port, through
buffers, inverters and clock gates. It orders each chain by tree, with the
``core_clk`` tree last, and then by place, and puts an ``sg13g2_dllrq_1``
(``RESET_B`` tied high) beside the last flop of each tree, on that flop's
clock net. The latch is open while that clock is low, so the next tree takes
the value half a period later. Chain 0 of the top runs through ``pix_clk``,
``axi_clk`` and ``core_clk`` with two latches, and the other chains stay
within ``core_clk``. The partition has one tree and no latch. The chain
tables of the integration notes list every latch.

A chain must not end on the first stage of a synchronizer, because
``scan_out`` would then load that stage and carry its unsettled value off the
block. The stitch keeps every ``vd_sync`` flop off the end of a chain.

Port
----

The RTL reaches kit cells only through five wrappers: ``vd_clock_gate``,
``vd_sram_1p_512x64``, ``vd_sram_1p_512x16``, ``vd_sram_2p_512x32`` and
``vd_sync``. Each kit has its own copy of the first four, with identical
ports and cycle behaviour, and ``vd_sync`` holds plain flops that both kits
share. The sky130 copies are written by hand, and the IHP copies are
generated from the pin table by ``port/map_kit.tcl``. The mapping table
``port/mapping.tsv`` is generated by ``port/make_mapping.tcl`` from the
sky130 reference netlist. It pairs each of the reference's 25 memory macros
and 244 clock gates with its IHP instance, 269 rows in all. The Kit port
document describes the tables and the checks in detail.

=================== ============================================ ==================================
check               compares                                     result
=================== ============================================ ==================================
first port check    the reference netlist with the mapping       pass, 269 of 269 rows found, no
                    table and both IHP netlists                  sky130 cell in the IHP netlists
second port check   the box records of the reference and of      pass, 177 records on each kit,
                    the routed IHP netlists on the sustained     identical, each one of the
                    workload                                     model's boxes
=================== ============================================ ==================================
