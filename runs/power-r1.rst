power-r1: where the power goes in release 1.4
=============================================

``make power`` (``flow/power.mk``, scripts in ``flow/power/``) broke down the
sign-off's power of both bases of release 1.4 (runs eng-s7 and vdet-s8) on
the workload run of the top-level testbench (980.5 us, 177 records). It reads
each sign-off run's figures, its instance table, its power groups, the
workload's activity and the netlist that the run wrote from the final layout.
It writes ``build/power/LEVEL.txt`` and ``LEVEL.csv``. Every instance falls in
exactly one row of each table, each table adds up to the sign-off's total, and
the classes recomputed from the instance table equal the sign-off's within
0.005 mW. Otherwise the script fails. It failed as it should on a copy of the
instance table without its header line::

    Power: FAIL .../instances.tsv: line 1 is not the header instance cell internal_w switching_w leakage_w total_w

and on a copy without the partitions' rows (``no instance of the partition
vdet_engine``). ``tests/power`` runs both cases and four more on a small
hand-made design in ``make test``. No power change is made in this release.

By class
--------

=================== ================== ==================
class (mW)          ``vdet_engine``    ``vdet``
=================== ================== ==================
total               34.689             158.631
clock               7.781              5.659
sequential          19.335             11.130
combinational       1.500              0.644
macro               6.073              141.198
leakage             0.010              0.007
internal, switching 29.181, 5.497      15.900, 3.969
=================== ================== ==================

The top's macro class holds its five memories (2.443 mW) and the four
partitions, each at its own run's 34.689 mW. The top's own share is
19.876 mW, 12.5% of 158.6 mW (release 1.3: 20.3 of 159.1 mW). Internal,
switching and leakage are those of the level's own cells.

By kind of cell
---------------

The cells that the layout added are kept apart from those of synthesis,
each found by its name and cell (the rules are printed in the report).

======================= ================== ==================
kind (mW)               ``vdet_engine``    ``vdet`` (own)
======================= ================== ==================
flops                   19.033 (8,503)     10.833 (4,676)
clock gates             0.174 (50)         0.084 (44)
logic                   1.036              0.244
repeaters               0.150              0.111
memories                6.073 (3)          2.443 (5)
clock tree buffers      7.607 (1,491)      5.575 (992)
spare cells             0.301 (493)        0.294 (414)
repair buffers, logic   0.187              0.268
hold and delay buffers  0.089 (1,460)      0.015 (956)
port buffers            0.008              0.006
scan lockup latches     none               0.004 (4)
ties, antenna diodes    0.000              0.000
======================= ================== ==================

Flops and the clock tree take 77% of the partition and 83% of the top's own
share. Logic, repeaters and every buffer that the repairs added take under
1.5 mW a level. The spare cells take about 0.3 mW a level, nearly all of it
the clock pins of their flops.

By unit, the partition's sweep takes 13.43 mW (39%), its integral image
memory 3.89, the resampler 3.80, the patch memory 1.85, the cascade's memory
1.18 and the cascade 1.15 mW. At the top, the line store takes 5.35 mW,
the projection 3.16, the result merge 1.57, the dispatcher 1.21 and the
shadow search 0.82 mW.

Clock gates, memories and the sweep
-----------------------------------

In the partition, 81% of the flops (6,964) sit behind a clock gate, with
60% of the flop power. At the top 46% do, with 2% of its flop power: its
gates (the line store's return paths, the shadow search's dark rows, the
dispatcher's and the result merge's entries) open in 0.01% to 3.5% of the
cycles, and the 2,560 flops on the running clock take 10.87 mW. The largest
gates of the partition:

========================================= ====== ====== ====== ========== ==========
gate                                      copies enable flops  flops (mW) tree (mW)
========================================= ====== ====== ====== ========== ==========
sweep lane banks                          16     0.204  3,648  5.456      1.386
sweep taps                                1      0.792  736    3.187      1.060
sweep lane heads                          16     0.797  240    1.069      0.637
cascade                                   1      0.394  278    0.599      0.313
sweep edge row                            1      0.198  512    0.649      0.191
========================================= ====== ====== ====== ========== ==========

