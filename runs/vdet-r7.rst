vdet-r7: timing and electrical sign-off of the routed top
=========================================================

The routed top of vdet-r6 was judged between layouts with the sign-off's
timing and electrical checks alone, and the flow was changed after each run
until both passed::

    make vdet_slack

First run
---------

=========================================  ======================================================
item                                       result
=========================================  ======================================================
slew, slow corner                          18 pins over, worst 3.494 ns for 2.507
capacitance, slow corner                   7 pins over, worst 329.5 fF for 300
hold, shift mode, slow corner              -1.675 ns, 32 endpoints, pixel registers into the core
setup and hold, functional mode            met
=========================================  ======================================================

Two causes. In scan shift all three clock ports carry one clock, and the
pixel tree (0.52 ns) was 1.85 ns ahead of the core tree, so the chains that
pass from the pixel registers into the core missed hold. And the flow's own
extraction read the wires of the spine lighter than sign-off, which scales
the kit's nominal rules by 1.12 at the slow corner and 0.88 at the fast one,
so the repair of the routed layout saw one slew limit broken where sign-off
saw 25.

Fixes
-----

- ``balance_clocks.tcl`` balances ``pix_clk`` to the core tree as well as
  ``axi_clk`` (three and four delay cells at their ports). ``pix_clk`` is
  asynchronous in function, where its crossings are bounded without clock
  latency, so the delay costs nothing there.
- The repair of the routed layout keeps a margin of 25% on slew and 20% on
  load at the top (``eco_slew_margin``, ``eco_cap_margin``).
- The routed layout is timed with the capacitance spread that sign-off
  uses (``spef_scales``): a copy of the SPEF with its unit scaled is read for
  each corner. With it the flow read -0.380 ns of setup on the routed top,
  as sign-off had, and repaired it.

A setup margin of 0.3 ns on every repair was tried before the last fix and
dropped: it left setup at -0.266 ns and six slew limits broken, because the
flow still timed the wires lighter than sign-off.

Result
------

=========================  ===========  ===========  ===========  ===========
figure                     first        pixel tree   0.3 ns       spread
=========================  ===========  ===========  ===========  ===========
setup, worst (ns)          +0.049       -0.381       -0.266       +0.077
hold, worst (ns)           -1.675       +0.011       -0.042       +0.010
electrical items passed    13 of 19     19 of 19     15 of 19     19 of 19
slack items passed         45 of 48     47 of 48     46 of 48     48 of 48
=========================  ===========  ===========  ===========  ===========

Not checked
-----------

The whole sign-off of the top was not run, because the partition's own
whole sign-off is still open. Drop, decks, routing and antenna checks of
sign-off were not run on the top.
