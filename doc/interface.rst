Interface specification
=======================

This document states everything that can be seen at the ports and registers
of ``vdet`` and of the partition ``vdet_engine``. The detection function that
decides each record's fields is in the Narrows-VDET specification, section
Detection function.

Clocks and resets
-----------------

========== ============ ===============================================
clock      period       notes
========== ============ ===============================================
core_clk   8.417 ns     118.8 MHz, four times the pixel clock
pix_clk    33.67 ns     29.7 MHz, asynchronous to core_clk, at most 1% fast
                        (at least 33.34 ns)
axi_clk    16.834 ns    core_clk divided by 2 outside the block
========== ============ ===============================================

Every rising edge of ``axi_clk`` must lie within 0.2 ns of a rising edge of
``core_clk`` at the ports. The two clocks are timed together, and no
single-cycle pulse crosses between them.

Each domain has an active-low reset port: ``core_rst_n``, ``pix_rst_n`` and
``axi_rst_n``. A reset port may fall and rise at any time, but its clock must
run while it is low, and it must stay low for at least its minimum length:

============ =============================================================
reset        minimum low time
============ =============================================================
pix_rst_n    8 cycles of pix_clk
core_rst_n   32 cycles of core_clk (8 cycles of pix_clk)
axi_rst_n    8 cycles of axi_clk
============ =============================================================

The core and AXI domains enter reset 4 cycles of their own clock after the
port falls and leave it 2 cycles after the port rises. Before either of these
domains clears its registers, the other side has already blocked the
crossings between them, and both ends of every crossing are back at their
reset values before the block is lifted. ``axi_rvalid`` and ``axi_bvalid``
fall as soon as ``axi_rst_n`` falls and stay low until the AXI domain leaves
reset. The pixel domain enters reset as
soon as ``pix_rst_n`` falls and leaves it 2 cycles of ``pix_clk`` after it
rises.

What a reset of one domain alone does:

``pix_rst_n``
  The pixel FIFO is emptied on both sides. The frame in progress is
  abandoned: no further box of it is proposed, and the core side waits for
  the next frame start. Boxes already proposed are still verified and their
  records are sent. Registers and counters keep their values, and the cut
  frame counts no geometry error for its missing rows. ``STATUS.detection
  active`` keeps its value.

``core_rst_n``
  All core-domain state returns to its reset value: counters, box queue,
  line-store FIFOs, engines and result FIFOs. An offered record is lost
  (``res_valid`` falls without a transfer), so a receiver must share this
  reset or discard a record that was offered when the reset began. The pixel
  FIFO is emptied on both sides. A cascade write in progress completes with
  SLVERR. Reads of ``STATUS`` and the counters and writes of ``CASCADE_HI``
  are held (the AXI ready signal stays low) until the core domain has left
  reset. Other accesses are served. AXI-side registers keep their values, and
  the cascade store keeps its entries.

``axi_rst_n``
  AXI-side registers return to their reset values, so ``CTRL.enable`` clears
  and detection stops at once. No event reaches the core domain from the
  reset itself. A cascade entry already handed to the core is written
  completely into all four engines. Core-side counters keep their values.
  A box still held by an engine may take the reset value of ``SYM_MAX``, of
  ``CASCADE_LEN`` or of both (see the rule under the register table), so
  wait until ``STATUS.busy`` is clear before you reset the AXI domain alone
  if its records matter.

Frame start after reset
~~~~~~~~~~~~~~~~~~~~~~~

Count the rising edges of ``pix_clk`` after the later of the rising edges of
``pix_rst_n`` and ``core_rst_n``. A frame start presented on edge 8 or later
is taken. One presented on edge 1 or 2 is never taken. Between these the
outcome is not specified.

Top-level ports
---------------