Every memory reads only when its data is taken: the wrapper's capture
register and the reading unit's valid have the same duty as the read (patch
memory 0.198, integral image 0.341 and 0.387, cascade 0.097, line-store banks
0.035 each). The projection memory's reads of row 0 are loaded and ignored,
so its figure there is an upper bound. No memory enable is left to qualify.

The sweep's shifting and rotating structures, per core cycle:

================== ===== ========== =========== ============= ============
structure          flops power (mW) clock edges Q toggles     toggles/edge
================== ===== ========== =========== ============= ============
edge row           496   0.629      0.198       0.029         0.147
lower taps         368   1.593      0.792       0.056         0.070
upper taps         368   1.594      0.792       0.056         0.071
lane banks         3,360 4.928      0.204       0.062         0.304
lane totals        288   0.529      0.204       0.052         0.254
lane heads         240   1.069      0.797       0.128         0.161
lane differences   128   0.721      1.000       0.116         0.116
================== ===== ========== =========== ============= ============

A flop's power fits 0.039 pJ a clock edge and 0.063 pJ a Q toggle in the
partition (least squares over 8,561 flops, r2 0.97). The taps take a clock
edge in 79% of the cycles and change in 7% of them.

The workload gives 180,514 records a second, so the top spends 879 nJ a
record. Each engine sends 45,894 records a second at 34.7 mW, 756 nJ a
record.

Candidate fixes
---------------

Each candidate names the row that asks for it, and its saving is taken from
that row's figures (``build/power/vdet.txt`` gives the arithmetic of every
one). "At most" marks a bound from the least duty that the data allows. The
ten largest, in mW over the whole top:

==== ========================================================= ========= ======== ========
rank candidate                                                 level     a copy   in all
==== ========================================================= ========= ======== ========
1    address the lane banks instead of rotating them           partition 3.33     13.33
2    clock-gate the resampler's enabled registers              partition 2.34 max 9.36
3    gate the sweep's minimum tree and weighting pipeline      partition 0.90     3.59
4    clock-gate the record unit's enabled registers            partition 0.67 max 2.66
5    hold the taps that no lane reads in the current pass      partition 0.64     2.57
6    gate the memory wrappers' read registers                  partition 0.54     2.18
7    clock-gate the line store's enabled registers             top       1.97 max 1.97
8    clock-gate the projection's enabled registers             top       1.72 max 1.72
9    clock-gate the result merge's enabled registers           top       1.30 max 1.30
10   gate the memory wrappers' read registers                  top       1.09     1.09
==== ========================================================= ========= ======== ========

Candidate 1 is gross: the read multiplexers and write decode that an
addressed bank needs are new logic, which no row measures. Every candidate
above is an RTL change. Each keeps the cycle behavior at every port, so the
reference model is unchanged, and it needs:

- the equivalence check against the new RTL, and an ended proof for a gate
  enable whose mutants change no port;
- the mutant draw of the changed files before it lands;
- port check 2, with the sky130 reference synthesized from the new RTL and
  the mapping table made again for each new clock gate.

The only layout candidate is to stop the clock of the spare flops (1.1 mW
over the four engines, 0.26 mW at the top), which a change that takes a spare
flop would then have to connect.

What this leaves out
--------------------

- The partition's activity is that of ``u_engine0``, which sent 45 records.
  The others sent 44, and the top counts all four at the one run's power.
- The "at most" savings take the busiest flop behind a would-be gate as the
  gate's duty. The RTL enables' own duty is not in the activity.
- The power is the sign-off's, at the typical corner, on layouts whose
  parasitics were extracted without fill. The DEF and the database were not
  read: names and connections come from the netlist that each sign-off run
  wrote from the final layout.
