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
dispatcher, the line store, the result merge, the AXI4-Lite registers and the
cascade loader. Four copies of the hardened partition ``vdet_engine``
(``u_engine0`` to ``u_engine3``) verify the boxes.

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
  entries per engine at the spine edge, a per-bank arbiter and the read
  crossbar.

``result_merge``
  A two-entry FIFO per engine, round-robin between them, and the output FIFO
  that drives ``res_*``.

``axi_regs``
  AXI4-Lite slave, register file, counter readback and cascade staging.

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
word ``((L mod 48) >> 2) * 40 + (column >> 3)``, byte ``column mod 8``. A
word is written when its eighth pixel arrives. A partial word at the end of a
short row is not written, so a box that needs it reads what the bank held
before (a frame with a geometry error). An engine addresses a line by its slot ``L mod
48`` and a word 0 to 39. The bank is ``slot mod 4`` and the address ``(slot >>
2) * 40 + word``.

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