=================== ===== ============ ===========================================
port                dir   clock        function
=================== ===== ============ ===========================================
core_clk            in                 core clock
core_rst_n          in    async        core reset
pix_clk             in                 pixel clock
pix_rst_n           in    async        pixel reset
pix_valid           in    pix_clk      pixel present
pix_data[7:0]       in    pix_clk      luma
pix_line_start      in    pix_clk      first pixel of a row
pix_frame_start     in    pix_clk      first pixel of a frame
axi_clk             in                 AXI4-Lite clock
axi_rst_n           in    async        AXI reset
axi_awvalid         in    axi_clk
axi_awready         out   axi_clk
axi_awaddr[7:0]     in    axi_clk      byte address
axi_wvalid          in    axi_clk
axi_wready          out   axi_clk
axi_wdata[31:0]     in    axi_clk
axi_wstrb[3:0]      in    axi_clk
axi_bvalid          out   axi_clk
axi_bready          in    axi_clk
axi_bresp[1:0]      out   axi_clk      OKAY (0) or SLVERR (2)
axi_arvalid         in    axi_clk
axi_arready         out   axi_clk
axi_araddr[7:0]     in    axi_clk
axi_rvalid          out   axi_clk
axi_rready          in    axi_clk
axi_rdata[31:0]     out   axi_clk
axi_rresp[1:0]      out   axi_clk
res_valid           out   core_clk     record offered
res_ready           in    core_clk     record taken when both are high
res_data[63:0]      out   core_clk     record
scan_en             in    static       scan shift enable
test_mode           in    static       test mode: resets held at their ports
scan_in[19:0]       in    scan clock   chains 0 to 3 top, 4 + 4e + c engine e
scan_out[19:0]      out   scan clock
=================== ===== ============ ===========================================

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1 and all three clock ports carry one 25 MHz clock.

Pixel port
~~~~~~~~~~

A pixel is taken at a rising edge of ``pix_clk`` with ``pix_valid`` high.
Pixels may arrive on every edge. While the pixel domain is in reset no pixel
is taken.

Result port
~~~~~~~~~~~

``res_valid`` is a register output. A record is transferred at a rising edge
of ``core_clk`` with ``res_valid`` and ``res_ready`` both high. While
``res_valid`` is high without a transfer, ``res_data`` holds. Records of one
engine leave in the order its boxes were dispatched. The order between
records of different engines is not specified. Every dispatched box gives
exactly one record unless a core reset intervenes or a newer line overwrites
rows of the box before its engine reads them (section Box queue and
line-store window). Such a box gives no record and is counted in
``BOXES_STALE``.

Record
~~~~~~

=======  ==============  ==========================================
bits     field           meaning
=======  ==============  ==========================================
63:60    frame           frame counter F mod 16
59:52    y               shadow row (bottom row of the box)
51:43    x0              left column
42:36    w               width, 12 to 64
35       vehicle         cascade passed and box symmetric
34       cascade_pass    no stage rejected
33:28    stages          stages passed, saturating at 63
27:23    axis            symmetry axis a(k*)
22:20    half_width      k*
19:0     sym_score       N(k*) >> 8
=======  ==============  ==========================================

AXI4-Lite registers
-------------------

The slave handles one transaction at a time. When a read and a write arrive
together, the read is served first and returns the value from before the
write. A write needs ``axi_awvalid`` and ``axi_wvalid``, which may come in
either order. ``axi_wstrb`` selects the bytes written in read-write
registers. An address that is not listed returns SLVERR, and a read of it
returns 0.

=======  ================  ====  ==========  =============================================
offset   name              type  reset       function
=======  ================  ====  ==========  =============================================
0x00     ID                RO    0x56444554  "VDET"
0x04     CTRL              RW    0           bit 0 enable
0x08     STATUS            RO    0x4         bit 0 detection active, bit 1 busy,
                                             bit 2 cascade write allowed,
                                             bit 3 boxes lost
0x0C     DARK_THRESH       RW    40          bits 7:0
0x10     EDGE_THRESH       RW    600         bits 15:0
0x14     SYM_MAX           RW    0xFFFFF     bits 19:0
0x18     CASCADE_LEN       RW    0           bits 9:0, 0 to 512 (larger values act as 512)
0x20     FRAMES            RO    0           frame starts taken
0x24     GEOMETRY_ERRORS   RO    0           frames with a geometry error
0x28     BOXES_PROPOSED    RO    0           boxes proposed
0x2C     BOXES_DROPPED     RO    0           boxes dropped because the queue was full
0x30     BOXES_STALE       RO    0           boxes dropped by the age window, and
                                             dispatched boxes whose rows a newer line
                                             overwrote before they were read
