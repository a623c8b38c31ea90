eng-r1: first routed layout of the engine
=========================================

The partition was taken through the new stages (clock tree, repair at both
corners, global and detailed route, fill, final database) and judged with
the timing and electrical checks of sign-off alone::

    make engine_final engine_gds
    signoff run signoff/vdet_engine.toml --only slack,electrical --out build/signoff/eng.slack

Result
------

Slack passed at every mode and corner, with 0.444 ns of setup and 0.026 ns
of hold slack. Electrical failed on one item::

    FAIL  electrical   18 of 19 items passed, 37 s
            fail port_buffers: 30 ports meet logic with no buffer or pad between: cl_valid, core_rst_n, ls_rd_valid, ls_req_slot[0], ls_req_slot[1] and 25 more

Cause
-----

The flow buffered only the wide input nets, in the repair of the placement.
The other ports met gates and flops directly. The inputs ``cl_valid`` and
``ls_rd_valid`` fed a clock gate and a delay cell, ``core_rst_n`` fed the
reset muxes and a flop, and outputs such as ``ls_req_slot[*]``,
``ls_req_word[*]``, ``rec_data[*]`` and ``scan_out[*]`` were driven by a
gate or flop that also fed other flops. A later repair can also take out a
port buffer that does not pay in timing.

Fix
---

``flow/resize.tcl`` now puts an ``sg13g2_buf_4`` on every port before the
repair, when the settings name a port buffer cell (``port_buffer_cell``).
``scan_en`` and ``test_mode``, which are held by case analysis and skipped
by the port buffering, get their buffers one by one. The router setting
that keeps port buffers through later repairs is in the tools' settings
file. The top level's settings name no port buffer cell, so its flow is
unchanged. The result is run eng-r2.

========================  ==========  ==========
Figure                    eng-r1      eng-r2
========================  ==========  ==========
Setup slack (ns)          0.444       0.489
Hold slack (ns)           0.026       0.058
Ports without a buffer    30          0
Electrical items passed   18 of 19    19 of 19
========================  ==========  ==========

Not checked
-----------

Only slack and electrical ran. The cell area of this layout was not
recorded before it was replaced.
