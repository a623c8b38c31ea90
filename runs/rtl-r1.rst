rtl-r1: five faults of the top's RTL, mended for release 1.6
============================================================

Five faults of the top's RTL were shown with inputs that the interface
allows. Each is mended in the RTL (commits 78657b0, 555c817 and 302b7d0),
and the top-level testbench has a test for each of the first four, as a
second part of an existing run, since the sign-off takes at most 12 runs.
The partition's RTL is unchanged.

=============================  ==============================  ============================================
fault                          test                            rule
=============================  ==============================  ============================================
1 line counter wrap            ``proj_init``, line wrap part   Line-store organisation, Detection function
2 busy with detection off      ``cascade_write``, busy part    Detection enable, Cascade store
3 short rows over boxes        ``edges``, short rows part      Box queue and line-store window
4 AXI response valids          ``resets``, AXI reset part      AMBA AXI4, section Reset
5 pixel reset into the FIFO    sign-off's crossing entries     Crossings (plan), pix_rst_n alone
=============================  ==============================  ============================================

Each host run was run on the RTL of b8fc85e (release 1.5) and on the
mended RTL. On the old RTL each fails in its new part alone, and on the
mended RTL each passes. The records that the tests expect come from the
reference model, on the cases ``line_wrap``, ``busy_idle`` and
``short_rows`` that ``model/gen_cases.py`` generates. Their textures are
the generator's own, so the failing and expected values below differ from
those of the inputs with which the faults were first shown.

1. Line counter wrap
--------------------

``frame_ctl`` kept the line counter in 16 bits. It wrapped at 65,536,
which is not a multiple of 48, so lines 65,520 to 65,535 and the lines
after the wrap took slots 0 to 15 twice within 32 lines and overwrote rows
of queued and dispatched boxes. The counter now counts modulo 65,520
(1,365 x 48), and the dispatcher takes each box's top line, age and lead
modulo 65,520. The part streams 65,515 lines of one pixel and then a frame
of 40 rows with three boxes around the wrap. On the old RTL::

    error: record differs from the model
      got  frame 9 y 30 x0 200 w 48 ... axis 1 k 0 score 2920
      want frame 9 y 30 x0 200 w 48 ... axis 16 k 0 score 735
    error: record differs from the model
      got  frame 9 y 36 x0 30 w 64 ... axis 24 k 0 score 3986
      want frame 9 y 36 x0 30 w 64 ... axis 25 k 3 score 2524
    BENCH FAIL

On the mended RTL the three records equal the model's. The unit bench
``dispatcher_tb`` takes the wrap at 65,519.

2. Busy with detection off
--------------------------

``shadow_search`` drove its busy output from an open dark run and a held
candidate whatever ``det_active`` was, and ``cascade_load`` took it into
``STATUS.busy`` and the commit rule. With ``CTRL.enable`` clear, dark runs
set busy and commits were refused. Runs and candidates now count only while
detection is active. On the old RTL::

    error: commit of entry 234 in row 8 answered OKAY, OKAY, SLVERR
    error: STATUS read other than 0x4 in 296 of 4303 reads
    error: 82 of 1077 cascade commits not answered OKAY
    BENCH FAIL

On the mended RTL: 4,270 STATUS reads, none other than 0x4, 1,071 commits,
none refused, BOXES_PROPOSED 0.

3. Short rows over boxes in flight
----------------------------------

The dispatcher tested a box's age once, before dispatch, and the packer
wrote every line into its slot. Short rows right after a frame pass the 4
spare lines of the window in a few hundred core cycles, while an engine
needs up to 3,000 to read a box. The line store now keeps a read guard per
engine, from the task to the task credit, over the slots from the row that
the engine reads next to the box's shadow row, and writes no packer word
into a guarded slot (plan, Line-store organisation; Interface
specification, Box queue and line-store window). On the old RTL::

    error: record differs from the model
      got  frame 1 y 199 x0 2 w 14 ... axis 18 k 0 score 525
      want frame 1 y 199 x0 2 w 14 ... axis 13 k 0 score 229
    BENCH FAIL

On both RTLs 4 of the 24 boxes are dropped as stale while they wait for a
task credit, as the age window requires. On the mended RTL the other 20
records equal the model's, and BOXES_PROPOSED (24) equals the records plus
BOXES_STALE plus BOXES_DROPPED. The unit bench ``line_store_tb`` guards a
box of 20 rows while engine 0 reads it slowly and 446 rows of 8 pixels lap
the 48 slots. It was seen to fail with the guard taken out of the RTL::

    line_store_tb: ERROR at cycle 54212: engine 0: data 9897e2f9f4c3ded5, expected 8887f2e9e4d3cec5

4. AXI response valids in reset
-------------------------------

``clk_rst`` puts the AXI domain into reset 4 cycles after ``axi_rst_n``
falls, once the crossings are blocked, and ``axi_rvalid`` and
``axi_bvalid`` were cleared only by that reset. A second reset, the port
ANDed with the domain's reset, now clears the two valids as the port falls
and releases them with the domain. The part samples each valid 538 times in
the 134.6 ns of a minimum AXI reset, between clock edges too. On the old
RTL::

    axi_rvalid sampled 538 times in 134.6 ns of AXI reset and at 8 axi_clk rises: high at 219 samples and 4 rises
    error: axi_rvalid high in AXI reset from 0.10 ns to 54.60 ns after the fall of axi_rst_n, at 4 of 8 axi_clk rises
    BENCH FAIL

and the same for ``axi_bvalid``. On the mended RTL both are high at 0
samples and 0 rises, and the accesses after the reset are answered.

5. Pixel reset into the FIFO read side
--------------------------------------

The pixel reset cleared the FIFO's read pointer and the write pointer's
synchronizers asynchronously, at any point of a core cycle. Skew between
those clears could make ``pop`` 1 for a moment, and a core register could
take a false pixel or frame start. A simulation clears every flop in the
same instant and can't show it, so no bench test was written. The read
side now samples the pixel reset as data (two stages, no reset), blocks its
pops and clears its read pointer on ``core_clk`` while it sees it, and the
write pointer's synchronizers have four stages, so the block comes first.
The FIFO entries are cleared by the core reset alone. The scheme stands in
the plan's crossing table, and in the sign-off's crossing entries, which
list the sampled reset as a synchroniser and the pointer's four stages. The
sign-off's crossing check passes on the routed top (run vdet-s10). It
checks the structure only, and the order of the block and the cleared
pointer rests on the stage counts and on the 8.417 ns bound from the
pixel reset port.

Other checks
------------

The other eight runs of the bench, the unit benches (``make unit``) and
``make random_start`` (48 of 48 runs from 4 random start states of the
RTL, 11.0 minutes) pass on the mended RTL.

Bench time
----------

The new parts take the bench's 12 runs to 70 s under sign-off
(``tb/README.rst``, section Results), against 40 s advised. The line wrap part
needs 2.2 ms of one-pixel lines and the short rows part a whole frame of
320-pixel rows, so they can't be made shorter.