0x34     RECORDS           RO    0           records transferred on the result port
0x40     CASCADE_ADDR      RW    0           bits 8:0, entry to write
0x44     CASCADE_LO        RW    0           entry bits 31:0
0x48     CASCADE_HI        RW    0           entry bits 63:32; a write commits the entry
=======  ================  ====  ==========  =============================================

Counters are 32 bits, count in the core domain, wrap, and are cleared only by
a core reset. A read returns the count at the ``axi_clk`` edge that takes the
read address. An event in the ``axi_clk`` cycle that ends at that edge may or
may not be included. Registers marked RO ignore writes and respond OKAY.

``DARK_THRESH`` and ``EDGE_THRESH`` take effect within a few core cycles of
the write's response, also inside a frame. A box takes ``CASCADE_LEN`` as its
cascade starts and ``SYM_MAX`` as its sweep ends.

Detection enable
~~~~~~~~~~~~~~~~

Setting ``CTRL.enable`` takes effect at the next frame start. Clearing it
stops new proposals at once, within 4 core cycles. ``STATUS.detection
active`` shows the state that the shadow search uses. ``STATUS.busy`` is set
while a box is being proposed, is in the queue, or is held by an engine.

Boxes lost
~~~~~~~~~~

``STATUS.boxes lost`` (bit 3) tells software that a box was dropped since a
read last showed the bit set.

Every box that is counted in ``BOXES_DROPPED`` or ``BOXES_STALE`` sets the
bit, at the core clock edge at which the counter counts it. Call E the
``axi_clk`` edge that takes the address of a ``STATUS`` read. The read
returns the bit as it was at E: a drop counted before E is included, and one
counted at E may or may not be.

The bit is cleared only by a ``STATUS`` read that returned it set, when that
read's R handshake completes (``axi_rvalid`` and ``axi_rready`` high at an
``axi_clk`` edge). The clear removes the drops counted before E. A drop
counted at E or later, up to and after the handshake, is never cleared by
that read, so the next ``STATUS`` read returns the bit set. A ``STATUS`` read
whose address is taken after the handshake returns 0 only when no box was
dropped from E on.

These leave the bit as it was:

- a ``STATUS`` read that returned it clear, and a read of any other register,
- an AXI reset (``axi_rst_n``) alone, at any time,
- a ``STATUS`` read that an AXI reset cut off before its R handshake.

A core reset clears the bit. While the core domain is in reset, a ``STATUS``
read waits as a read of a counter does.

Cascade store
~~~~~~~~~~~~~

A write to ``CASCADE_HI`` commits the 64-bit entry {``CASCADE_HI``,
``CASCADE_LO``} at ``CASCADE_ADDR``. It is accepted only while
``CTRL.enable`` is clear, detection is not active, and busy is clear
(``STATUS.cascade write allowed``). Then the entry is written into all four
engines, and the write response (OKAY) is sent once all four hold it. Any
other commit gets SLVERR and writes no entry, but ``CASCADE_HI`` still takes
the written value. A core reset between the commit
and the response gives SLVERR, and the entry may or may not have been written.
Records of a box never depend on entries written while it was in flight,
because no commit is accepted while a box is in flight.

Box queue and line-store window
-------------------------------

Boxes enter a 16-entry queue in the order proposed. A box that finds the
queue full is dropped and counted in ``BOXES_DROPPED``. The head of the queue
is dispatched to an engine that has a task credit, chosen round-robin after
the engine used last, once both hold:

- its shadow row has been written completely to the line store (its last
  word, the next line or frame start, or a pixel reset that cuts the row),
- its top row is at most 43 lines older than the line being written. A head
  that is older is dropped at once, whether or not an engine has a task
  credit, and counted in ``BOXES_STALE``.

A row shorter than 320 pixels ends only with the next line or frame start or
a pixel reset, so its boxes wait, with ``STATUS.busy`` set, until then.

