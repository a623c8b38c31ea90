scan-r1: lockup latches between clock trees
===========================================

The top's scan stitch cut its flops into bands by height and ran each band as
one chain, whatever clock the flops had, so two of its four chains changed
between ``core_clk`` and ``axi_clk`` or ``pix_clk`` 32 and 34 times without a
lockup latch. In shift mode one tester clock drives all three ports, but the
trees reach their flops at different times, so every such hop was a hold race.
Stage ``15_eco_shift`` padded the hops that the flow saw under its margin
with delay cells after routing, and a skewed shift lost about half of the
bits of both chains.

Fix
---

``flow/scan_stitch.tcl`` now traces each scan flop's clock pin through
buffers, inverters and clock gates to its clock port, puts the trees one after
another (the largest last, so that every chain ends in the tree its scan
output is timed against), cuts that line into chains of equal count and loops
each tree's part of a chain by location as before. At each change of tree it
places an ``sg13g2_dllrq_1`` beside the launching flop, with ``GATE_N`` on
that flop's clock net and ``RESET_B`` on a tie-high cell. The stitch log shows
the query::

    Clock tree pix_clk: 103 scan flops, 0 of them behind 0 clock gates
    Clock tree axi_clk: 178 scan flops, 0 of them behind 0 clock gates
    Clock tree core_clk: 4387 scan flops, 2185 of them behind 44 clock gates
    Chain 0: 1167 flops, clocks pix_clk > axi_clk > core_clk, 2 lockup latches, ...
    Lockup latches: 2

The partition has one tree, so its stitch places no latch and its chain
report is the same, byte for byte, as that of the previous script on the same
placement::

    Clock tree core_clk: 8503 scan flops, 6964 of them behind 50 clock gates
    Lockup latches: 0

The two layouts were built from a copy of the committed flow (``e225fe4``),
with and without the change, in ``build/h_scan/src2`` and
``build/h_scan/base2``::

    make engine_gds engine_views engine_abstract ENGINE_DIR=build/h_scan_eng TOOL_THREADS=4
    make build/h_scan_top/final.def build/h_scan_top/final.gds VDET_DIR=build/h_scan_top \
      ENGINE_DIR=build/h_scan_eng VDET_THREADS=4 TOOL_THREADS=4
    tests/scan/run.sh build/h_scan_eng/final.odb build/h_scan_top/final.odb
    signoff run so.toml --only slack,crossings,electrical,structure -j 4

where ``so.toml`` is a copy of ``signoff/vdet.toml`` that names the trial
files. A second sign-off run read ``14_eco.def`` in place of the final DEF,
to judge the layout without the two sign-off repair stages.

Result
------

=========================================  ======================  ======================
figure                                     before                  after
=========================================  ======================  ======================
changes of clock tree, top chains 0 to 3   32, 0, 0, 34            2, 0, 0, 0
lockup latches, top / partition            0 / 0                   2 / 0
chains shifted right (skewed clocks)       18 of 20                20 of 20
stage 15 delay cells                       19 (16 on scan data)    1 (on ``scan_in[0]``)
shift hold, fast, final layout             +0.060 ns               +0.066 ns
shift hold, fast, without stages 15, 16    -0.046 ns (11 ends)     +0.018 ns
sign-off checks passed (of 4)              2                       4
=========================================  ======================  ======================

Stage 15 now finds one endpoint to pad: the first flop of chain 0, a
``pix_clk`` flop, fed from the tester input ``scan_in[0]``, which the shift
constraints time against ``core_clk``. It is no chain hop, and sign-off passes
it at +0.018 ns without the delay cell. The worst shift hold of the final
layout is the Gray pointer synchronizer's data pin
(``u_pix_cdc/g_gray_sync[0].u_sync/stage[0]``), a functional path, and the
worst output hold is ``axi_rdata[0]`` at +0.042 ns. The stage is kept; on
this layout it is no longer needed.

In the before layout, slack and electrical fail on a bank 1 read and its pin
(``A_DOUT[32]``, -0.91 ns and 107.8 fF), which the scan change does not touch.
In the after layout all four checks pass, and structure notes the two latches
as listed.

A top netlist with ``scan_lockup_0_1`` or ``scan_lockup_0_2`` replaced by
``sg13g2_dlhrq_1`` (open while its clock is high), or with
``scan_lockup_0_1`` removed, failed both the trace and the shift of chain 0
(1,072 to 1,159 of the last 2,877 bits wrong). Those netlists were made in
the build folder only.

Not checked
-----------

Only the slack, crossings, electrical and structure checks of sign-off were
run, on trial layouts, not on ``build/vdet``. The equivalence proof, the gate
simulations, the decks and the drop were not run with the latches in place.
``doc/scan_chains.rst`` was generated from the trial databases and must be
written again from ``build/vdet`` after the next layout of the top.
