vdet-r10: sign-off of the final layout
======================================

The layout of vdet-r9 (one fence over the gap, halos stopped at the next
bank, setup repaired after the limits) was judged with the sign-off's timing
and electrical checks::

    make vdet_slack

Result
------

::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_store/u_bank2/u_mem/A_ADDR[7] 0.715 ns (at most 0.5952), u_line_store/u_bank2/u_mem/A_DIN[21] 0.646 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_store/u_bank1/u_mem/A_DOUT[33] 83.88 fF (at most 64)
    FAIL  slack        45 of 48 items passed
            fail setup/func/slow_1p08V_125C: -0.32861 ns (at least 0), u_line_store/u_bank1/u_mem/A_DOUT[33] to u_line_store/u_bank1/rdata[33]$_DFFE_PP_/D; 1 of 10562 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.084465 ns (at least 0), u_pix_cdc/u_core_rst_bridge/stage[1]$_DFF_PP0_/Q to u_pix_cdc/u_pix_rst_bridge/stage[0]$_DFF_PP0_/SCD; 20 of 10546 endpoints miss

The other capacitance and slew items are the same three pins at the typical
and fast corners and in the shift mode, and the typical corner misses shift
hold by 0.025 ns on 9 endpoints.

The flow's own timing of the routed top now agrees with sign-off: -0.331 ns
against -0.329 ns on the same path, and the same three pins over their
limits.

Diagnosis
---------

All three limit violations and the setup miss lie on the inner banks' pins.
Their capture registers stand in the gap fence, up to 200 um from the pins,
and the repair of the routed layout buffers those wires for its margins. The
bank 1 read then has 0.9 ns of wire and buffers behind a clock-to-output of
6.98 ns, with the memory clocked 0.34 ns after its capture register.

The shift-mode hold misses pass from the pixel reset bridge into the core's
chain. The flow repairs hold in the functional mode only, where these clocks
are asynchronous.

Tried afterwards
----------------

Margins of 15% on slew and 10% on load in the routed repair, in a folder of
their own, left -0.263 ns of setup on the same path and two of the three
limit violations. The layout was not changed for it.

Open
----

The open items are in the sign-off's pending list. The whole sign-off of the
top was not run, because the partition's whole sign-off is still open, and
the drop, the decks and the routing and antenna checks of sign-off were not
run on the top.