With lines of 320 pixels at full rate, the window leaves 4 lines (5,120 core
cycles) for the engine to read the box, against at most 3,000 cycles from
dispatch to its last read request. Shorter lines can pass those 4 lines
sooner. The line store holds no word back for an engine's reads: it follows
each engine's reads from the box's dispatch until it grants the box's last
read. If a newer line writes a word of the box's columns into a slot that
the engine has still to read (the slots from the row that it reads next to
the shadow row), the box gives no record. It is counted in ``BOXES_STALE``,
as a box that the age window drops, and so sets ``STATUS.boxes lost``. Only
a line that starts 48 or more lines after a row that an engine has not yet
read can overwrite it, so this takes lines shorter than 320 pixels.

Lines of 320 pixels never lose a word. A record comes only from the rows of
its own frame, except for the words that a short row leaves unwritten, which
keep what their slot held before (a frame with a geometry error).

Where requests meet
-------------------

===============================================  =======================================================
resource                                         outcome
===============================================  =======================================================
line-store bank: packer write and engine reads   The write wins. Reads wait; none is lost.
line-store bank: reads of several engines        Round-robin among engines whose FIFO head wants the bank.
                                                 Each engine's data returns in its request order.
``proj_mem``                                     One user (edge_proj). The shadow search takes P from
                                                 the update stream.
``cascade_mem``: load and evaluation             Never together: commits are refused while a box is in
                                                 flight.
``patch_mem``: resampler and sweep               The resampler writes row v of the next box only after
                                                 the sweep has read row v of this one. No cycle writes
                                                 and reads one address (asserted in the wrapper).
``integral_mem``: builder and cascade            The builder writes the other image slot. It has port A
                                                 when it writes, and the cascade uses port A otherwise.
four engine record ports                         Round-robin into the output FIFO.
AXI read and write to one register               The read is served first.
counter read while counting                      The value at the edge that takes the address.
drop and ``STATUS`` read                         A drop from the edge that takes the address on stays
                                                 set after the read's clear.
===============================================  =======================================================

Partition ports
---------------

Every port of ``vdet_engine`` but the clock, reset, scan and test pins is
registered inside the partition. After a reset no port emits a pulse until
the partition has received a transfer, so the top and the partition may leave
reset one cycle apart.

==================== ==== ================================================
port                 dir  function
==================== ==== ================================================
core_clk             in   clock
core_rst_n           in   reset, synchronized inside (bypassed in test mode)
scan_en              in   scan shift enable, not registered
test_mode            in   test mode, not registered
scan_in[3:0]         in   chain inputs
scan_out[3:0]        out  chain outputs
task_valid           in   one-cycle pulse, a box in task_data
task_data[33:0]      in   {frame[3:0], y[7:0], x0[8:0], w[6:0], slot[5:0]}
task_credit          out  one-cycle pulse, one more task may be sent
ls_req_valid         out  read request
ls_req_slot[5:0]     out  line slot (L mod 48)
ls_req_word[5:0]     out  word of the line, 0 to 39
ls_credit            in   one-cycle pulse, one more request may be issued
ls_rd_valid          in   read data present
ls_rd_data[63:0]     in   eight pixels, column 8n in bits 7:0
rec_valid            out  one-cycle pulse, a record in rec_data
rec_data[63:0]       out  record
rec_credit           in   one-cycle pulse, one more record may be sent
cl_valid             in   one-cycle pulse, a cascade entry to write
cl_addr[8:0]         in   entry address
cl_data[63:0]        in   entry
cl_ack               out  one-cycle pulse, the entry is written
cfg_cascade_len[9:0] in   CASCADE_LEN, taken as each cascade starts
cfg_sym_max[19:0]    in   SYM_MAX, taken as each sweep ends
idle                 out  no box held (records waiting count as idle)
==================== ==== ================================================

``slot`` in ``task_data`` is the shadow row's line ``L mod 48``. Credits
after reset: the dispatcher holds one task credit per engine, an engine holds
four line-store credits (the depth of its request FIFO) and two record
credits (the depth of its record FIFO in ``result_merge``).
