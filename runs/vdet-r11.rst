vdet-r11: sign-off repairs of the routed top
============================================

The layout of vdet-r10 missed setup on one read of bank 1, hold in the scan
shift mode, and the slew and load limits of three memory pins. Two repair
stages now follow the routed repair (``14_eco``), both run by
``flow/vdet/eco_signoff.tcl``, and the final database is written from the
second. The layout was rebuilt from synthesis and judged with::

    make vdet_final vdet_gds
    make vdet_slack

Shift-mode hold
---------------

Stage ``15_eco_shift`` loads the routed top with the shift constraints at the
fast and typical corners. The flow read the worst shift path (the core reset
bridge into ``u_pix_cdc/u_pix_rst_bridge/stage[0]``) at +0.041 ns where
sign-off read -0.084 ns. Sign-off's delay calculation gives some stages of the
core tree more delay on their long wires (``clkbuf_6_1_0_core_clk`` 0.124 ns
against 0.096, ``clkbuf_7_1_0_core_clk`` 0.174 against 0.137), so the capture
clock arrives 0.14 ns later there. Within one clock the common part of the
tree cancels this, which is why the functional hold figures agree, but paths
between two clocks share no tree.

A hold repair to a margin of 0.2 ns padded every chain hop of the core as well
(2404 delay cells in a trial), and one to 0.05 ns still added 62 cells on
paths that sign-off passes. The stage now puts one ``sg13g2_dlygate4sd3_1``
before each endpoint whose launch and capture clocks differ and whose hold
slack is under 0.2 ns (``eco_shift_hold_margin``), and before any endpoint
within one clock that misses hold. That took 41 cells, all between clocks.

Each delay cell also lies on a functional path. In the functional mode these
are scan inputs, held by case analysis, and the pixel FIFO's Gray pointers,
which are bounded by a maximum delay without clock latency.

Memory pins
-----------

Stage ``16_eco_pins`` loads the result with the functional constraints at the
slow and fast corners. The bank 1 read (``A_DOUT[33]``) ran 350 um east to a
chain of four buffers and two inverters and then 590 um back west to its
capture logic in the gap fence, so the memory drove 83.9 fF. The stage
follows every setup miss that starts at a memory output, removes the
repeaters up to the first gate when they hold an even number of inversions,
and places an ``sg13g2_buf_4`` at the pin to drive that gate. The buffer must
join the fence group of its load, or the legalizer moves it out of the gap
(396 um in the first trial). Every memory pin still over a slew or load
limit then gets an ``sg13g2_buf_4`` at its pin. For bank 2 ``A_ADDR[7]`` and
``A_DIN[21]`` no free site lay near the pins, so the legalizer placed both
buffers beside the drivers, about 390 um away, where they still clear the
limits.

::

    Read u_line_store\/u_bank1\/u_mem/A_DOUT[33]: 6 repeaters dropped, buffer at the pin drives remap8263
    Pin u_line_store/u_bank2/u_mem/A_ADDR[7]: buffer placed at the pin
    Pin u_line_store/u_bank2/u_mem/A_DIN[21]: buffer placed at the pin
    Repaired (pins): setup 0.058 ns, hold 0.085 ns, slew 0, capacitance 0

Both stages reroute only the nets whose pins changed or moved (80 and 6),
and the router ended with 0 markers and no antenna violations in each.

Result
------

====================================  ===================  ===================
sign-off figure                       vdet-r10             vdet-r11
====================================  ===================  ===================
setup, func, slow                     -0.329 ns            +0.063 ns
hold, func, fast                      +0.083 ns            +0.083 ns
hold, shift, fast                     -0.084 ns (20 ends)  +0.081 ns
hold, shift, typical                  -0.025 ns (9 ends)   +0.170 ns
slew, slow                            2 pins over          0, worst 0.523 ns
capacitance, slow                     1 pin over           0, worst 48.1 fF
slack items passed                    45 of 48             48 of 48
electrical items passed               11 of 19             19 of 19
====================================  ===================  ===================

The worst setup path is now a read of bank 3 (``A_DOUT[41]``), at +0.063 ns.
The slack and electrical rows of the pending list were removed.

Not checked
-----------

Only the timing and electrical checks of sign-off were run. The drop, the
decks, the routing, antenna and equivalence checks and the gate-level
simulations were not run on this layout. The flow's own reading of
shift-mode hold between clocks remains about 0.125 ns better than
sign-off's. The delay calculation of the clock wires was compared on one path
only.
