eng-r2: port buffers on every port
==================================

The flow was run again from the floorplan with the port buffers of eng-r1,
and judged with the timing and electrical checks alone::

    make engine_final engine_slack

Result
------

Both checks passed::

    PASS  electrical   19 of 19 items passed, 40 s
    PASS  slack        42 of 42 items passed, 41 s
    figures: period_ns=8.417 setup_slack_ns=0.48877 hold_slack_ns=0.057654

The repair of the placement put 211 buffers on inputs and 85 on outputs,
and the two ports under case analysis got one each. The worst setup path is
still a memory read into the wrapper's read registers. The worst hold
endpoints are the data inputs of ``u_cascade_mem``, whose hold time is
0.33 to 0.37 ns at the fast corner.

========================  ==========  ==========
Figure                    eng-r1      eng-r2
========================  ==========  ==========
Setup slack (ns)          0.444       0.489
Hold slack (ns)           0.026       0.058
Ports without a buffer    30          0
Global route overflow     0           0
Router violations         0           0
========================  ==========  ==========

The flow's own extraction gave 0.528 ns of setup and 0.078 ns of hold
slack, 0.04 and 0.02 ns above sign-off, which reads the slow corner at 1.12
times and the fast one at 0.88 times the nominal capacitance.

Not checked
-----------

Only slack and electrical ran. The whole sign-off of this layout is
eng-r3.
