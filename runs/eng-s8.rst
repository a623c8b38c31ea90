eng-s8: the partition's base of release 1.5
===========================================

Release 1.5 gates most of the partition's loading registers in the RTL
(integration notes, section Clock gates). The partition has 95 clock gates
(50 in release 1.4), and the sweep's lane banks are an addressed ring of 14
entries, each entry of all 16 lanes behind one shared gate. Synthesis gives
25,599 cells (24,054 in release 1.4): the ring's read multiplexers add about
2,400 cells, and the load multiplexers that the gated registers no longer
need take some back.

The flow changes in three places:

- The floorplan holds the core at release 1.4's 2,271.36 x 657.72 um
  (``core_size`` in the partition's settings). Sized from the cell area at
  54%, the larger netlist gave a die of 1,619,840 um2, which failed the
  locked goal of 1,590,000 um2 in a first whole sign-off of this RTL, and
  would have moved the top's macro places.
- The repair after placement mends fanout once more after its timing
  repair. In the fuller core its new buffers left a scan-enable net of 9
  loads, which stopped the tree stage.
- The spare groups reach 140 um at placement with up to 9 extra groups, at
  spots up to 0.8 density. With the settings of release 1.4, the fuller core
  left 10 grid points without room and the farthest cell at 174 um.

The tree stage checks the five memory clock pins after the tree and finds
none behind a gate (``Memory clock pins checked: 5, gated or untraced: 0``).
The hold margins are those of release 1.4::

    After repair: setup 0.394 ns, hold 0.100 ns
    Shift hold delay cells: 1
    Repaired (shift): setup 25.196 ns, hold 0.106 ns, slew 0, capacitance 0
    Final: setup 0.412 ns, hold 0.106 ns

The final DEF has md5 8a90626c and the GDS e437ed09.

Whole sign-off
--------------

``signoff run signoff/vdet_engine.toml --record`` (29 minutes)::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record

The first whole sign-off of the gated RTL failed ``gatesim`` and ``goals``.
Its gate-level runs simulate the top's RTL around the partition, and from
seed 2 of a random start the AXI block's cascade register at 0x18 read its
start value after reset (0x213 for 0), because its gate stayed closed while
the reset was held and it never saw a clock edge. Every gate added in
release 1.5 is now also open while its domain is in reset. The die-area goal
failed as described above.

=================================== =============== ===============
figure (sign-off)                   eng-s7          eng-s8
=================================== =============== ===============
setup, func, slow (ns)              +0.466          +0.430
hold, func, fast (ns)               +0.117          +0.107
setup, shift, slow (ns)             +22.125         +22.841
hold, shift, fast (ns)              +0.117          +0.107
synthesized / placed cells          24,054 / 32,060 25,599 / 34,813
cell area (um2)                     762,088         792,296
die (um2)                           1,583,739       1,583,739
power, workload (mW)                34.689          24.539
clock / sequential (mW)             7.781 / 19.335  5.275 / 11.330
combinational / macro (mW)          1.500 / 6.073   1.855 / 6.079
spares (groups, cells, share)       29, 493, 1.54%  32, 544, 1.56%
farthest cell from a spare group    152.5 um        153.9 um
IR drop (worst rail)                0.075%          0.057%
mutants, all / control              86.7% / 95%     90% / 95%
lines / branches                    99.7% / 99.0%   99.8% / 99.1%
DRC, LVS                            0, match        0, match
=================================== =============== ===============

The power goal of 30.0 mW is met with 5.46 mW to spare. The flow's own
estimate read 24.943 mW after the tree and 24.493 mW on the final layout
(``make engine_power_estimate``). The partition's views were written from
this layout, one corner to a run, before the top's tree was built (run
vdet-s9).
