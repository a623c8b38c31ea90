vdet-s9: the top's base of release 1.5
======================================

Release 1.5 gates the top's loading registers in the RTL (integration notes,
section Clock gates). The top has 118 clock gates (44 in release 1.4) and
synthesizes to 12,764 cells (15,887), since the gated registers lose their
load multiplexers. The outline, pins, macro places and the 23 spare groups
are those of release 1.4. The top was laid out after the partition's base
(run eng-s8) and its views.

Three changes to the top's flow came out of this run:

- The tree stage reads two new settings, the leaf clusters' span and their
  cells (run tree-r1), which the top leaves to the tree builder.
- The routed repair of the port paths' hold put a delay cell on the AXI
  state register's input from ``axi_awaddr``, where it took 1.6 ns behind a
  slow rerouted input and left setup at -1.087 ns. The repair now takes out
  every such cell that ends up on a path failing setup, and keeps 2.5 ns of
  setup slack (was 1.5 ns) at an endpoint before it pads one.
- The fill keeps 2 um (was 5 um) free beside the engines. With 5 um the
  whole sign-off failed one rule, the kit's global Metal2 minimum of 35%,
  at 34.83%, because the gated engines' own Metal2 fell from 36.1% to 34.7%
  of their area. With 2 um the top reads 35.50%.

The repair after the tree and the routed stages read::

    After repair: setup 0.504 ns, hold 0.100 ns
    Routed: setup 0.046 ns, hold 0.021 ns, slew 86, capacitance 71, fanout 17
    Repaired: setup 0.248 ns, hold -0.081 ns, slew 2, capacitance 0, fanout 0
    Shift hold delay cells: 53
    Port hold delay cells: 124
    Port hold delay cells taken out for setup: 0
    Final: setup 0.247 ns, hold 0.040 ns

The routed repair leaves hold at +0.040 ns on a line-store memory's data
input at the fast corner, 10 ps short of its 0.05 ns margin, so that margin
is not met. The tree stage found the five memory clock pins ungated. The
final DEF has md5 c19b7347 and the GDS 4a4fc6cc.

Readings at placement
---------------------

``make vdet_placed_checks`` read the placed top after its tree, with wires
estimated from the placement. The views check passed, with 0.036 ns at most
between the views and flat timing (tolerance 0.06 ns). Flat timing set
apart the shift-mode hold checks from ``pix_rst_n`` (111 endpoints, none
failing, worst +0.063 ns at fast) and failed one other path by less than
1 ps, the shift-mode hold from the ``axi_rst_n`` port into its
synchronizer's first stage (-0.000 ns at fast), which the routed shift
repair pads like the other reset ports:

================= ============ ============
reading (placed)  slow         fast
================= ============ ============
func setup (ns)   +0.416       +2.648
func hold (ns)    +0.269       +0.028
shift setup (ns)  +17.289      +18.229
shift hold (ns)   +0.120       -0.000
================= ============ ============

Whole sign-off
--------------

``signoff run signoff/vdet.toml --record`` (31 minutes)::

    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, faults, record

The first whole run of this layout, with 5 um of fill margin, failed
``drc`` on the global Metal2 minimum alone (``M2.j``), and its other 30
checks passed. The second ran on the same DEF with the new fill and wrote
the same figures to ``runs/signoff.csv``.

=================================== ================= =================
figure (sign-off)                   vdet-s8           vdet-s9
=================================== ================= =================
setup, func, slow (ns)              +0.575            +0.364
hold, func, fast (ns)               +0.070            +0.039
setup, shift, slow (ns)             +17.107           +17.151
hold, shift (ns)                    +0.061 (typ)      +0.039 (fast)
synthesized / placed cells          15,887 / 24,256   12,764 / 21,043
cell area (um2)                     474,573           453,941
die (um2)                           8,075,372         8,075,372
power, workload (mW)                158.631           108.815
own cells of the top (mW)           19.876            10.660
spares (groups, cells, share)       23, 414, 1.71%    23, 414, 1.97%
IR drop, VDD / VSS                  0.71% / 0.86%     0.49% / 0.60%
mutants, all / control              90% / 75%         90% / 75%
lines / branches                    99.4% / 98.7%     99.6% / 98.9%
DRC, LVS                            0, match          0, match
=================================== ================= =================

Both power goals are met: 108.815 mW against 138.0 mW, with the top's own
cells at 10.660 mW against their budget of 18.0 mW (run power-r2). The
spare groups are those of release 1.4, and every area of the top lies
within 143.5 um of one (capture rows 121.2 to 131.9 um, north rows
130.9 um, south port rows 130.4 um). Their share of the placed cells rose
to 1.97%, because the top lost 3,213 placed cells. The kit's extra DRC
rules pass on the final GDS (``make vdet_extra_drc``).

On the final layouts, flat timing passed 48 of 48 checks (func setup
+0.371 ns, hold +0.039 ns in both modes) and the views differed from flat
timing by 0.038 ns at most. Both port checks, the reset X check (34 of 34),
the scan shift through the 20 chains (48 of 48), the read-back of the views
and the stricter antenna reading (0 markers on both GDS) passed.
