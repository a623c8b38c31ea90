vdet-r13: shift-mode hold margin on the top's output ports
===========================================================

Flat timing after run vdet-s3 failed shift-mode hold at the fast corner on
the AXI outputs (``axi_rdata[0]``, -0.060 ns), where sign-off of the top
alone read +0.042 ns. The port delays count from the register whose clock
arrives nearest the mean arrival. Timed flat, the partitions' registers join
that mean and move it about 0.1 ns later, which takes the margin from ports
launched by ``axi_clk`` and timed against ``core_clk`` in shift mode.

The shift-mode repair (stage ``15_eco_shift``) padded only register inputs.
It now pads output ports as well, with a delay cell at the input of the
buffer that drives each port, so that only the port's path grows. The
stages from 15 on were run again::

    Routed (shift): setup 16.619 ns, hold -0.082 ns, slew 0, capacitance 0
    Shift hold delay cells: 42
    Repaired (shift): setup 16.620 ns, hold 0.062 ns, slew 0, capacitance 0

===================================  ===========  ===========
figure                               vdet-r12     vdet-r13
===================================  ===========  ===========
shift-hold delay cells               1            42
sign-off setup, func, slow (ns)      +0.115       +0.115
sign-off hold, worst (ns)            +0.042       +0.066
flat timing                          47 of 48     48 of 48
flat shift hold, fast (ns)           -0.060       +0.065
flat func setup, slow (ns)           +0.112       +0.112
flat func hold, fast (ns)            +0.092       +0.092
===================================  ===========  ===========

Sign-off ran ``--only slack,electrical,crossings`` (all pass), and flat
timing read that run's extraction. The whole sign-off of this layout is the
release run.
